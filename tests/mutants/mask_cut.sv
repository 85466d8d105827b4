// Frozen mask that answers each query with a free value, for proofs that hold for any code.
module decoder_frozen_mask (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [7:0] k,
  input  logic       al4,
  input  logic       query_load,
  input  logic [8:0] query_index,
  output logic [8:0] has_information
);

  (* anyseq *) logic [8:0] free_information;

  always_ff @(posedge clk) begin
    if (query_load) begin
      has_information <= free_information;
    end
  end

endmodule
