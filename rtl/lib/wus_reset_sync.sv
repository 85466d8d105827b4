// Reset synchronizer with synchronous assertion and release, held inactive in test mode.
module wus_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Both edges are synchronous so that every flop, these included, can be a scan flop
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n = stage2 | scan_mode;

endmodule
