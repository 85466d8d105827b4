// Successive-cancellation list decoder, list of 8, N = 512, with CRC-aided path selection.
module polar_decoder #(
  parameter int DECODER_PES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  wus_pkg::config_t cfg,
  input  logic             start,
  input  logic             bank,
  input  logic [1:0]       al,
  output logic             ch_rd_en,
  output logic [6:0]       ch_rd_addr,
  input  logic [63:0]      ch_rd_data,
  output logic             done,
  output logic             pass,
  output logic [5:0]       field,
  output logic [15:0]      cycles
);

  localparam int P = DECODER_PES;

  typedef enum logic [2:0] {
    IDLE,
    COMBINE,
    OPERATE,
    METRIC,
    SELECT,
    PRUNE,
    CHOOSE,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    SKIP,
    ROOT,
    STORED,
    STORED_TO_FLOPS,
    STORED_PENALTY,
    FLOPS,
    FLOPS_PENALTY
  } operation_t;

  // CANDIDATE SETTINGS
  state_t      state;
  logic        channel_bank;
  logic [15:0] cycle_count;

  // UNIT CLOCK GATE
  // The SRAMs are accessed only in OPERATE and COMBINE, so their own gates can follow this one.
  logic unit_enable;
  logic unit_clk;
  logic settle;

  // The edge after FINISH drops done, and the edge after a reset clears what every idle cycle clears.
  always_ff @(posedge clk) begin
    settle <= !rst_n || (state == FINISH);
  end

  assign unit_enable = !rst_n || start || (state != IDLE) || settle;

  // Scan insertion moves the test enable to scan_en, as for the gates that synthesis infers
  wus_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (1'b0),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      channel_bank <= 1'b0;
    end else if (start) begin
      channel_bank <= bank;
    end
  end

  // TREE POSITION
  logic [9:0]  position;        // first leaf of the current node
  logic [3:0]  sigma;           // current node holds 2^sigma leaves
  logic        first_seen;      // an information bit has been decided
  logic [3:0]  live;
  logic [8:0]  has_information;
  logic        right_child;     // the node is produced by g
  logic [8:0]  level_hot;       // one-hot copy of sigma
  logic        rate0;
  logic [9:0]  next_position;
  logic [3:0]  next_sigma;

  assign rate0 = !level_hot[8] && ((has_information & level_hot) == 9'd0);
  assign next_position = position + (10'd1 << sigma);

  always_comb begin
    next_sigma = 4'd0;
    for (int b = 8; b >= 0; b--) begin
      if (next_position[b]) begin
        next_sigma = 4'(b);
      end
    end
  end

  // OPERATION CLASS AND LENGTH
  operation_t  operation;
  logic [7:0]  count;
  logic [1:0]  phase;
  logic [4:0]  pair;
  logic [7:0]  length;
  logic [5:0]  words;           // output words of four LLRs
  logic        last;

  assign words = 6'd1 << (sigma - 4'd2);

  always_comb begin
    if (level_hot[8]) begin
      operation = ROOT;
    end else if (rate0 && !first_seen) begin
      operation = SKIP;
    end else if (sigma >= 4'd3) begin
      operation = rate0 ? STORED_PENALTY : (level_hot[3] ? STORED_TO_FLOPS : STORED);
    end else begin
      operation = rate0 ? FLOPS_PENALTY : FLOPS;
    end
  end

  always_comb begin
    case (operation)
      SKIP:            length = 8'd1;
      ROOT:            length = (P == 4) ? 8'd69 : 8'd133;
      STORED:          length = (P == 4) ? 8'(3 * (words >> 1) + 1) : 8'(2 * words + 2);
      STORED_TO_FLOPS: length = (P == 4) ? 8'd3 : 8'd5;
      STORED_PENALTY:  length = (P == 4) ? 8'(words + 2) : 8'(2 * words + 2);
      FLOPS:           length = (P == 2 && sigma == 4'd2) ? 8'd2 : 8'd1;
      default:         length = (P == 2 && sigma == 4'd2) ? 8'd3 : 8'd2;
    endcase
  end

  assign last = (state == OPERATE) && (count == length - 8'd1);

  // CYCLE SCHEDULE OF THE OPERATION
  logic       llr_read;
  logic [5:0] read_order;       // word order: lower and upper output halves alternate
  logic       element_enable;
  logic [5:0] element_order;
  logic       element_half;     // PES = 2: slots 2 and 3 of the word
  logic       write_low;
  logic       write_high;
  logic       high_from_hold;
  logic       hold_load;
  logic       penalty_enable;
  logic       element_was;
  logic       penalty_half;
  logic [4:0] write_offset_low;
  logic [4:0] write_offset_high;

  // root: channel pairs (w, w + 32) in the order 0, 16, 1, 17 and so on
  logic       channel_request;
  logic [5:0] channel_word;
  logic       channel_low_load;
  logic       channel_pair_load;
  logic [1:0] channel_step;
  logic [4:0] root_pair_pe;
  logic [5:0] root_output;      // output word written this cycle
  logic       root_write;
  logic       root_beta_read;
  logic [4:0] root_beta_word;

  function automatic logic [4:0] root_word(input logic [4:0] x);
    root_word = {x[0], x[4:2], x[1]};
  endfunction

  always_comb begin
    llr_read = 1'b0;
    read_order = '0;
    element_enable = 1'b0;
    element_order = '0;
    element_half = 1'b0;
    write_low = 1'b0;
    write_high = 1'b0;
    high_from_hold = 1'b0;
    hold_load = 1'b0;
    write_offset_low = '0;
    write_offset_high = '0;
    channel_request = 1'b0;
    channel_word = '0;
    channel_low_load = 1'b0;
    channel_pair_load = 1'b0;
    channel_step = '0;
    root_pair_pe = '0;
    root_write = 1'b0;
    root_output = '0;
    root_beta_read = 1'b0;
    root_beta_word = '0;
    if (state == OPERATE) begin
      case (operation)
        ROOT: begin
          if (P == 4) begin
            channel_request = (count < 8'd64);
            channel_word = {count[0], root_word(count[5:1])};
            channel_low_load = (count >= 8'd2) && !count[0] && (count <= 8'd64);
            channel_pair_load = (count >= 8'd3) && count[0] && (count <= 8'd65);
            element_enable = (count >= 8'd4) && (count <= 8'd67);
            root_pair_pe = 5'((count - 8'd4) >> 1);
            channel_step = {1'b0, count[0]};
            root_write = (count >= 8'd5);
            root_output = {root_word(5'((count - 8'd5) >> 1)), ~count[0]};
            root_beta_read = (count >= 8'd3) && count[0] && (count <= 8'd65) && (((count - 8'd3) & 8'd7) == 8'd0);
            root_beta_word = 5'((count - 8'd3) >> 3);
          end else begin
            channel_request = (count < 8'd128) && !count[1];
            channel_word = {count[0], root_word(count[6:2])};
            channel_low_load = (count >= 8'd2) && (count[1:0] == 2'd2) && (count <= 8'd126);
            channel_pair_load = (count >= 8'd3) && (count[1:0] == 2'd3) && (count <= 8'd127);
            element_enable = (count >= 8'd4) && (count <= 8'd131);
            root_pair_pe = 5'((count - 8'd4) >> 2);
            channel_step = count[1:0];
            element_half = count[0];
            root_write = (count >= 8'd6) && !count[0];
            root_output = {root_word(5'((count - 8'd6) >> 2)), ~count[1]};
            root_beta_read = (count >= 8'd3) && (((count - 8'd3) & 8'd15) == 8'd0) && (count <= 8'd127);
            root_beta_word = 5'((count - 8'd3) >> 4);
          end
        end
        STORED, STORED_TO_FLOPS, STORED_PENALTY: begin
          if (P == 4) begin
            // Both macros are single-port: two reads, then one cycle writing a lower word to A and
            // the previous upper word, kept in the hold register, to B.
            if (operation == STORED) begin
              llr_read = (phase != 2'd2) && (pair < 5'(words >> 1));
              read_order = {pair, phase[0]};
              element_enable = (phase != 2'd0) && (pair < 5'(words >> 1));
              element_order = {pair, phase[1]};
              hold_load = (phase == 2'd0) && (pair != 5'd0);
              write_low = (phase == 2'd2) && (pair < 5'(words >> 1));
              write_offset_low = pair;
              write_high = ((phase == 2'd2) && (pair != 5'd0) && (pair < 5'(words >> 1))) || ((phase == 2'd0) && (pair == 5'(words >> 1)));
              high_from_hold = (phase == 2'd2);
              write_offset_high = pair - 5'd1;
            end else begin
              llr_read = (count < 8'(words));
              read_order = count[5:0];
              element_enable = (count >= 8'd1) && (count <= 8'(words));
              element_order = 6'(count - 8'd1);
            end
          end else begin
            // one read every second cycle, each word written in the cycle between reads
            llr_read = !count[0] && (count < 8'(2 * words));
            read_order = count[6:1];
            element_enable = (count >= 8'd1) && (count <= 8'(2 * words));
            element_order = 6'((count - 8'd1) >> 1);
            element_half = !count[0];
            if (operation == STORED) begin
              write_low = (count >= 8'd3) && count[0] && count[1];
              write_high = (count >= 8'd3) && count[0] && !count[1];
              write_offset_low = 5'((count - 8'd3) >> 2);
              write_offset_high = 5'((count - 8'd3) >> 2);
            end
          end
        end
        FLOPS, FLOPS_PENALTY: begin
          element_enable = (P == 2 && level_hot[2]) ? (count <= 8'd1) : (count == 8'd0);
          element_half = count[0];
        end
        default: begin
        end
      endcase
    end
  end

  assign penalty_enable = element_was && (operation == STORED_PENALTY || operation == FLOPS_PENALTY) && (count != 8'd0) && (state == OPERATE);

  // word index within the level from the order
  function automatic logic [5:0] order_word(input logic [5:0] order, input logic [5:0] level_words);
    order_word = order[0] ? 6'((level_words >> 1) + 6'(order >> 1)) : 6'(order >> 1);
  endfunction

  always_ff @(posedge unit_clk) begin
    if (start || state != OPERATE || last) begin
      count <= '0;
      phase <= '0;
      pair <= '0;
    end else begin
      count <= count + 8'd1;
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (phase == 2'd2) begin
        pair <= pair + 5'd1;
      end
    end
    element_was <= element_enable;
    penalty_half <= element_half;
  end

  // PATH STATE
  logic [7:0][15:0] metric;
  logic [7:0][23:0] syndrome;
  logic [7:0][5:0]  path_field;
  logic [7:0]       left1;
  logic [7:0][1:0]  left2;
  logic [7:0][3:0]  left4;
  logic [7:0][7:0]  left8;
  logic [7:0][15:0] left16;
  logic [7:0]       last_bit;
  logic [8:1][7:0][2:0] llr_pointer;      // level 2^v, slot of each path
  logic [7:5][7:0][2:0] sum_pointer;      // stored partial sums of 32 to 128 bits
  logic [8:5]       sum_zero;             // stored partial sums known to be zero

  // PARTIAL SUMS OF THE LEFT SIBLINGS IN FLOPS
  logic [7:0][31:0] tail;                 // partial sums of the 32 leaves ending here
  logic [7:0][4:0][15:0] beta_chain;      // bit pattern of the node of 2^t leaves, t = 0..4
  logic [7:0]       chain_bit;
  logic [4:0]       chain_keep;           // level 2^t not cleared by a frozen subtree

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      chain_keep[t] = (state == PRUNE) || (state == COMBINE) || (4'(t) >= sigma);
    end
    for (int p = 0; p < 8; p++) begin
      logic [31:0] pattern;
      logic [15:0] lower;
      chain_bit[p] = (state == COMBINE) ? last_bit[p] : 1'b0;
      pattern = '0;
      pattern[0] = chain_bit[p];
      beta_chain[p] = '0;
      beta_chain[p][0][0] = chain_bit[p];
      for (int t = 1; t < 6; t++) begin
        case (t)
          1: lower = 16'(chain_keep[0] ? left1[p] : 1'b0);
          2: lower = 16'(chain_keep[1] ? left2[p] : 2'd0);
          3: lower = 16'(chain_keep[2] ? left4[p] : 4'd0);
          4: lower = 16'(chain_keep[3] ? left8[p] : 8'd0);
          default: lower = chain_keep[4] ? left16[p] : 16'd0;
        endcase
        for (int b = 0; b < (1 << (t - 1)); b++) begin
          pattern[b + (1 << (t - 1))] = pattern[b];
          pattern[b] = pattern[b] ^ lower[b];
        end
        if (t < 5) begin
          beta_chain[p][t] = 16'(pattern & ((32'd1 << (1 << t)) - 32'd1));
        end
      end
      tail[p] = pattern;
    end
  end

  // SUBMODULES
  logic [7:0][4:0]  survivor_parent;
  logic [7:0]       survivor_bit;
  logic [7:0][15:0] survivor_metric;
  logic [7:0][7:0]  leaf_alpha;
  logic             crc_pop;
  logic [7:0]       crc_position;
  logic [23:0]      crc_column;
  logic [23:0]      crc_target;
  logic             query_load;
  logic [8:0]       query_index;

  decoder_selector u_selector (
    .clk           (unit_clk),
    .metric_enable (state == METRIC),
    .select_enable (state == SELECT),
    .leaf_alpha    (leaf_alpha),
    .path_metric   (metric),
    .live_paths    (live),
    .parent        (survivor_parent),
    .decision      (survivor_bit),
    .new_metric    (survivor_metric)
  );

  decoder_crc_feed u_crc_feed (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .start         (start),
    .enable        (unit_enable),
    .k             (cfg.payload_size + 8'd24),
    .rnti          (cfg.ps_rnti),
    .pop           (crc_pop),
    .head_position (crc_position),
    .head_column   (crc_column),
    .target        (crc_target)
  );

  decoder_frozen_mask u_frozen_mask (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .start           (start),
    .k               (cfg.payload_size + 8'd24),
    .al4             (al == 2'd1),
    .query_load      (query_load),
    .query_index     (query_index),
    .has_information (has_information)
  );

  assign crc_pop = (state == PRUNE);

  // LLR BANKS A AND B
  // Level 2^v (v = 4 .. 8) keeps its lower half in bank A and its upper half in bank B at the
  // same addresses, four LLRs of each path slot a word, so one read feeds every element.
  logic         bank_a_ce;
  logic         bank_a_we;
  logic [5:0]   bank_a_addr;
  logic [255:0] bank_a_wdata;
  logic [255:0] bank_a_rdata;
  logic         bank_b_ce;
  logic         bank_b_we;
  logic [5:0]   bank_b_addr;
  logic [255:0] bank_b_wdata;
  logic [255:0] bank_b_rdata;
  logic [255:0] element_word;
  logic [255:0] hold_word;

  function automatic logic [5:0] level_base(input logic [3:0] level);
    case (level)
      4'd8:    level_base = 6'd0;
      4'd7:    level_base = 6'd32;
      4'd6:    level_base = 6'd48;
      4'd5:    level_base = 6'd56;
      default: level_base = 6'd60;
    endcase
  endfunction

  logic [5:0] read_word;
  assign read_word = order_word(read_order, words);

  always_comb begin
    bank_a_we = 1'b0;
    bank_b_we = 1'b0;
    bank_a_addr = level_base(sigma + 4'd1) + read_word;
    bank_b_addr = level_base(sigma + 4'd1) + read_word;
    bank_a_wdata = element_word;
    bank_b_wdata = element_word;
    if (root_write) begin
      bank_a_we = !root_output[5];
      bank_b_we = root_output[5];
      bank_a_addr = {1'b0, root_output[4:0]};
      bank_b_addr = {1'b0, root_output[4:0]};
    end
    if (write_low) begin
      bank_a_we = 1'b1;
      bank_a_addr = level_base(sigma) + 6'(write_offset_low);
    end
    if (write_high) begin
      bank_b_we = 1'b1;
      bank_b_addr = level_base(sigma) + 6'(write_offset_high);
      bank_b_wdata = high_from_hold ? hold_word : element_word;
    end
    bank_a_ce = llr_read || bank_a_we;
    bank_b_ce = llr_read || bank_b_we;
  end

  sram_64x256 u_bank_a (
    .clk   (unit_clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata (bank_a_wdata),
    .rdata (bank_a_rdata)
  );

  sram_64x256 u_bank_b (
    .clk   (unit_clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata (bank_b_wdata),
    .rdata (bank_b_rdata)
  );

  // PARTIAL-SUM MACRO
  // Left partial sums of 32, 64, 128 and 256 bits at words 0, 1, 3 and 7. A word holds, for
  // each path, bits 16c .. 16c+15 of the lower half and the same bits of the upper half.
  logic         sums_ce;
  logic         sums_we;
  logic [5:0]   sums_addr;
  logic [255:0] sums_wdata;
  logic [255:0] sums_rdata;

  function automatic logic [5:0] sum_base(input logic [3:0] level);
    case (level)
      4'd5:    sum_base = 6'd0;
      4'd6:    sum_base = 6'd1;
      4'd7:    sum_base = 6'd3;
      default: sum_base = 6'd7;
    endcase
  endfunction

  // COMBINE: LEFT PARTIAL SUMS OF THE NODE JUST FINISHED, WORD BY WORD
  logic [2:0]       combine_word;
  logic             combine_started;
  logic             combine_write;
  logic [3:0]       combine_level;     // level of the read whose data arrives
  logic [3:0]       combine_next;      // level to read next
  logic [7:0][15:0] combine_sum;
  logic [3:0]       first_level;
  logic             combine_last_word;

  // next level whose block at this word lies in a lower half, else the final level
  function automatic logic [3:0] level_after(input logic [3:0] from, input logic [2:0] word, input logic [3:0] node);
    level_after = node - 4'd1;
    for (int v = 6; v >= 5; v--) begin
      if (4'(v) > from && 4'(v) < node - 4'd1 && !word[v - 4]) begin
        level_after = 4'(v);
      end
    end
  endfunction

  assign first_level = level_after(4'd4, combine_word, sigma);
  assign combine_next = level_after(combine_level, combine_word, sigma);
  assign combine_last_word = (combine_word == 3'((4'd1 << (sigma - 4'd5)) - 4'd1));

  logic [7:0][15:0] sum_data;         // stored partial sums of the level read, through the path pointers

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [2:0]  slot;
      logic [31:0] lane;
      logic        upper;
      case (combine_level)
        4'd6: begin
          slot = sum_pointer[6][p];
          upper = combine_word[1];
        end
        4'd7: begin
          slot = sum_pointer[7][p];
          upper = combine_word[2];
        end
        default: begin
          slot = sum_pointer[5][p];
          upper = combine_word[0];
        end
      endcase
      lane = sums_rdata[32 * slot +: 32];
      sum_data[p] = (combine_level == 4'd6 && sum_zero[6]) || (combine_level == 4'd7 && sum_zero[7]) ||
                    (combine_level == 4'd5 && sum_zero[5]) ? 16'd0 : (upper ? lane[31:16] : lane[15:0]);
    end
  end

  // a word is written in the cycle its last read returns, or at once from the flops at 32 bits
  assign combine_write = (state == COMBINE) && (sigma == 4'd5 || (combine_started && combine_level == sigma - 4'd1));

  always_ff @(posedge unit_clk) begin
    if (state != COMBINE || combine_write) begin
      combine_started <= 1'b0;
      combine_level <= 4'd4;
    end else if (!combine_started) begin
      combine_started <= 1'b1;
      combine_level <= first_level;
    end else begin
      combine_level <= combine_next;
    end
    if (state != COMBINE) begin
      combine_word <= '0;
    end else if (combine_write) begin
      combine_word <= combine_word + 3'd1;
    end
    if (state == COMBINE) begin
      for (int p = 0; p < 8; p++) begin
        if (!combine_started) begin
          combine_sum[p] <= combine_word[0] ? tail[p][31:16] : tail[p][15:0];
        end else begin
          combine_sum[p] <= combine_sum[p] ^ sum_data[p];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      sums_wdata[32 * p +: 32] = (sigma == 4'd5) ? tail[p] : {combine_sum[p], combine_sum[p] ^ sum_data[p]};
    end
  end

  logic [3:0] combine_read_level;

  assign combine_read_level = combine_started ? combine_next : first_level;

  always_comb begin
    sums_ce = 1'b0;
    sums_we = 1'b0;
    sums_addr = '0;
    if (state == COMBINE) begin
      if (combine_write) begin
        sums_ce = 1'b1;
        sums_we = 1'b1;
        sums_addr = sum_base(sigma) + 6'(combine_word);
      end else begin
        sums_ce = 1'b1;
        sums_addr = sum_base(combine_read_level) + 6'(combine_word & 3'((4'd1 << (combine_read_level - 4'd5)) - 4'd1));
      end
    end else if (root_beta_read && right_child) begin
      sums_ce = 1'b1;
      sums_addr = sum_base(4'd8) + 6'(root_beta_word);
    end else if (llr_read && sigma >= 4'd5 && right_child && read_order[2:0] == 3'd0) begin
      sums_ce = 1'b1;
      sums_addr = sum_base(sigma) + 6'(read_order[5:3]);
    end
  end

  sram_64x256 u_sums (
    .clk   (unit_clk),
    .ce    (sums_ce),
    .we    (sums_we),
    .addr  (sums_addr),
    .wdata (sums_wdata),
    .rdata (sums_rdata)
  );

  // CHANNEL PORT
  logic [63:0]  channel_low;
  logic [127:0] channel_pair;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ch_rd_en <= 1'b0;
      ch_rd_addr <= '0;
    end else begin
      ch_rd_en <= channel_request;
      ch_rd_addr <= {channel_bank, channel_word};
    end
    if (channel_low_load) begin
      channel_low <= ch_rd_data;
    end
    if (channel_pair_load) begin
      channel_pair <= {ch_rd_data, channel_low};
    end
  end

  // PROCESSING ELEMENTS
  logic [7:0][7:0][7:0] level8;
  logic [7:0][3:0][7:0] level4;
  logic [7:0][1:0][7:0] level2;
  logic [255:0]         source_low;
  logic [255:0]         source_high;
  logic [23:0]          source_pointer;
  logic [8*P-1:0]       beta;
  logic [64*P-1:0]      result;
  logic [1:0]           element_word_index; // word within its group of four
  logic [3:0]           element_position;   // first output position of the cycle within 16
  logic [4:0]           root_word_index;

  // low bits of order_word(element_order, words), from the one-hot level
  assign element_word_index = (level_hot[7:5] != 3'd0) ? element_order[2:1] :
                              level_hot[4] ? {element_order[0], element_order[1]} :
                              level_hot[3] ? {1'b0, element_order[0]} : 2'd0;
  assign element_position = (P == 2) ? {element_word_index[1:0], element_half, 1'b0} : {element_word_index[1:0], 2'b00};
  assign root_word_index = root_word(root_pair_pe);

  always_comb begin
    source_low = bank_a_rdata;
    source_high = bank_b_rdata;
    for (int p = 0; p < 8; p++) begin
      if (level_hot[2]) begin
        source_low[32 * p +: 32] = level8[p][3:0];
        source_high[32 * p +: 32] = level8[p][7:4];
      end
      if (level_hot[1]) begin
        source_low[32 * p +: 32] = {16'd0, level4[p][1:0]};
        source_high[32 * p +: 32] = {16'd0, level4[p][3:2]};
      end
      if (level_hot[0]) begin
        source_low[32 * p +: 32] = {24'd0, level2[p][0]};
        source_high[32 * p +: 32] = {24'd0, level2[p][1]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < P; q++) begin
        logic [4:0] bit_index;
        if (level_hot[8]) begin
          bit_index = {root_word_index[4], root_word_index[0], (P == 4) ? {channel_step[0], 2'(q)} : {channel_step, 1'(q)}};
        end else begin
          bit_index = {element_order[0], element_order[2:1], 2'b00} | 5'(element_position[1:0]) | 5'(q);
        end
        if (level_hot[8:5] != 4'd0) begin
          beta[P * p + q] = ((level_hot[8:5] & sum_zero) == 4'd0) && sums_rdata[32 * p + bit_index];
        end else if (level_hot[4]) begin
          beta[P * p + q] = left16[p][element_position | 4'(q)];
        end else if (level_hot[3]) begin
          beta[P * p + q] = left8[p][3'(element_position) | 3'(q)];
        end else if (level_hot[2]) begin
          beta[P * p + q] = left4[p][2'(element_position) | 2'(q)];
        end else if (level_hot[1]) begin
          beta[P * p + q] = left2[p][q % 2];
        end else begin
          beta[P * p + q] = left1[p];
        end
      end
    end
  end

  decoder_pe_array #(
    .PES (P)
  ) u_pe_array (
    .clk          (unit_clk),
    .source_low   (source_low),
    .source_high  (source_high),
    .pointer      (source_pointer),
    .channel_mode (level_hot[8]),
    .channel_low  (channel_pair[63:0]),
    .channel_high (channel_pair[127:64]),
    .channel_step (channel_step),
    .second_half  (P == 2 && element_half),
    .capture_half (P == 2 && element_enable && !element_half),
    .g_node       (right_child),
    .beta         (beta),
    .result       (result)
  );

  // ELEMENT OUTPUTS
  always_ff @(posedge unit_clk) begin
    if (element_enable) begin
      for (int p = 0; p < 8; p++) begin
        for (int q = 0; q < P; q++) begin
          element_word[32 * p + 8 * (q + (P == 2 ? 2 * element_half : 0)) +: 8] <= result[8 * (P * p + q) +: 8];
        end
      end
    end
    if (hold_load) begin
      hold_word <= element_word;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (element_enable && !rate0 && level_hot[3]) begin
      for (int p = 0; p < 8; p++) begin
        for (int q = 0; q < P; q++) begin
          level8[p][3'(element_position) | 3'(q)] <= result[8 * (P * p + q) +: 8];
        end
      end
    end
    if (element_enable && !rate0 && level_hot[2]) begin
      for (int p = 0; p < 8; p++) begin
        for (int q = 0; q < P; q++) begin
          level4[p][2'(element_position) | 2'(q)] <= result[8 * (P * p + q) +: 8];
        end
      end
    end
    if (element_enable && !rate0 && level_hot[1]) begin
      for (int p = 0; p < 8; p++) begin
        level2[p][0] <= result[8 * (P * p) +: 8];
        level2[p][1] <= result[8 * (P * p + 1) +: 8];
      end
    end
    if (element_enable && !rate0 && level_hot[0]) begin
      for (int p = 0; p < 8; p++) begin
        leaf_alpha[p] <= result[8 * (P * p) +: 8];
      end
    end
  end

  // FROZEN SUBTREE PENALTY
  logic [7:0][15:0] penalty;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      penalty[p] = '0;
      for (int q = 0; q < 4; q++) begin
        logic [7:0] value;
        logic       counted;
        value = element_word[32 * p + 8 * q +: 8];
        if (P == 4) begin
          counted = (sigma >= 4'd2) || (4'(q) < (4'd1 << sigma));
        end else begin
          counted = (q >> 1) == int'(penalty_half) && ((sigma >= 4'd1) || q == 0);
        end
        if (counted && value[7]) begin
          penalty[p] = penalty[p] + 16'(8'(-value));
        end
      end
    end
  end

  // TREE WALK
  assign query_load = (last && operation == ROOT && !right_child) ||
                      (last && (operation == SKIP || operation == STORED_PENALTY || operation == FLOPS_PENALTY)) ||
                      (state == PRUNE);
  assign query_index = (operation == ROOT) ? 9'd0 : next_position[8:0];

  logic [2:0] choose_path;
  logic       found;
  logic [2:0] best_path;
  logic [15:0] best_metric;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      pass <= 1'b0;
      field <= '0;
      cycles <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state <= OPERATE;
        position <= '0;
        sigma <= 4'd8;
        level_hot <= 9'h100;
        right_child <= 1'b0;
        first_seen <= 1'b0;
        live <= 4'd1;
        cycle_count <= 16'd1;
      end else begin
        if (state != IDLE) begin
          cycle_count <= cycle_count + 16'd1;
        end
        case (state)
          COMBINE: begin
            if (combine_write && combine_last_word) begin
              state <= OPERATE;
            end
          end
          OPERATE: begin
            if (last) begin
              if (operation == SKIP || operation == STORED_PENALTY || operation == FLOPS_PENALTY) begin
                position <= next_position;
                sigma <= next_sigma;
                level_hot <= 9'(1) << next_sigma;
                right_child <= 1'b1;
                if (next_position[9]) begin
                  state <= CHOOSE;
                end else if (next_sigma >= 4'd5 && first_seen) begin
                  state <= COMBINE;
                end
              end else if (sigma == 4'd0) begin
                state <= METRIC;
              end else begin
                sigma <= sigma - 4'd1;
                level_hot <= level_hot >> 1;
                right_child <= 1'b0;
              end
            end
          end
          METRIC: begin
            state <= SELECT;
          end
          SELECT: begin
            state <= PRUNE;
          end
          PRUNE: begin
            first_seen <= 1'b1;
            live <= live[3] ? 4'd8 : {live[2:0], 1'b0};
            position <= next_position;
            sigma <= next_sigma;
            level_hot <= 9'(1) << next_sigma;
            right_child <= 1'b1;
            if (next_position[9]) begin
              state <= CHOOSE;
            end else if (next_sigma >= 4'd5) begin
              state <= COMBINE;
            end else begin
              state <= OPERATE;
            end
          end
          CHOOSE: begin
            if (choose_path == 3'd7) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            state <= IDLE;
            done <= 1'b1;
            pass <= found;
            field <= found ? path_field[best_path] : 6'd0;
            cycles <= cycle_count + 16'd1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // FINAL PATH CHOICE
  always_ff @(posedge unit_clk) begin
    if (state != CHOOSE) begin
      choose_path <= '0;
      found <= (state == FINISH) ? found : 1'b0;
    end else begin
      choose_path <= choose_path + 3'd1;
      if (4'(choose_path) < live && syndrome[choose_path] == crc_target &&
          (!found || metric[choose_path] < best_metric)) begin
        found <= 1'b1;
        best_path <= choose_path;
        best_metric <= metric[choose_path];
      end
    end
  end

  // PATH STATE UPDATES
  logic [3:0] completed;          // the node of 2^completed leaves ending here is a left child
  logic [7:0] field_offset;

  assign completed = next_sigma;
  assign field_offset = crc_position - cfg.ue_position;

  // POINTER OF THE LEVEL THE NEXT OPERATION READS
  // A level just written is in path order, so a descent reads it directly. After a leaf or a
  // frozen subtree the walk moves to a right child that reads level next_sigma + 1.
  logic [7:0][2:0] advance_pointer;

  always_comb begin
    advance_pointer = llr_pointer[1];
    for (int v = 2; v <= 8; v++) begin
      if (next_sigma == 4'(v - 1)) begin
        advance_pointer = llr_pointer[v];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start || (last && !(operation == SKIP || operation == STORED_PENALTY || operation == FLOPS_PENALTY))) begin
      for (int p = 0; p < 8; p++) begin
        source_pointer[3 * p +: 3] <= 3'(p);
      end
    end else if (last) begin
      source_pointer <= advance_pointer;
    end else if (state == PRUNE) begin
      for (int j = 0; j < 8; j++) begin
        logic [2:0] slot;
        slot = '0;
        for (int q = j / 2; q < j / 2 + 5 && q < 8; q++) begin
          slot = slot | (survivor_parent[j][q - j / 2] ? advance_pointer[q] : 3'd0);
        end
        source_pointer[3 * j +: 3] <= slot;
      end
    end
  end

  // PARENT OF EACH NEW PATH
  // New path j comes from candidate j .. j + 8, so its parent is one of five paths.
  logic [7:0][15:0]     completed_chain;
  logic [7:0][23:0]     parent_syndrome;
  logic [7:0][5:0]      parent_field;
  logic [7:0][30:0]     parent_left;
  logic [7:0][15:0]     parent_chain;
  logic [8:1][7:0][2:0] parent_llr_pointer;
  logic [7:5][7:0][2:0] parent_sum_pointer;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      case (completed)
        4'd1:    completed_chain[p] = beta_chain[p][1];
        4'd2:    completed_chain[p] = beta_chain[p][2];
        4'd3:    completed_chain[p] = beta_chain[p][3];
        default: completed_chain[p] = beta_chain[p][4];
      endcase
    end
    parent_syndrome = '0;
    parent_field = '0;
    parent_left = '0;
    parent_chain = '0;
    parent_llr_pointer = '0;
    parent_sum_pointer = '0;
    for (int j = 0; j < 8; j++) begin
      for (int q = j / 2; q < j / 2 + 5 && q < 8; q++) begin
        if (survivor_parent[j][q - j / 2]) begin
          parent_syndrome[j] = parent_syndrome[j] | syndrome[q];
          parent_field[j] = parent_field[j] | path_field[q];
          parent_left[j] = parent_left[j] | {left16[q], left8[q], left4[q], left2[q], left1[q]};
          parent_chain[j] = parent_chain[j] | completed_chain[q];
          for (int v = 1; v <= 8; v++) begin
            parent_llr_pointer[v][j] = parent_llr_pointer[v][j] | llr_pointer[v][q];
          end
          for (int v = 5; v <= 7; v++) begin
            parent_sum_pointer[v][j] = parent_sum_pointer[v][j] | sum_pointer[v][q];
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start) begin
      for (int p = 0; p < 8; p++) begin
        metric[p] <= '0;
        syndrome[p] <= '0;
        path_field[p] <= '0;
        left1[p] <= '0;
        left2[p] <= '0;
        left4[p] <= '0;
        left8[p] <= '0;
        left16[p] <= '0;
        last_bit[p] <= '0;
        for (int v = 1; v <= 8; v++) begin
          llr_pointer[v][p] <= 3'(p);
        end
        for (int v = 5; v <= 7; v++) begin
          sum_pointer[v][p] <= 3'(p);
        end
      end
      sum_zero <= '1;
    end else if (state == PRUNE) begin
      for (int j = 0; j < 8; j++) begin
        logic u;
        u = survivor_bit[j];
        metric[j] <= survivor_metric[j];
        syndrome[j] <= parent_syndrome[j] ^ (u ? crc_column : 24'd0);
        path_field[j] <= parent_field[j];
        if (crc_position >= cfg.ue_position && field_offset <= 8'(cfg.dormancy_width)) begin
          path_field[j][field_offset[2:0]] <= u;
        end
        last_bit[j] <= u;
        left1[j] <= (completed == 4'd0) ? u : parent_left[j][0];
        left2[j] <= (completed == 4'd1) ? (parent_chain[j][1:0] ^ {2{u}}) : parent_left[j][2:1];
        left4[j] <= (completed == 4'd2) ? (parent_chain[j][3:0] ^ {4{u}}) : parent_left[j][6:3];
        left8[j] <= (completed == 4'd3) ? (parent_chain[j][7:0] ^ {8{u}}) : parent_left[j][14:7];
        left16[j] <= (completed == 4'd4) ? (parent_chain[j] ^ {16{u}}) : parent_left[j][30:15];
        for (int v = 1; v <= 8; v++) begin
          llr_pointer[v][j] <= parent_llr_pointer[v][j];
        end
        for (int v = 5; v <= 7; v++) begin
          sum_pointer[v][j] <= parent_sum_pointer[v][j];
        end
      end
    end else begin
      // frozen subtree: partial sums below it are zero
      if (last && (operation == STORED_PENALTY || operation == FLOPS_PENALTY)) begin
        for (int p = 0; p < 8; p++) begin
          last_bit[p] <= 1'b0;
          left1[p] <= (completed == 4'd0) ? 1'b0 : (sigma > 4'd0 ? 1'b0 : left1[p]);
          left2[p] <= (completed == 4'd1) ? beta_chain[p][1][1:0] : (sigma > 4'd1 ? 2'd0 : left2[p]);
          left4[p] <= (completed == 4'd2) ? beta_chain[p][2][3:0] : (sigma > 4'd2 ? 4'd0 : left4[p]);
          left8[p] <= (completed == 4'd3) ? beta_chain[p][3][7:0] : (sigma > 4'd3 ? 8'd0 : left8[p]);
          left16[p] <= (completed == 4'd4) ? beta_chain[p][4] : (sigma > 4'd4 ? 16'd0 : left16[p]);
        end
        for (int v = 5; v <= 8; v++) begin
          if (4'(v) < sigma) begin
            sum_zero[v] <= 1'b1;
          end
        end
      end
      if (penalty_enable) begin
        for (int p = 0; p < 8; p++) begin
          metric[p] <= metric[p] + penalty[p];
        end
      end
      if (last && sigma != 4'd0 && (operation == ROOT || operation == STORED || operation == STORED_TO_FLOPS || operation == FLOPS)) begin
        for (int p = 0; p < 8; p++) begin
          llr_pointer[sigma][p] <= 3'(p);
        end
      end
      if (state == COMBINE && combine_write && combine_last_word) begin
        sum_zero[sigma] <= 1'b0;
        if (sigma <= 4'd7) begin
          for (int p = 0; p < 8; p++) begin
            sum_pointer[sigma][p] <= 3'(p);
          end
        end
      end
    end
  end

endmodule
