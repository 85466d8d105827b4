// Leaf candidate metrics, 16-to-8 survivor selection and survivor numbering.
module decoder_selector (
  input  logic              clk,
  input  logic              metric_enable,   // first leaf cycle
  input  logic              select_enable,   // second leaf cycle
  input  logic [7:0][7:0]   leaf_alpha,
  input  logic [7:0][15:0]  path_metric,
  input  logic [3:0]        live_paths,      // 1, 2, 4 or 8
  output logic [7:0][4:0]   parent,          // third leaf cycle: new path j comes from path j/2 + o where bit o is set
  output logic [7:0]        decision,
  output logic [7:0][15:0]  new_metric
);

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    count_ones = '0;
    for (int c = 0; c < 16; c++) begin
      count_ones = count_ones + 5'(bits[c]);
    end
  endfunction

  // CANDIDATE METRICS
  logic [15:0][15:0] metric_sum;
  logic [15:0][15:0] candidate_metric;
  logic [15:0]       candidate_valid;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [7:0] magnitude;
      magnitude = leaf_alpha[p][7] ? 8'd0 - leaf_alpha[p] : leaf_alpha[p];
      metric_sum[2 * p] = path_metric[p] + (leaf_alpha[p][7] ? {8'd0, magnitude} : 16'd0);
      metric_sum[2 * p + 1] = path_metric[p] + (leaf_alpha[p][7] ? 16'd0 : {8'd0, magnitude});
    end
  end

  // PAIRWISE COMPARISON
  // The smaller candidate number wins a tie, so one comparison serves each pair.
  logic [15:0][15:0] beaten_by;

  always_ff @(posedge clk) begin
    if (metric_enable) begin
      candidate_metric <= metric_sum;
      for (int p = 0; p < 8; p++) begin
        candidate_valid[2 * p] <= (p < live_paths);
        candidate_valid[2 * p + 1] <= (p < live_paths);
      end
      for (int c = 0; c < 16; c++) begin
        beaten_by[c][c] <= 1'b0;
        for (int d = c + 1; d < 16; d++) begin
          beaten_by[c][d] <= (metric_sum[d] < metric_sum[c]);
          beaten_by[d][c] <= !(metric_sum[d] < metric_sum[c]);
        end
      end
    end
  end

  // SURVIVORS AND THEIR NUMBERING
  // Survivor j is candidate j .. j + 8, so chosen[j][o] marks candidate j + o.
  logic [15:0]      survive;
  logic [15:0][4:0] below;
  logic [7:0][8:0]  chosen;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      survive[c] = live_paths[3] ? (count_ones(beaten_by[c]) < 5'd8) : candidate_valid[c];
    end
    for (int c = 0; c < 16; c++) begin
      below[c] = count_ones(survive & ((16'd1 << c) - 16'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (select_enable) begin
      for (int j = 0; j < 8; j++) begin
        for (int o = 0; o < 9; o++) begin
          chosen[j][o] <= (j + o < 16) && survive[j + o] && below[j + o] == 5'(j);
        end
      end
    end
  end

  always_comb begin
    parent = '0;
    decision = '0;
    new_metric = '0;
    for (int j = 0; j < 8; j++) begin
      for (int o = 0; o < 9 && j + o < 16; o++) begin
        if (chosen[j][o]) begin
          parent[j][((j + o) >> 1) - (j >> 1)] = 1'b1;
          decision[j] = decision[j] | 1'((j + o) & 1);
          new_metric[j] = new_metric[j] | candidate_metric[j + o];
        end
      end
    end
  end

endmodule
