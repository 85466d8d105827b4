// Channel estimation of the CORESET symbols, streaming each data RE with its smoothed estimates.
module pilot_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  wus_pkg::config_t cfg,
  input  logic             occasion_start,
  input  logic             symbol_ready,
  input  logic [1:0]       symbol_index,
  input  logic             symbol_half,
  output logic             half_release,
  output logic             half_release_index,
  output logic             est_req,
  output logic             est_we,
  output logic [9:0]       est_addr,
  output logic [63:0]      est_wdata,
  input  logic             est_ready,
  input  logic             est_rvalid,
  input  logic [63:0]      est_rdata,
  output logic             re_valid,
  output logic [1:0]       re_symbol,
  output logic [4:0]       re_rb,
  output logic [3:0]       re_index,
  output logic [23:0]      re_y0,
  output logic [23:0]      re_y1,
  output logic [25:0]      re_h0,
  output logic [25:0]      re_h1,
  output logic             re_last,
  output logic [15:0]      frequency_out,
  output logic             frequency_idle
);

  // The buffer is only read: estimates stay in the filter's store.
  assign est_we = 1'b0;
  assign est_wdata = '0;

  // SYMBOL CONTROL
  logic       pending;
  logic [1:0] pending_symbol;
  logic       pending_half;
  logic       active;
  logic [1:0] symbol;
  logic       start;
  logic       dmrs_ready;
  logic       frequency_ready;
  logic       output_last;
  logic       output_data;

  assign start = pending && !active && dmrs_ready && frequency_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || occasion_start) begin
      pending <= 1'b0;
      active <= 1'b0;
    end else begin
      if (symbol_ready) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
      end else if (output_data && output_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_ready) begin
      pending_symbol <= symbol_index;
      pending_half <= symbol_half;
    end
    if (start) begin
      symbol <= pending_symbol;
    end
  end

  // READ SCHEDULE
  // Segments are the whole CORESET or, per bundle, one RB (bundle size 3) or two RBs.
  logic        bundle_three;

  assign bundle_three = cfg.interleaved && !cfg.bundle6;

  logic        read_accept;
  logic        read_pilot;
  logic [7:0]  read_phase;
  logic [15:0] phase_start;

  estimator_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (occasion_start),
    .start        (start),
    .half         (pending_half),
    .n_rb         (cfg.n_rb),
    .per_bundle   (cfg.per_bundle),
    .bundle_three (bundle_three),
    .phase_start  (phase_start),
    .timing_ramp  (cfg.timing_ramp),
    .est_req      (est_req),
    .est_addr     (est_addr),
    .est_ready    (est_ready),
    .read_accept  (read_accept),
    .read_pilot   (read_pilot),
    .read_phase   (read_phase)
  );

  // ROTATION
  logic        rotated_valid;
  logic        rotated_pilot;
  logic [23:0] rotated_y0;
  logic [23:0] rotated_y1;

  estimator_rotator u_rotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (occasion_start),
    .read_accept   (read_accept),
    .read_pilot    (read_pilot),
    .read_phase    (read_phase),
    .rdata_valid   (est_rvalid),
    .rdata         (est_rdata[47:0]),
    .rotated_valid (rotated_valid),
    .rotated_pilot (rotated_pilot),
    .rotated_y0    (rotated_y0),
    .rotated_y1    (rotated_y1)
  );

  // PILOT POSITION
  logic       rotated_pilot_valid;
  logic [1:0] pilot_kprime;
  logic [4:0] pilot_rb;
  logic       pilot_last;
  logic       segment_first;
  logic       segment_last;
  logic [5:0] dmrs_bits;

  assign rotated_pilot_valid = rotated_valid && rotated_pilot;
  assign pilot_last = (pilot_kprime == 2'd2) && ({1'b0, pilot_rb} == cfg.n_rb - 6'd1);

  always_comb begin
    if (!cfg.per_bundle) begin
      segment_first = (pilot_kprime == 2'd0) && (pilot_rb == 5'd0);
      segment_last = pilot_last;
    end else if (bundle_three) begin
      segment_first = (pilot_kprime == 2'd0);
      segment_last = (pilot_kprime == 2'd2);
    end else begin
      segment_first = (pilot_kprime == 2'd0) && !pilot_rb[0];
      segment_last = (pilot_kprime == 2'd2) && pilot_rb[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pilot_kprime <= '0;
      pilot_rb <= '0;
    end else if (rotated_pilot_valid) begin
      if (pilot_kprime == 2'd2) begin
        pilot_kprime <= '0;
        pilot_rb <= pilot_rb + 5'd1;
      end else begin
        pilot_kprime <= pilot_kprime + 2'd1;
      end
    end
  end

  // LEAST SQUARES
  // The result spans -4096 .. 4096, one bit more than the rotated RE, kept exactly.
  function automatic logic [27:0] least_squares(input logic [23:0] y, input logic a_negative,
                                                input logic b_negative);
    logic signed [13:0] y_i;
    logic signed [13:0] y_q;
    logic signed [13:0] real_part;
    logic signed [13:0] imag_part;
    y_i = 14'($signed(y[23:12]));
    y_q = 14'($signed(y[11:0]));
    real_part = (a_negative ? -y_i : y_i) + (b_negative ? -y_q : y_q);
    imag_part = (a_negative ? -y_q : y_q) - (b_negative ? -y_i : y_i);
    least_squares = {real_part, imag_part};
  endfunction

  logic        ls_valid;
  logic        ls_first;
  logic        ls_last;
  logic        ls_symbol_end;
  logic [2:0]  ls_index;
  logic [27:0] ls0;
  logic [27:0] ls1;

  always_ff @(posedge clk) begin
    if (!rst_n || occasion_start) begin
      ls_valid <= 1'b0;
      ls_symbol_end <= 1'b0;
    end else begin
      ls_valid <= rotated_pilot_valid;
      ls_symbol_end <= rotated_pilot_valid && pilot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rotated_pilot_valid) begin
      ls_first <= segment_first;
      ls_last <= segment_last;
      ls_index <= {1'b0, pilot_rb[0], pilot_rb[0]} + {1'b0, pilot_kprime};
      ls0 <= least_squares(rotated_y0, dmrs_bits[{pilot_kprime, 1'b0}], dmrs_bits[{pilot_kprime, 1'b1}]);
      ls1 <= least_squares(rotated_y1, dmrs_bits[{pilot_kprime, 1'b0}], dmrs_bits[{pilot_kprime, 1'b1}]);
    end
  end

  // DMRS
  logic       dmrs_prepare;
  logic [1:0] dmrs_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmrs_prepare <= 1'b0;
      dmrs_symbol <= '0;
    end else begin
      dmrs_prepare <= occasion_start || (ls_symbol_end && symbol != 2'd2);
      dmrs_symbol <= occasion_start ? 2'd0 : symbol + 2'd1;
    end
  end

  estimator_dmrs u_dmrs (
    .clk          (clk),
    .rst_n        (rst_n),
    .prepare      (dmrs_prepare),
    .symbol       (dmrs_symbol),
    .slot         (cfg.slot),
    .first_symbol (cfg.first_symbol),
    .dmrs_id      (cfg.dmrs_id),
    .crb_start    (cfg.crb_start),
    .advance      (rotated_pilot_valid && pilot_kprime == 2'd2),
    .ready        (dmrs_ready),
    .bits         (dmrs_bits)
  );

  // SMOOTHING
  // The taps are copied at each symbol start, so the multipliers start from local flops.
  logic [4:0][11:0] coefficients;
  logic [2:0]       lookup_index;
  logic [25:0]      lookup_h0;
  logic [25:0]      lookup_h1;

  always_ff @(posedge clk) begin
    if (start) begin
      coefficients <= cfg.fir_coef;
    end
  end

  estimator_fir u_fir (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (occasion_start),
    .coefficients  (coefficients),
    .pilot_valid   (ls_valid),
    .segment_first (ls_first),
    .segment_last  (ls_last),
    .pilot_index   (ls_index),
    .pilot_ls0     (ls0),
    .pilot_ls1     (ls1),
    .lookup_index  (lookup_index),
    .lookup_h0     (lookup_h0),
    .lookup_h1     (lookup_h1)
  );

  // FREQUENCY LOOP
  estimator_frequency u_frequency (
    .clk            (clk),
    .rst_n          (rst_n),
    .occasion_start (occasion_start),
    .frequency      (cfg.frequency),
    .loop_shift     (cfg.loop_shift),
    .symbol_start   (start),
    .pilot_valid    (ls_valid),
    .pilot_ls0      (ls0),
    .pilot_ls1      (ls1),
    .symbol_end     (ls_symbol_end),
    .symbol         (symbol),
    .phase_start    (phase_start),
    .ready          (frequency_ready),
    .frequency_out  (frequency_out)
  );

  assign frequency_idle = frequency_ready;

  // DATA OUTPUT
  // The read schedule keeps every data read far enough behind the pilot that completes its
  // estimate for the estimate to be stored before this lookup, and stalls only widen the gap.
  // The store's six slots (pilot index mod 6) are never rewritten by a pilot read ahead of a
  // data RE that still needs the old estimate.
  logic [4:0] output_rb;
  logic [3:0] output_index;
  logic [1:0] output_kprime;

  assign output_data = rotated_valid && !rotated_pilot;
  assign output_last = (output_index == 4'd8) && ({1'b0, output_rb} == cfg.n_rb - 6'd1);
  assign output_kprime = (output_index < 4'd3) ? 2'd0 : (output_index < 4'd6) ? 2'd1 : 2'd2;
  assign lookup_index = {1'b0, output_rb[0], output_rb[0]} + {1'b0, output_kprime};

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      output_rb <= '0;
      output_index <= '0;
    end else if (output_data) begin
      if (output_index == 4'd8) begin
        output_index <= '0;
        output_rb <= output_rb + 5'd1;
      end else begin
        output_index <= output_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_release_index <= 1'b0;
    end else if (start) begin
      half_release_index <= pending_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || occasion_start) begin
      re_valid <= 1'b0;
      re_last <= 1'b0;
      half_release <= 1'b0;
    end else begin
      re_valid <= output_data;
      re_last <= output_data && output_last;
      half_release <= output_data && output_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_data) begin
      re_symbol <= symbol;
      re_rb <= output_rb;
      re_index <= output_index;
      re_y0 <= rotated_y0;
      re_y1 <= rotated_y1;
      re_h0 <= lookup_h0;
      re_h1 <= lookup_h1;
    end
  end

endmodule
