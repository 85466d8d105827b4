// Rate recovery of one PDCCH candidate from the CCE buffer into a bank of the channel LLR macro.
module rate_recovery (
  input  logic             clk,
  input  logic             rst_n,
  input  wus_pkg::config_t cfg,
  input  logic             start,
  input  logic [1:0]       al,
  input  logic [3:0]       start_cce,
  input  logic             bank,
  output logic             done,
  output logic             cce_rd_en,
  output logic [7:0]       cce_rd_addr,
  input  logic [63:0]      cce_rd_data,
  input  logic             ch_rd_en,
  input  logic [6:0]       ch_rd_addr,
  output logic [63:0]      ch_rd_data
);

  // Four queued words keep AL 16 at one slot a cycle. AL 4 settles at four words in six cycles.
  localparam int QUEUE_DEPTH = 4;

  logic bank_q;

  always_ff @(posedge clk) begin
    if (start) begin
      bank_q <= bank;
    end
  end

  // CANDIDATE RESOURCE BLOCKS
  logic       list_ready;
  logic [4:0] position;
  logic [4:0] rb;

  rate_rb_list u_rb_list (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg       (cfg),
    .start     (start),
    .al        (al),
    .start_cce (start_cce),
    .ready     (list_ready),
    .position  (position),
    .rb        (rb)
  );

  // SCRAMBLING SEQUENCES
  // One generator a repetition, started 512 bits apart. They are loaded again whenever the unit is idle
  // with a used state or a new c_init, so that the fast-forward is off the path of the next candidate.
  logic [30:0]     c_init;
  logic [30:0]     loaded_c_init;
  logic            used;
  logic            busy;
  logic            load;
  logic [3:0]      gold_ready;
  logic [3:0][7:0] gold_bits;
  logic [3:0]      gold_advance;

  assign c_init = {cfg.scrambling_rnti[14:0], cfg.scrambling_id};
  assign load = (start || !busy) && (used || c_init != loaded_c_init);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 1'b1;
    end else begin
      if (load) begin
        used <= 1'b0;
      end else if (gold_advance != '0) begin
        used <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      loaded_c_init <= c_init;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_scrambling
    gold_sequence #(
      .BITS (8)
    ) u_gold (
      .clk     (clk),
      .rst_n   (rst_n),
      .load    (load),
      .c_init  (c_init),
      .skip    (12'(512 * k)),
      .advance (gold_advance[k]),
      .ready   (gold_ready[k]),
      .bits    (gold_bits[k])
    );
  end

  // SLOTS
  logic       word_written;
  logic       slot_valid;
  logic       slot_prime;
  logic       slot_zero;
  logic [1:0] slot_stream;
  logic [3:0] slot_start;
  logic       slot_first;
  logic       slot_last;
  logic [5:0] slot_word;
  logic [7:0] slot_scramble;

  rate_scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .al            (al),
    .list_ready    (list_ready),
    .position      (position),
    .rb            (rb),
    .gold_ready    (gold_ready),
    .gold_bits     (gold_bits),
    .gold_advance  (gold_advance),
    .word_written  (word_written),
    .read_enable   (cce_rd_en),
    .read_address  (cce_rd_addr),
    .slot_valid    (slot_valid),
    .slot_prime    (slot_prime),
    .slot_zero     (slot_zero),
    .slot_stream   (slot_stream),
    .slot_start    (slot_start),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_word     (slot_word),
    .slot_scramble (slot_scramble),
    .busy          (busy),
    .finished      (done)
  );

  // GATHER AND DESCRAMBLE
  logic            value_valid;
  logic            value_first;
  logic            value_last;
  logic [5:0]      value_word;
  logic [7:0][7:0] values;

  rate_combine u_combine (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_valid    (slot_valid),
    .slot_read     (cce_rd_en),
    .slot_prime    (slot_prime),
    .slot_zero     (slot_zero),
    .slot_stream   (slot_stream),
    .slot_start    (slot_start),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_word     (slot_word),
    .slot_scramble (slot_scramble),
    .cce_rd_data   (cce_rd_data),
    .value_valid   (value_valid),
    .value_first   (value_first),
    .value_last    (value_last),
    .value_word    (value_word),
    .values        (values)
  );

  // CHANNEL LLRS
  rate_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_channel (
    .clk          (clk),
    .rst_n        (rst_n),
    .bank         (bank_q),
    .value_valid  (value_valid),
    .value_first  (value_first),
    .value_last   (value_last),
    .value_word   (value_word),
    .values       (values),
    .word_written (word_written),
    .ch_rd_en     (ch_rd_en),
    .ch_rd_addr   (ch_rd_addr),
    .ch_rd_data   (ch_rd_data)
  );

endmodule
