// Invariant of the polar decoder that brings the frozen mask sweep within a few steps of induction.
module decoder_gate_invariants (
  input logic       rst_n,
  input logic [2:0] state,
  input logic [8:0] level_hot,
  input logic [7:0] count,
  input logic       sweeping,
  input logic [5:0] group
);

  // FROZEN MASK SWEEP
  // The sweep starts with the root operation and its 64 steps end before the root's 69 cycles do.
  always_comb begin
    if (rst_n && sweeping) begin
      assert (state == 3'd2 && level_hot == 9'h100 && count == {2'b00, group});
    end
  end

endmodule

bind polar_decoder decoder_gate_invariants u_gate_invariants (
  .rst_n     (rst_n),
  .state     (state),
  .level_hot (level_hot),
  .count     (count),
  .sweeping  (u_frozen_mask.sweeping),
  .group     (u_frozen_mask.group)
);
