// Macro with its read data left free, so a proof holds whatever the macro returns.
module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  (* anyseq *) logic [255:0] free_data;

  assign rdata = free_data;

endmodule
