// Synchronizer model for the benches: a bit that changed shortly before the edge resolves either way.
module wus_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ps;
  timeprecision 100fs;

  // Just under the core period, so that a Gray pointer has at most one bit in doubt, as in silicon
  localparam realtime WINDOW = 1000.0;

  bit               exact;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] seen;
  realtime          changed [WIDTH];

  // +sync_exact gives the plain two-flop behaviour
  initial begin
    exact = $test$plusargs("sync_exact");
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== seen[i]) begin
        changed[i] = $realtime;
      end
    end
    seen = d;
  end

  // Each bit resolves on its own, so a bus that jumps can be taken as any mix of its old and new bits
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (!exact && $realtime - changed[i] < WINDOW && $urandom_range(1) == 1) begin
        stage1[i] <= ~d[i];
      end else begin
        stage1[i] <= d[i];
      end
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
