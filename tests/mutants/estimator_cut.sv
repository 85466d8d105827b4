// Frequency loop and smoothing filter with free outputs, shared by the original and the mutant.
module estimator_frequency (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        occasion_start,
  input  logic [15:0] frequency,
  input  logic [2:0]  loop_shift,
  input  logic        symbol_start,
  input  logic        pilot_valid,
  input  logic [27:0] pilot_ls0,
  input  logic [27:0] pilot_ls1,
  input  logic        symbol_end,
  input  logic [1:0]  symbol,
  output logic [15:0] phase_start,
  output logic        ready,
  output logic [15:0] frequency_out
);

  (* anyseq *) logic [15:0] free_phase;
  (* anyseq *) logic        free_ready;
  (* anyseq *) logic [15:0] free_frequency;

  assign phase_start = free_phase;
  assign ready = free_ready;
  assign frequency_out = free_frequency;

endmodule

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

  (* anyseq *) logic [25:0] free_h0;
  (* anyseq *) logic [25:0] free_h1;

  assign lookup_h0 = free_h0;
  assign lookup_h1 = free_h1;

endmodule
