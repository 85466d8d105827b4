// Checkers for the mutant at pilot_estimator.sv:220, the DMRS preparation also after symbol 2.

// The mutant's DMRS unit can differ from the original's from its extra preparation until the load after the
// next common one, and from that common preparation on both are busy (dmrs_lemma). This check, bound into the
// original estimator, shows that nothing reads the unit meanwhile.
module dmrs_window_check (
  input logic             clk,
  input logic             rst_n,
  input wus_pkg::config_t cfg,
  input logic             occasion_start,
  input logic             symbol_ready,
  input logic [1:0]       symbol_index,
  input logic             est_req,
  input logic             est_ready,
  input logic             est_rvalid,
  input logic             ls_symbol_end,
  input logic [1:0]       symbol,
  input logic             dmrs_prepare,
  input logic             dmrs_load,
  input logic             dmrs_multiplying,
  input logic             rotated_pilot_valid,
  input logic             pending,
  input logic             active,
  input logic             frequency_ready,
  input logic             start,
  input logic [1:0]       pending_symbol,
  input logic             busy,
  input logic [5:0]       period,
  input logic [3:0]       slot,
  input logic             compact,
  input logic             read_accept,
  input logic             read_pilot,
  input logic [4:0]       valid,             // request, table, operand, product, rotated
  input logic [4:0]       pilot,
  input logic [4:0]       pilot_rb,
  input logic [1:0]       pilot_kprime,
  input logic [4:0]       output_rb,
  input logic [3:0]       output_index
);

  // WINDOW
  logic extra = 1'b0;                 // the mutant prepares and the original does not
  logic differ = 1'b0;
  logic resync = 1'b0;                // a common preparation since the extra one, both units busy

  always_ff @(posedge clk) begin
`ifdef BAD
    extra <= rst_n && !occasion_start && ls_symbol_end && symbol == 2'd1;
`else
    extra <= rst_n && !occasion_start && ls_symbol_end && symbol == 2'd2;
`endif
    if (!rst_n) begin
      differ <= 1'b0;
      resync <= 1'b0;
    end else if (extra) begin
      differ <= 1'b1;
      resync <= 1'b0;
    end else if (differ && dmrs_prepare) begin
      resync <= 1'b1;
    end else if (resync && dmrs_load) begin
      differ <= 1'b0;
      resync <= 1'b0;
    end
  end

  // ENVIRONMENT
  logic             first = 1'b1;
  logic [1:0]       accepted = '0;
  logic             last_announced = 1'b0;
  wus_pkg::config_t previous_cfg;
  logic             previous_rst_n;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    previous_cfg <= cfg;
    previous_rst_n <= rst_n;
    accepted <= rst_n ? {accepted[0], est_req && est_ready} : 2'b00;
    if (occasion_start) begin
      last_announced <= 1'b0;
    end else if (symbol_ready && symbol_index == 2'd2) begin
      last_announced <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    // the RE buffer answers an accepted read two cycles later and takes none in reset
    assume (rst_n || !est_ready);
    assume (est_rvalid == accepted[1]);
    // it announces no symbol after symbol 2 until the next occasion starts
    assume (!(last_announced && symbol_ready && !occasion_start));
    // the configuration copy changes only with an occasion start or a reset
    assume (first || cfg == previous_cfg || occasion_start || !previous_rst_n);
`ifdef INVARIANTS
    // CORESET writes keep n_rb even and from 2 to 32. Its reset value 0 gives no pilot, so no extra preparation.
    assume (cfg.n_rb >= 6'd2 && cfg.n_rb <= 6'd32 && !cfg.n_rb[0]);
`endif
  end

`ifdef INVARIANTS
  // READ AND DERIVATION COUNTS
  logic       synced = 1'b0;          // a symbol started in this occasion, no reset since
  logic [6:0] pilots_read;
  logic [6:0] pilots_done;
  logic [8:0] data_read;
  logic [8:0] data_done;
  logic [2:0] pilots_flying;
  logic [2:0] data_flying;
  logic [6:0] pilots_expected;
  logic [8:0] data_expected;
  logic [6:0] n;

  assign n = {1'b0, cfg.n_rb};

  always_comb begin
    pilots_flying = '0;
    data_flying = '0;
    for (int i = 0; i < 5; i++) begin
      pilots_flying = pilots_flying + 3'(valid[i] && pilot[i]);
      data_flying = data_flying + 3'(valid[i] && !pilot[i]);
    end
  end

  // reads issued before the current slot
  always_comb begin
    logic [1:0] pilot_part;
    logic [3:0] data_part;
    if (compact) begin
      pilot_part = (slot > 4'd5 ? 2'd1 : 2'd0) + (slot > 4'd6 ? 2'd1 : 2'd0) + (slot > 4'd7 ? 2'd1 : 2'd0);
      data_part = (slot > 4'd1 ? 4'd1 : 4'd0) + (slot > 4'd2 ? 4'd1 : 4'd0) + (slot > 4'd3 ? 4'd1 : 4'd0) +
                  (slot > 4'd8 ? 4'd1 : 4'd0) + (slot > 4'd9 ? 4'd1 : 4'd0) + (slot > 4'd10 ? 4'd1 : 4'd0) +
                  (slot > 4'd11 ? 4'd1 : 4'd0) + (slot > 4'd12 ? 4'd1 : 4'd0) + (slot > 4'd13 ? 4'd1 : 4'd0);
    end else begin
      pilot_part = (slot > 4'd0 ? 2'd1 : 2'd0) + (slot > 4'd4 ? 2'd1 : 2'd0) + (slot > 4'd8 ? 2'd1 : 2'd0);
      data_part = (slot > 4'd1 ? 4'd1 : 4'd0) + (slot > 4'd2 ? 4'd1 : 4'd0) + (slot > 4'd3 ? 4'd1 : 4'd0) +
                  (slot > 4'd9 ? 4'd1 : 4'd0) + (slot > 4'd10 ? 4'd1 : 4'd0) + (slot > 4'd11 ? 4'd1 : 4'd0) +
                  (slot > 4'd12 ? 4'd1 : 4'd0) + (slot > 4'd13 ? 4'd1 : 4'd0) + (slot > 4'd14 ? 4'd1 : 4'd0);
    end
    pilots_expected = ({1'b0, period} < n) ? 7'(3 * period) + 7'(pilot_part) : 7'(3 * n);
    data_expected = (period == 6'd0) ? 9'd0 : 9'(9 * (period - 6'd1)) + 9'(data_part);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || occasion_start) begin
      synced <= 1'b0;
    end else if (start) begin
      synced <= 1'b1;
    end
    if (start) begin
      pilots_read <= '0;
      pilots_done <= '0;
      data_read <= '0;
      data_done <= '0;
    end else begin
      pilots_read <= pilots_read + 7'(read_accept && read_pilot);
      data_read <= data_read + 9'(read_accept && !read_pilot);
      pilots_done <= pilots_done + 7'(valid[4] && pilot[4]);
      data_done <= data_done + 9'(valid[4] && !pilot[4]);
    end
  end

  always_comb begin
    if (!first && rst_n) begin
      if (!synced) begin
        assert (!busy && valid == 5'd0);
      end else if (!occasion_start) begin
        assert (pilots_read == pilots_done + 7'(pilots_flying));
        assert (data_read == data_done + 9'(data_flying));
        assert (!busy || ({1'b0, period} <= n && pilots_read == pilots_expected && data_read == data_expected));
        assert (busy || (pilots_read == 7'(3 * n) && data_read == 9'(9 * n)));
        assert (pilots_done == 7'(3 * n) ? (pilot_rb == 5'(n) && pilot_kprime == 2'd0) :
                                           (7'(3 * pilot_rb) + 7'(pilot_kprime) == pilots_done && pilot_kprime != 2'd3));
        assert (data_done == 9'(9 * n) ? (output_rb == 5'(n) && output_index == 4'd0) :
                                         (9'(9 * output_rb) + 9'(output_index) == data_done && output_index <= 4'd8));
        assert (active == (data_done < 9'(9 * n)));
        assert (!valid[0] || accepted[0]);
        assert (!valid[1] || accepted[1]);
        // pilots leave the pipeline before the last period
        assert (busy || pilots_flying == 3'd0);
        assert (!busy || {1'b0, period} != n || pilots_flying == 3'd0);
        for (int i = 0; i < 5; i++) begin
          if (busy && {1'b0, period} == n - 7'd1 && 5'(slot) > 5'(i) + (compact ? 5'd8 : 5'd9)) begin
            assert (!(valid[i] && pilot[i]));
          end
        end
        assert (!(busy && {1'b0, period} == n && slot == 4'd14 && compact) || (valid[0] && !pilot[0]));
        assert (!busy || data_done < 9'(9 * n));
        if (symbol == 2'd2) begin
          assert (last_announced && !pending);
        end
      end
      if (pending && pending_symbol == 2'd2) begin
        assert (last_announced);
      end
      if (ls_symbol_end && !occasion_start) begin
        assert (synced && pilots_done == 7'(3 * n));
      end
      if (differ && !resync && !occasion_start && !dmrs_prepare) begin
        assert (synced && pilots_done == 7'(3 * n) && symbol == 2'd2);
      end
      if (differ && !resync && dmrs_prepare) begin
        assert (!synced && !pending);
      end
      if (differ && resync) begin
        assert (!synced && (dmrs_multiplying || dmrs_load));
      end
    end
  end
`endif

  // CLAIM
  always_comb begin
    if (!first && differ) begin
      assert (!rotated_pilot_valid);
      if (!resync) begin
        assert (!(pending && !active && frequency_ready));
      end
    end
  end

endmodule

// Two DMRS units from any states stay busy from a common preparation until its load and agree in every register
// after it.
module dmrs_lemma (
  input logic        clk,
  input logic        prepare,
  input logic [1:0]  symbol,
  input logic [7:0]  slot,
  input logic [3:0]  first_symbol,
  input logic [15:0] dmrs_id,
  input logic [8:0]  crb_start,
  input logic        advance
);

  logic       ready_a;
  logic       ready_b;
  logic [5:0] bits_a;
  logic [5:0] bits_b;

  estimator_dmrs unit_a (.clk(clk), .rst_n(1'b1), .prepare(prepare), .symbol(symbol), .slot(slot),
    .first_symbol(first_symbol), .dmrs_id(dmrs_id), .crb_start(crb_start), .advance(advance), .ready(ready_a),
    .bits(bits_a));

  estimator_dmrs unit_b (.clk(clk), .rst_n(1'b1), .prepare(prepare), .symbol(symbol), .slot(slot),
    .first_symbol(first_symbol), .dmrs_id(dmrs_id), .crb_start(crb_start), .advance(advance), .ready(ready_b),
    .bits(bits_b));

  logic first = 1'b1;
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!first && unit_a.load) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (prepare);
    end else if (!loaded) begin
      assert (!ready_a && !ready_b);
      assert ({unit_a.multiplying, unit_a.load, unit_a.steps, unit_a.multiplier, unit_a.multiplicand, unit_a.product} ==
              {unit_b.multiplying, unit_b.load, unit_b.steps, unit_b.multiplier, unit_b.multiplicand, unit_b.product});
    end else begin
`ifndef BAD
      assert ({unit_a.multiplying, unit_a.load, unit_a.steps, unit_a.multiplier, unit_a.multiplicand, unit_a.product,
               unit_a.u_gold.x1, unit_a.u_gold.x2, unit_a.u_gold.remaining} ==
              {unit_b.multiplying, unit_b.load, unit_b.steps, unit_b.multiplier, unit_b.multiplicand, unit_b.product,
               unit_b.u_gold.x1, unit_b.u_gold.x2, unit_b.u_gold.remaining});
`else
      assert (bits_a == bits_b && ready_a == ready_b && unit_a.u_gold.x1 == 31'd1);
`endif
    end
  end

endmodule

`ifdef CHECK_WINDOW
bind pilot_estimator dmrs_window_check u_dmrs_window_check (.clk(clk), .rst_n(rst_n), .cfg(cfg),
  .occasion_start(occasion_start), .symbol_ready(symbol_ready), .symbol_index(symbol_index), .est_req(est_req),
  .est_ready(est_ready), .est_rvalid(est_rvalid), .ls_symbol_end(ls_symbol_end), .symbol(symbol),
  .dmrs_prepare(dmrs_prepare), .dmrs_load(u_dmrs.load), .dmrs_multiplying(u_dmrs.multiplying), .rotated_pilot_valid(rotated_pilot_valid),
  .pending(pending), .active(active), .frequency_ready(frequency_ready), .start(start),
  .pending_symbol(pending_symbol), .busy(u_sequencer.busy), .period(u_sequencer.period), .slot(u_sequencer.slot),
  .compact(u_sequencer.compact), .read_accept(read_accept), .read_pilot(read_pilot),
  .valid({rotated_valid, u_rotator.product_valid, u_rotator.operand_valid, u_rotator.table_valid,
          u_rotator.request_valid}),
  .pilot({rotated_pilot, u_rotator.product_pilot, u_rotator.operand_pilot, u_rotator.table_pilot,
          u_rotator.request_pilot}),
  .pilot_rb(pilot_rb), .pilot_kprime(pilot_kprime), .output_rb(output_rb), .output_index(output_index));
`endif
