// PDCCH DMRS scrambling bits of one symbol, six bits an RB.
module estimator_dmrs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prepare,
  input  logic [1:0]  symbol,
  input  logic [7:0]  slot,
  input  logic [3:0]  first_symbol,
  input  logic [15:0] dmrs_id,
  input  logic [8:0]  crb_start,
  input  logic        advance,
  output logic        ready,
  output logic [5:0]  bits
);

  // Only the low 14 bits of (14 slot + l + 1)(2 dmrs_id + 1) survive the 2^17 factor mod 2^31,
  // so a 12-step shift-and-add of the 12-bit symbol number is enough.
  logic [11:0] symbol_number;
  logic [11:0] multiplier;
  logic [13:0] multiplicand;
  logic [13:0] product;
  logic [3:0]  steps;
  logic        multiplying;
  logic        load;

  assign symbol_number = {slot, 4'b0} - {3'b0, slot, 1'b0} + 12'(first_symbol) + 12'(symbol) + 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
      load <= 1'b0;
      steps <= '0;
    end else if (prepare) begin
      multiplying <= 1'b1;
      load <= 1'b0;
      steps <= 4'd11;
    end else if (multiplying) begin
      steps <= steps - 4'd1;
      if (steps == 4'd0) begin
        multiplying <= 1'b0;
        load <= 1'b1;
      end
    end else begin
      load <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      multiplier <= symbol_number;
      multiplicand <= {dmrs_id[12:0], 1'b1};
      product <= '0;
    end else if (multiplying) begin
      multiplier <= {1'b0, multiplier[11:1]};
      multiplicand <= {multiplicand[12:0], 1'b0};
      if (multiplier[0]) begin
        product <= product + multiplicand;
      end
    end
  end

  // GOLD SEQUENCE
  logic sequence_ready;

  gold_sequence #(
    .BITS (6)
  ) u_gold (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (load),
    .c_init  ({product, dmrs_id, 1'b0}),
    .skip    ({2'b0, crb_start, 1'b0} + {1'b0, crb_start, 2'b0}),
    .advance (advance),
    .ready   (sequence_ready),
    .bits    (bits)
  );

  assign ready = sequence_ready && !multiplying && !load && !prepare;

endmodule
