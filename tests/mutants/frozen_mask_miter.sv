// Original and mutated frozen mask side by side on the same inputs.
module frozen_mask_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic [7:0] k,
  input logic       al4,
  input logic       query_load,
  input logic [8:0] query_index
);

  logic [8:0] original_information;
  logic [8:0] mutant_information;

  decoder_frozen_mask original (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .k               (k),
    .al4             (al4),
    .query_load      (query_load),
    .query_index     (query_index),
    .has_information (original_information)
  );

  decoder_frozen_mask_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .k               (k),
    .al4             (al4),
    .query_load      (query_load),
    .query_index     (query_index),
    .has_information (mutant_information)
  );

  // ASSUMPTIONS
  logic       first = 1'b1;
  logic [6:0] since_start = '0;
  logic       swept = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      since_start <= '0;
    end else if (start) begin
      since_start <= 7'd1;
    end else if (since_start != 7'd0 && since_start != 7'd127) begin
      since_start <= since_start + 7'd1;
    end
    if (since_start >= 7'd65) begin
      swept <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    // K is payload_size + 24, and DCI accepts payload sizes 12 to 140
`ifdef RESET_PAYLOAD
    assume ((k >= 8'd36 && k <= 8'd164) || k == 8'd24);
`else
    assume (k >= 8'd36 && k <= 8'd164);
`endif
    // the decoder's first query comes 69 cycles after its start (decoder lemma)
    assume (!query_load || since_start >= 7'd65 || swept);
  end

  // CLAIM AND INVARIANTS
  always_comb begin
    if (!first) begin
      assert (original_information == mutant_information);
`ifndef RESET_PAYLOAD
      assert (original.information == mutant.information);
      assert ({original.group, original.sweeping, original.threshold, original.prefrozen_used} ==
              {mutant.group, mutant.sweeping, mutant.threshold, mutant.prefrozen_used});
      assert (!swept || original.information[503]);
      assert (original.threshold <= 9'd507);
      assert (!(since_start >= 7'd64 || swept) || original.information[503]);
      assert (since_start == 7'd0 || since_start > 7'd64 || (original.sweeping && original.group == 6'(since_start - 7'd1)));
`endif
    end
  end

endmodule
