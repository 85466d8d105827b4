// Information-bit mask of the candidate's code and its all-frozen subtree test.
module decoder_frozen_mask (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [7:0] k,
  input  logic       al4,
  input  logic       query_load,
  input  logic [8:0] query_index,    // aligned leaf index of the next node
  output logic [8:0] has_information  // bit s: the block of 2^s leaves at the index holds an information bit
);

  logic [5:0]  group;
  logic        sweeping;
  logic [8:0]  threshold;
  logic        prefrozen_used;
  logic [71:0] group_rank;
  logic [7:0]  group_prefrozen;
  logic [8:0]  threshold_al4;
  logic [511:0] information;

  decoder_rank_rom u_rank_rom (
    .group_index     (group),
    .k               (k),
    .group_rank      (group_rank),
    .group_prefrozen (group_prefrozen),
    .threshold_al4   (threshold_al4)
  );

  // SWEEP, EIGHT INDICES A CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      sweeping <= 1'b0;
    end else if (start) begin
      group <= '0;
      sweeping <= 1'b1;
    end else if (sweeping) begin
      group <= group + 6'd1;
      sweeping <= (group != 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      threshold <= al4 ? threshold_al4 : 9'(10'd512 - 10'(k));
      prefrozen_used <= al4;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      for (int j = 0; j < 8; j++) begin
        information[8 * group + j] <= (group_rank[9 * j +: 9] >= threshold) && !(prefrozen_used && group_prefrozen[j]);
      end
    end
  end

  // SUBTREE TEST
  logic [8:0][511:0] any_below;

  always_comb begin
    any_below = '0;
    any_below[0] = information;
    for (int s = 1; s < 9; s++) begin
      for (int b = 0; b < (512 >> s); b++) begin
        any_below[s][b] = any_below[s - 1][2 * b] | any_below[s - 1][2 * b + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (query_load) begin
      for (int s = 0; s < 9; s++) begin
        has_information[s] <= any_below[s][query_index >> s];
      end
    end
  end

endmodule
