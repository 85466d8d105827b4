// Wake-up and dormancy bits of the UE's block, held for L1 until taken.
module field_extract
  import wus_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  config_t    cfg,
  input  logic       result_load,
  input  logic       result_pass,
  input  logic [5:0] result_field,
  input  logic       result_error,

  output logic       l1_valid,
  input  logic       l1_ready,
  output logic       l1_detected,
  output logic       l1_wake,
  output logic [4:0] l1_dormancy,
  output logic       l1_error
);

  // FIELD SELECTION
  logic       detected;
  logic [4:0] dormancy;

  assign detected = result_pass && !result_error;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      dormancy[i] = detected && (3'(i) < cfg.dormancy_width) && result_field[1 + i];
    end
  end

  // L1 HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else if (result_load) begin
      l1_valid <= 1'b1;
    end else if (l1_ready) begin
      l1_valid <= 1'b0;
    end
  end

  // The data stay until the next occasion's result, since the APB copy is taken from them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_detected <= 1'b0;
      l1_wake <= 1'b0;
      l1_dormancy <= '0;
      l1_error <= 1'b0;
    end else if (result_load) begin
      l1_detected <= detected;
      l1_wake <= detected ? result_field[0] : cfg.default_wake;
      l1_dormancy <= dormancy;
      l1_error <= result_error;
    end
  end

endmodule
