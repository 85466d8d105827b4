// Gathers eight consecutive candidate LLRs from CCE-buffer words and descrambles them.
module rate_combine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot_valid,
  input  logic             slot_read,
  input  logic             slot_prime,
  input  logic             slot_zero,
  input  logic [1:0]       slot_stream,
  input  logic [3:0]       slot_start,
  input  logic             slot_first,
  input  logic             slot_last,
  input  logic [5:0]       slot_word,
  input  logic [7:0]       slot_scramble,
  input  logic [63:0]      cce_rd_data,
  output logic             value_valid,
  output logic             value_first,
  output logic             value_last,
  output logic [5:0]       value_word,
  output logic [7:0][7:0]  values
);

  // SRAM READ CYCLE
  logic       pending_valid;
  logic       pending_read;
  logic       pending_prime;
  logic       pending_zero;
  logic [1:0] pending_stream;
  logic [3:0] pending_start;
  logic       pending_first;
  logic       pending_last;
  logic [5:0] pending_word;
  logic [7:0] pending_scramble;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      pending_read <= slot_read;
      pending_prime <= slot_prime;
      pending_zero <= slot_zero;
      pending_stream <= slot_stream;
      pending_start <= slot_start;
      pending_first <= slot_first;
      pending_last <= slot_last;
      pending_word <= slot_word;
      pending_scramble <= slot_scramble;
    end
  end

  // DATA CAPTURE
  logic       gather_valid;
  logic       gather_read;
  logic       gather_prime;
  logic       gather_zero;
  logic [1:0] gather_stream;
  logic [3:0] gather_start;
  logic       gather_first;
  logic       gather_last;
  logic [5:0] gather_word;
  logic [7:0] gather_scramble;

  logic [53:0] fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      gather_read <= pending_read;
      gather_prime <= pending_prime;
      gather_zero <= pending_zero;
      gather_stream <= pending_stream;
      gather_start <= pending_start;
      gather_first <= pending_first;
      gather_last <= pending_last;
      gather_word <= pending_word;
      gather_scramble <= pending_scramble;
    end
    if (pending_valid && pending_read) begin
      fresh <= cce_rd_data[53:0];
    end
  end

  // GATHER
  // LLR 0 of a kept word is never used, so it is not kept. The window holds kept LLRs 1 to 8, then the fresh word.
  logic [3:0][47:0] kept;
  logic [101:0]     window;
  logic [101:0]     aligned;

  assign window = {fresh, kept[gather_stream]};
  assign aligned = window >> (6 * gather_start);

  always_ff @(posedge clk) begin
    if (gather_valid && gather_read) begin
      kept[gather_stream] <= fresh[53:6];
    end
  end

  // DESCRAMBLE
  logic [7:0][7:0] descrambled;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] extended;
      extended = {{2{aligned[6 * j + 5]}}, aligned[6 * j +: 6]};
      if (gather_zero) begin
        descrambled[j] = '0;
      end else if (gather_scramble[j]) begin
        descrambled[j] = -extended;
      end else begin
        descrambled[j] = extended;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= gather_valid && !gather_prime;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_valid && !gather_prime) begin
      value_first <= gather_first;
      value_last <= gather_last;
      value_word <= gather_word;
      values <= descrambled;
    end
  end

endmodule
