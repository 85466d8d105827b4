// Clock gate passed straight through, since the solver takes no derived clock; every register then steps on every clock.
module wus_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
