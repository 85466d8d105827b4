// Invariants of the polar decoder that bring the idle hold checks within a few steps of induction.
module decoder_gate_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       unit_enable,
  input logic [2:0] state,
  input logic [8:0] level_hot,
  input logic [7:0] count,
  input logic       sweeping,
  input logic [5:0] group,
  input logic [3:0] fill
);

  // FROZEN MASK SWEEP
  // The sweep starts with the root operation and its 64 steps end before the root's 69 cycles do.
  always_comb begin
    if (rst_n && sweeping) begin
      assert (state == 3'd2 && level_hot == 9'h100 && count == {2'b00, group});
    end
  end

  // CRC FEED SINCE THE LAST START
  // Low after an edge with the gate closed until the next start, while the CRC feed may hold values that the
  // gated decoder does not. It starts high because both readings start from the same state.
  logic fresh = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    fresh <= start || (unit_enable && fresh);
    started <= 1'b1;
  end

  always_comb begin
    if (state != 3'd0) begin
      decoding: assert (fresh);
    end
    // the state is still arbitrary in the first cycle
    if (started && state == 3'd5) begin
      queue_filled: assert (fill != 4'd0);
    end
  end

endmodule

bind polar_decoder decoder_gate_invariants u_gate_invariants (
  .clk         (clk),
  .rst_n       (rst_n),
  .start       (start),
  .unit_enable (unit_enable),
  .state       (state),
  .level_hot   (level_hot),
  .count       (count),
  .sweeping    (u_frozen_mask.sweeping),
  .group       (u_frozen_mask.group),
  .fill        (u_crc_feed.fill)
);
