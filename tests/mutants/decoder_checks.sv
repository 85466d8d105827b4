// Checkers bound into the original polar decoder, one for each decoder mutant.

// polar_decoder.sv:193, the stored operations' hold load inverted. The mutant's hold register is kept beside the
// original one, and the two must agree whenever bank B takes it.
module decoder_hold_check (
  input logic         clk,
  input logic         rst_n,
  input logic [2:0]   state,
  input logic [2:0]   operation,
  input logic         hold_load,
  input logic [255:0] element_word,
  input logic [255:0] hold_word,
  input logic         write_high,
  input logic         high_from_hold
);

  logic         mutant_load;
  logic [255:0] mutant_hold;

`ifdef BAD
  assign mutant_load = 1'b0;
`else
  // OPERATE, in STORED, STORED_TO_FLOPS or STORED_PENALTY
  assign mutant_load = (state == 3'd2 && operation inside {3'd2, 3'd3, 3'd4}) ? !hold_load : hold_load;
`endif

  always_ff @(posedge clk) begin
    if (mutant_load) begin
      mutant_hold <= element_word;
    end
  end

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // bank B takes the hold register only here
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else if (write_high && high_from_hold) begin
      assert (mutant_hold == hold_word);
    end
  end

endmodule

// polar_decoder.sv:742, the leaf LLR also written at frozen leaves. The selector reads it only in METRIC.
module decoder_leaf_check (
  input logic         clk,
  input logic         rst_n,
  input logic [2:0]   state,
  input logic [3:0]   sigma,
  input logic [8:0]   level_hot,
  input logic         element_enable,
  input logic [255:0] result,
  input logic [63:0]  leaf_alpha
);

  logic [63:0] mutant_leaf;

  always_ff @(posedge clk) begin
`ifdef BAD
    if (element_enable && level_hot[1]) begin
`else
    if (element_enable && level_hot[0]) begin
`endif
      for (int p = 0; p < 8; p++) begin
        mutant_leaf[8 * p +: 8] <= result[32 * p +: 8];
      end
    end
  end

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // the selector takes the leaf LLRs only in METRIC
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      if (state == 3'd3) begin
        assert (mutant_leaf == leaf_alpha);
      end
      if (state != 3'd0) begin
        assert (sigma <= 4'd8 && level_hot == 9'(1) << sigma);
      end
    end
  end

endmodule

// The frozen mask's first query after a start comes after its 64-cycle sweep, as the frozen mask proof assumes.
module decoder_query_check (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic [2:0] state,
  input logic [3:0] sigma,
  input logic [8:0] level_hot,
  input logic       right_child,
  input logic [7:0] count,
  input logic       query_load
);

  logic [6:0] since_start = '0;
  logic       first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!rst_n) begin
      since_start <= '0;
    end else if (start) begin
      since_start <= 7'd1;
    end else if (since_start != 7'd0 && since_start != 7'd127) begin
      since_start <= since_start + 7'd1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
`ifdef BAD
      assert (!query_load || since_start >= 7'd70);
`else
      assert (!query_load || since_start >= 7'd65);
`endif
    end
    if (!first && state != 3'd0) begin
      assert (sigma <= 4'd8 && level_hot == 9'(1) << sigma);
      assert (since_start != 7'd0);
    end
    if (!first && state == 3'd2 && level_hot[8] && !right_child) begin
      assert (since_start == 7'(count) + 7'd1);
    end
    if (!first && state != 3'd0 && !(state == 3'd2 && level_hot[8] && !right_child)) begin
      assert (since_start >= 7'd70);
    end
  end

endmodule

`ifdef CHECK_HOLD
bind polar_decoder decoder_hold_check u_hold_check (.clk(clk), .rst_n(rst_n), .state(state), .operation(operation),
  .hold_load(hold_load), .element_word(element_word), .hold_word(hold_word), .write_high(write_high),
  .high_from_hold(high_from_hold));
`endif
`ifdef CHECK_LEAF
bind polar_decoder decoder_leaf_check u_leaf_check (.clk(clk), .rst_n(rst_n), .state(state), .sigma(sigma),
  .level_hot(level_hot), .element_enable(element_enable), .result(result), .leaf_alpha(leaf_alpha));
`endif
`ifdef CHECK_QUERY
bind polar_decoder decoder_query_check u_query_check (.clk(clk), .rst_n(rst_n), .start(start), .state(state), .sigma(sigma),
  .level_hot(level_hot), .right_child(right_child), .count(count), .query_load(query_load));
`endif

// polar_decoder.sv:203, the root operation's write also in its first five cycles. A watched word that such a
// write reaches must be written again before it is read. An extra access also loads the macro's read register,
// so the elements must see a fresh read first.
module decoder_root_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic [2:0] operation,
  input logic [7:0] count,
  input logic [5:0] root_output,
  input logic       bank_a_ce,
  input logic       bank_a_we,
  input logic [5:0] bank_a_addr,
  input logic       bank_b_ce,
  input logic       bank_b_we,
  input logic [5:0] bank_b_addr,
  input logic       element_enable,
  input logic [8:0] level_hot
);

  // the watched word is chosen freely in the first cycle and then kept
  (* anyseq *) logic       free_bank;
  (* anyseq *) logic [5:0] free_address;
  logic       watch_bank;
  logic [5:0] watch_address;
  logic       first = 1'b1;

  logic       extra;
  logic       watch_ce;
  logic       watch_we;
  logic [5:0] watch_addr;
  logic       dirty = 1'b0;
  logic [1:0] fresh = 2'b00;

`ifdef BAD
  assign extra = state == 3'd2 && operation == 3'd1 && count < 8'd6;
`else
  assign extra = state == 3'd2 && operation == 3'd1 && count < 8'd5;
`endif
  assign watch_ce = watch_bank ? bank_b_ce : bank_a_ce;
  assign watch_we = watch_bank ? bank_b_we : bank_a_we;
  assign watch_addr = watch_bank ? bank_b_addr : bank_a_addr;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (first) begin
      watch_bank <= free_bank;
      watch_address <= free_address;
    end
    if (first) begin
      dirty <= 1'b0;
    end else if (extra && root_output[5] == watch_bank && {1'b0, root_output[4:0]} == watch_address) begin
      dirty <= 1'b1;
    end else if (watch_ce && watch_we && watch_addr == watch_address) begin
      dirty <= 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      if (first) begin
        fresh[b] <= 1'b0;
      end else if (extra && root_output[5] == 1'(b)) begin
        fresh[b] <= 1'b0;
      end else if ((b == 0 ? bank_a_ce : bank_b_ce) && !(b == 0 ? bank_a_we : bank_b_we)) begin
        fresh[b] <= 1'b1;
      end else if ((b == 0 ? bank_a_ce : bank_b_ce)) begin
        fresh[b] <= 1'b0;
      end
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
    if (!first) begin
      assert (!(dirty && watch_ce && !watch_we && watch_addr == watch_address));
      if (element_enable && !level_hot[8] && level_hot[2:0] == 3'd0) begin
        assert (fresh == 2'b11);
      end
    end
  end

endmodule

`ifdef CHECK_ROOT
bind polar_decoder decoder_root_check u_root_check (.clk(clk), .rst_n(rst_n), .state(state), .operation(operation), .count(count),
  .root_output(root_output), .bank_a_ce(bank_a_ce), .bank_a_we(bank_a_we), .bank_a_addr(bank_a_addr),
  .bank_b_ce(bank_b_ce), .bank_b_we(bank_b_we), .bank_b_addr(bank_b_addr), .element_enable(element_enable),
  .level_hot(level_hot));
`endif
