// Syndrome columns of the information bits in decoding order, and the CRC target.
module decoder_crc_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        enable,          // the unit clock's enable: nothing here moves while it is low
  input  logic [7:0]  k,
  input  logic [15:0] rnti,
  input  logic        pop,
  output logic [7:0]  head_position,   // index of the bit in the CRC-attached block
  output logic [23:0] head_column,
  output logic [23:0] target
);

  localparam int DEPTH = 8;
  localparam logic [24:0] POLYNOMIAL = 25'h1B2B117;

  logic [7:0]  entry;
  logic [7:0]  offset;
  logic [7:0]  rom_position;
  logic [23:0] rom_column;
  logic [DEPTH-1:0][7:0]  fifo_position;
  logic [DEPTH-1:0][23:0] fifo_column;
  logic [3:0]  fill;
  logic        push;

  decoder_crc_rom u_crc_rom (
    .entry    (entry),
    .position (rom_position),
    .column   (rom_column)
  );

  // SCAN OF THE INTERLEAVER, ONE ENTRY A CYCLE
  assign push = enable && (entry < 8'd164) && (rom_position >= offset) && (fill < 4'(DEPTH) || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= 8'd164;
      fill <= '0;
    end else if (start) begin
      entry <= '0;
      fill <= '0;
    end else if (enable) begin
      if (entry < 8'd164 && (rom_position < offset || push)) begin
        entry <= entry + 8'd1;
      end
      fill <= fill + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset <= 8'd164 - k;
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (pop) begin
      for (int d = 0; d < DEPTH - 1; d++) begin
        fifo_position[d] <= fifo_position[d + 1];
        fifo_column[d] <= fifo_column[d + 1];
      end
    end
    if (push) begin
      fifo_position[3'(pop ? fill - 4'd1 : fill)] <= rom_position - offset;
      fifo_column[3'(pop ? fill - 4'd1 : fill)] <= rom_column;
    end
  end

  assign head_position = fifo_position[0];
  assign head_column = fifo_column[0];

  // TARGET: REMAINDER OF 24 ONES AND K - 24 ZEROS, RNTI ON THE LAST 16 BITS
  logic [23:0] remainder;
  logic [7:0]  steps;

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      steps <= '0;
    end else if (enable && steps != k) begin
      remainder <= {remainder[22:0], 1'b0} ^ (((steps < 8'd24) ^ remainder[23]) ? POLYNOMIAL[23:0] : 24'd0);
      steps <= steps + 8'd1;
    end
  end

  assign target = remainder ^ {8'd0, rnti};

endmodule
