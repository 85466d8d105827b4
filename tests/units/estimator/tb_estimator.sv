// Unit testbench of the pilot estimator and the demodulator against precomputed values.
module tb_estimator;

  localparam int MAX_RES = 3 * 12 * 32;
  localparam int MAX_BEATS = 3 * 9 * 32;
  localparam int MAX_WORDS = 6 * 32;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CASE FILES
  string       folder;
  logic [31:0] config_words [21];
  logic [47:0] res [MAX_RES];
  logic [111:0] beats [MAX_BEATS];
  logic [63:0] words [MAX_WORDS];
  logic [15:0] frequency_expected [1];

  wus_pkg::config_t cfg;
  int n_rb;
  int back_to_back;
  int stall_permille;
  int stall_burst;
  int restart;

  // DEVICES
  logic        occasion_start = 1'b0;
  logic        symbol_ready = 1'b0;
  logic [1:0]  symbol_index = '0;
  logic        symbol_half = 1'b0;
  logic        half_release;
  logic        half_release_index;
  logic        est_req;
  logic        est_we;
  logic [9:0]  est_addr;
  logic [63:0] est_wdata;
  logic        est_ready;
  logic        est_rvalid;
  logic [63:0] est_rdata;
  logic        re_valid;
  logic [1:0]  re_symbol;
  logic [4:0]  re_rb;
  logic [3:0]  re_index;
  logic [23:0] re_y0;
  logic [23:0] re_y1;
  logic [25:0] re_h0;
  logic [25:0] re_h1;
  logic        re_last;
  logic [15:0] frequency_out;
  logic        frequency_idle;
  logic        idle_seen = 1'b0;
  logic        occasion_start_seen = 1'b0;
  logic        demod_done;
  logic [1:0]  demod_done_symbol;
  logic        cce_rd_en = 1'b0;
  logic [7:0]  cce_rd_addr = '0;
  logic [63:0] cce_rd_data;

  pilot_estimator u_estimator (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg                (cfg),
    .occasion_start     (occasion_start),
    .symbol_ready       (symbol_ready),
    .symbol_index       (symbol_index),
    .symbol_half        (symbol_half),
    .half_release       (half_release),
    .half_release_index (half_release_index),
    .est_req            (est_req),
    .est_we             (est_we),
    .est_addr           (est_addr),
    .est_wdata          (est_wdata),
    .est_ready          (est_ready),
    .est_rvalid         (est_rvalid),
    .est_rdata          (est_rdata),
    .re_valid           (re_valid),
    .re_symbol          (re_symbol),
    .re_rb              (re_rb),
    .re_index           (re_index),
    .re_y0              (re_y0),
    .re_y1              (re_y1),
    .re_h0              (re_h0),
    .re_h1              (re_h1),
    .re_last            (re_last),
    .frequency_out      (frequency_out),
    .frequency_idle     (frequency_idle)
  );

  demodulator u_demodulator (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg               (cfg),
    .re_valid          (re_valid),
    .re_symbol         (re_symbol),
    .re_rb             (re_rb),
    .re_index          (re_index),
    .re_y0             (re_y0),
    .re_y1             (re_y1),
    .re_h0             (re_h0),
    .re_h1             (re_h1),
    .re_last           (re_last),
    .demod_done        (demod_done),
    .demod_done_symbol (demod_done_symbol),
    .cce_rd_en         (cce_rd_en),
    .cce_rd_addr       (cce_rd_addr),
    .cce_rd_data       (cce_rd_data)
  );

  // RE BUFFER MODEL
  // Lane writes take the port at random, in bursts of up to stall_burst cycles; read data
  // returns two cycles after acceptance.
  logic [63:0] buffer [768];
  logic        read1_valid = 1'b0;
  logic [9:0]  read1_address;
  logic        read2_valid = 1'b0;
  logic [63:0] read2_data;
  logic        half_busy [2];
  int          errors = 0;
  int          stall_left = 0;

  always_ff @(posedge clk) begin
    if (stall_left > 0) begin
      est_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if ($urandom_range(999) < stall_permille) begin
      est_ready <= 1'b0;
      stall_left <= $urandom_range(stall_burst - 1);
    end else begin
      est_ready <= 1'b1;
    end
    read1_valid <= est_req && est_ready;
    read1_address <= est_addr;
    read2_valid <= read1_valid;
    read2_data <= buffer[read1_address];
  end

  assign est_rvalid = read2_valid;
  assign est_rdata = read2_data;

  always @(posedge clk) begin
    if (rst_n && est_req && est_ready) begin
      if (est_we && errors < 10) begin
        $display("ERROR: estimator wrote the RE buffer at %0d", est_addr);
        errors++;
      end
      if (est_addr >= 10'd768 || !half_busy[est_addr >= 10'd384]) begin
        if (errors < 10) begin
          $display("ERROR: read of word %0d outside a symbol held for the estimator", est_addr);
        end
        errors++;
      end
    end
  end

  // STREAM CHECK
  int beat_count = 0;
  int frequency_time = 0;
  int done_time = 0;
  logic [15:0] frequency_seen = '0;
  int release_count = 0;
  int done_count = 0;
  int last_time [3];

  always @(posedge clk) begin
    if (re_valid) begin
      if (beat_count >= 27 * n_rb) begin
        $display("ERROR: extra beat %0d", beat_count);
        errors++;
      end else if ({re_symbol, re_rb, re_index, re_last, re_y0, re_y1, re_h0, re_h1} !== beats[beat_count]) begin
        if (errors < 10) begin
          $display("ERROR: beat %0d got s%0d rb%0d d%0d last%0d y0 %h y1 %h h0 %h h1 %h", beat_count,
                   re_symbol, re_rb, re_index, re_last, re_y0, re_y1, re_h0, re_h1);
          $display("       expected %h", beats[beat_count]);
        end
        errors++;
      end
      beat_count++;
    end
    if (re_valid && re_last) begin
      last_time[re_symbol] = cycle;
    end
    if (half_release) begin
      if (half_release_index !== 1'(release_count % 2)) begin
        $display("ERROR: release %0d of half %0d", release_count, half_release_index);
        errors++;
      end
      half_busy[half_release_index] = 1'b0;
      release_count++;
    end
    if (frequency_out !== frequency_seen) begin
      frequency_seen <= frequency_out;
      frequency_time <= cycle;
      if (idle_seen && !occasion_start_seen) begin
        $display("ERROR: frequency_out moved while frequency_idle was high");
        errors++;
      end
    end
    idle_seen <= frequency_idle;
    occasion_start_seen <= occasion_start;
    if (demod_done) begin
      done_time <= cycle;
      if (demod_done_symbol !== 2'(done_count)) begin
        $display("ERROR: demod_done for symbol %0d, expected %0d", demod_done_symbol, done_count);
        errors++;
      end
      done_count++;
    end
  end

  // SEQUENCE
  task automatic load_symbol(input int s);
    for (int k = 0; k < 12 * n_rb; k++) begin
      buffer[384 * (s % 2) + k] = {16'b0, res[12 * n_rb * s + k]};
    end
    half_busy[s % 2] = 1'b1;
  endtask

  int ready_time [3];

  task automatic announce(input int s);
    @(posedge clk);
    ready_time[s] = cycle;
    symbol_ready <= 1'b1;
    symbol_index <= 2'(s);
    symbol_half <= 1'(s % 2);
    @(posedge clk);
    symbol_ready <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/re.hex"}, res);
    $readmemh({folder, "/stream.hex"}, beats);
    $readmemh({folder, "/cce.hex"}, words);
    $readmemh({folder, "/frequency.hex"}, frequency_expected);

    cfg = '0;
    cfg.n_rb = 6'(config_words[0]);
    cfg.interleaved = config_words[1][0];
    cfg.bundle6 = config_words[2][0];
    cfg.per_bundle = config_words[3][0];
    cfg.crb_start = 9'(config_words[4]);
    cfg.slot = 8'(config_words[5]);
    cfg.first_symbol = 4'(config_words[6]);
    cfg.dmrs_id = 16'(config_words[7]);
    cfg.timing_ramp = 16'(config_words[8]);
    cfg.frequency = 16'(config_words[9]);
    cfg.loop_shift = 3'(config_words[10]);
    cfg.llr_shift = 5'(config_words[11]);
    back_to_back = config_words[12];
    stall_permille = config_words[13];
    stall_burst = config_words[14];
    restart = config_words[15];
    for (int t = 0; t < 5; t++) begin
      cfg.fir_coef[t] = 12'(config_words[16 + t]);
    end
    n_rb = int'(cfg.n_rb);
    half_busy[0] = 1'b0;
    half_busy[1] = 1'b0;

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if ($isunknown({est_req, est_addr, re_valid, re_last, half_release, half_release_index, demod_done, frequency_out})) begin
      $display("ERROR: control output unknown after reset");
      errors++;
    end
    occasion_start <= 1'b1;
    @(posedge clk);
    occasion_start <= 1'b0;

    // An occasion abandoned part-way through symbol 0, then a new one from the start
    if (restart != 0) begin
      load_symbol(0);
      repeat (200) @(posedge clk);
      announce(0);
      repeat (restart) @(posedge clk);
      occasion_start <= 1'b1;
      @(posedge clk);
      occasion_start <= 1'b0;
      @(posedge clk);
      beat_count = 0;
      half_busy[0] = 1'b0;
    end

    // Symbol 0 and 1 are held in both halves; symbol 2 waits for half 0.
    load_symbol(0);
    load_symbol(1);
    repeat (200) @(posedge clk);
    announce(0);
    if (back_to_back != 0) begin
      repeat (3) @(posedge clk);
    end else begin
      wait (release_count == 1);
      repeat (100) @(posedge clk);
    end
    announce(1);
    wait (release_count >= 1);
    load_symbol(2);
    if (back_to_back != 0) begin
      wait (beat_count > 9 * n_rb);
    end else begin
      wait (release_count == 2);
      repeat (100) @(posedge clk);
    end
    announce(2);
    wait (done_count == 3);

    // Frequency and CCE buffer after the last symbol
    repeat (300) @(posedge clk);
    if (frequency_idle !== 1'b1) begin
      $display("ERROR: frequency_idle low after the last symbol");
      errors++;
    end
    if (frequency_out !== frequency_expected[0]) begin
      $display("ERROR: frequency_out %h, expected %h", frequency_out, frequency_expected[0]);
      errors++;
    end
    // Reads are driven on the falling edge. The simulator raises the SRAM's gated clock only after the
    // bench's own assignments at the rising edge, so a read driven there is never sampled.
    for (int w = 0; w < 6 * n_rb; w++) begin
      @(negedge clk);
      cce_rd_en <= 1'b1;
      cce_rd_addr <= 8'(w);
      @(negedge clk);
      cce_rd_en <= 1'b0;
      if (cce_rd_data !== words[w]) begin
        if (errors < 20) begin
          $display("ERROR: CCE word %0d got %h expected %h", w, cce_rd_data, words[w]);
        end
        errors++;
      end
    end
    if (beat_count != 27 * n_rb) begin
      $display("ERROR: %0d beats, expected %0d", beat_count, 27 * n_rb);
      errors++;
    end
    for (int s = 0; s < 3; s++) begin
      $display("symbol %0d: %0d cycles from symbol_ready to the last RE", s, last_time[s] - ready_time[s]);
    end
    $display("frequency_out settles %0d cycles after the last demod_done", frequency_time - done_time);
    if (errors == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s: %0d errors", folder, errors);
    end
    $finish;
  end

  initial begin
    #(2 * TIMEOUT * 10);
    $display("FAIL %s: time-out", folder);
    $finish;
  end

endmodule
