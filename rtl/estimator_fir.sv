// Five-tap smoothing filter over the pilot LS estimates, with the estimate store for interpolation.
module estimator_fir (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [4:0][11:0] coefficients,
  input  logic             pilot_valid,
  input  logic             segment_first,
  input  logic             segment_last,
  input  logic [2:0]       pilot_index,
  input  logic [27:0]      pilot_ls0,
  input  logic [27:0]      pilot_ls1,
  input  logic [2:0]       lookup_index,
  output logic [25:0]      lookup_h0,
  output logic [25:0]      lookup_h1
);

  // Fixed-point structure after "Design and implementation of computer units in digital filter"
  // 5.1 and "Digital filter on FPGA using VHDL" 2.4: coefficients loaded serially (over the
  // register bus), products kept at full width, saturating output. A pilot shifts the window;
  // when that completes an estimate, the five taps are multiplied for one component a cycle
  // (antenna 0 I and Q, then antenna 1 I and Q). After a segment's last pilot, two edge steps
  // repeat the last pilot.

  // INDEX ARITHMETIC
  // Estimate slots are the pilot index mod 6, that is {RB parity, k'}.
  function automatic logic [2:0] index_back(input logic [2:0] index, input logic [2:0] distance);
    logic [3:0] wrapped;
    wrapped = {1'b0, index} + 4'd6 - {1'b0, distance};
    index_back = (wrapped >= 4'd6) ? 3'(wrapped - 4'd6) : wrapped[2:0];
  endfunction

  // WINDOW
  // window[c][t] is tap t of component c: 0 antenna 0 I, 1 antenna 0 Q, 2 antenna 1 I, 3 antenna 1 Q
  logic [3:0][4:0][13:0] window;
  logic [3:0][13:0]      incoming;
  logic [1:0]            fill;
  logic [1:0]            edge_steps;
  logic [2:0]            last_index;
  logic                  multiplying;
  logic [1:0]            component;
  logic [2:0]            step_index;
  logic                  job_end;
  logic                  edge_step;

  assign incoming = {pilot_ls1[13:0], pilot_ls1[27:14], pilot_ls0[13:0], pilot_ls0[27:14]};
  assign job_end = multiplying && (component == 2'd3);
  assign edge_step = job_end && (edge_steps != 2'd0) && !pilot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill <= '0;
      edge_steps <= '0;
      multiplying <= 1'b0;
      component <= '0;
    end else if (pilot_valid) begin
      component <= '0;
      edge_steps <= segment_last ? 2'd2 : 2'd0;
      if (segment_first) begin
        fill <= 2'd1;
        multiplying <= 1'b0;
      end else begin
        fill <= (fill == 2'd2) ? 2'd2 : fill + 2'd1;
        multiplying <= (fill == 2'd2);
      end
    end else if (edge_step) begin
      component <= '0;
      edge_steps <= edge_steps - 2'd1;
    end else if (job_end) begin
      multiplying <= 1'b0;
    end else if (multiplying) begin
      component <= component + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_valid) begin
      for (int c = 0; c < 4; c++) begin
        if (segment_first) begin
          window[c] <= {5{incoming[c]}};
        end else begin
          window[c] <= {incoming[c], window[c][4:1]};
        end
      end
      step_index <= index_back(pilot_index, 3'd2);
      last_index <= pilot_index;
    end else if (edge_step) begin
      for (int c = 0; c < 4; c++) begin
        window[c] <= {window[c][4], window[c][4:1]};
      end
      step_index <= (edge_steps == 2'd2) ? index_back(last_index, 3'd1) : last_index;
    end
  end

  // PRODUCTS
  logic                      product_write;
  logic [1:0]                product_component;
  logic [2:0]                product_index;
  logic signed [24:0]        products [5];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_write <= 1'b0;
    end else begin
      product_write <= multiplying;
    end
  end

  always_ff @(posedge clk) begin
    if (multiplying) begin
      product_component <= component;
      product_index <= step_index;
      for (int t = 0; t < 5; t++) begin
        products[t] <= $signed(coefficients[t]) * $signed(window[component][t]);
      end
    end
  end

  // SUMS
  // The rounding constant of the final shift is added here.
  logic               sum_write;
  logic [1:0]         sum_component;
  logic [2:0]         sum_index;
  logic signed [27:0] sum;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sum_write <= 1'b0;
    end else begin
      sum_write <= product_write;
    end
  end

  always_ff @(posedge clk) begin
    if (product_write) begin
      sum_component <= product_component;
      sum_index <= product_index;
      sum <= 28'(products[0]) + 28'(products[1]) + 28'(products[2]) + 28'(products[3])
           + 28'(products[4]) + 28'sd512;
    end
  end

  // SATURATION
  function automatic logic [12:0] saturate(input logic signed [27:0] total);
    logic signed [17:0] shifted;
    shifted = 18'(total >>> 10);
    if (shifted > 18'sd4095) begin
      saturate = 13'h0fff;
    end else if (shifted < -18'sd4096) begin
      saturate = 13'h1000;
    end else begin
      saturate = shifted[12:0];
    end
  endfunction

  // ESTIMATE STORE
  logic [3:0][5:0][12:0] estimates;

  always_ff @(posedge clk) begin
    if (sum_write) begin
      estimates[sum_component][sum_index] <= saturate(sum);
    end
  end

  assign lookup_h0 = {estimates[0][lookup_index], estimates[1][lookup_index]};
  assign lookup_h1 = {estimates[2][lookup_index], estimates[3][lookup_index]};

endmodule
