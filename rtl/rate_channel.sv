// Channel LLR accumulation, write queue and the channel macro with the decoder's read port.
module rate_channel #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bank,
  input  logic            value_valid,
  input  logic            value_first,
  input  logic            value_last,
  input  logic [5:0]      value_word,
  input  logic [7:0][7:0] values,
  output logic            word_written,
  input  logic            ch_rd_en,
  input  logic [6:0]      ch_rd_addr,
  output logic [63:0]     ch_rd_data
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  // ACCUMULATE
  // At most four repetitions of a 6-bit LLR, so 8 bits never overflow.
  logic [7:0][7:0] partial;
  logic [7:0][7:0] sum;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      sum[j] = value_first ? values[j] : partial[j] + values[j];
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid && !value_last) begin
      partial <= sum;
    end
  end

  // WRITE QUEUE
  // The scheduler starts a word only while fewer than QUEUE_DEPTH are outstanding, so the queue never overflows.
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0][5:0]  queue_word;
  logic [INDEX_BITS:0]          head;
  logic [INDEX_BITS:0]          tail;
  logic                         push;
  logic                         write;

  assign push = value_valid && value_last;
  assign write = (head != tail) && !ch_rd_en;
  assign word_written = write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (write) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[tail[INDEX_BITS-1:0]] <= sum;
      queue_word[tail[INDEX_BITS-1:0]] <= value_word;
    end
  end

  // CHANNEL MACRO
  // The decoder's read takes the port, a pending write waits.
  logic       macro_enable;
  logic [6:0] macro_address;

  assign macro_enable = ch_rd_en || write;
  assign macro_address = ch_rd_en ? ch_rd_addr : {bank, queue_word[head[INDEX_BITS-1:0]]};

  sram_128x64 u_channel (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (write),
    .addr  (macro_address),
    .wdata (queue_data[head[INDEX_BITS-1:0]]),
    .rdata (ch_rd_data)
  );

endmodule
