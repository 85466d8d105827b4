// Bench model of the two-flop synchronizer, compiled in place of rtl/lib/wus_sync.sv.
`timescale 1ps / 1ps

package wus_sync_model;
  int window_ps = 450;    // +sync_window_ps=N
  int caught;             // changes that met an edge inside the window
  int late;               // of those, changes taken one edge late
endpackage

module wus_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] last_d;
  logic [WIDTH-1:0] held;                 // change already taken late once
  realtime          changed_at[WIDTH];

  initial begin
    void'($value$plusargs("sync_window_ps=%d", wus_sync_model::window_ps));
    last_d = 'x;
    held = '0;
    foreach (changed_at[i]) begin
      changed_at[i] = 0;
    end
  end

  // ARRIVAL TIMES
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_d[i]) begin
        changed_at[i] = $realtime;
        held[i] = 1'b0;
      end
    end
    last_d = d;
  end

  // CAPTURE
  // A bit that changed within the window before this edge is taken now or one edge later at random, each bit on its
  // own. Changes further apart than the window keep their order.
  always @(posedge clk) begin
    logic [WIDTH-1:0] sample;
    sample = d;
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== stage1[i] && !held[i] && $realtime - changed_at[i] < wus_sync_model::window_ps * 1ps) begin
        wus_sync_model::caught++;
        if ($urandom_range(0, 1) == 1) begin
          sample[i] = stage1[i];
          held[i] = 1'b1;
          wus_sync_model::late++;
        end
      end
    end
    stage1 <= sample;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
