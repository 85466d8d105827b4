// Unit testbench of rate recovery against the reference words.
module rate_recovery_tb;

  localparam int MAX_CASES = 128;
  localparam int TIMEOUT = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DUT
  wus_pkg::config_t cfg;
  logic        start = 1'b0;
  logic [1:0]  al = '0;
  logic [3:0]  start_cce = '0;
  logic        bank = 1'b0;
  logic        done;
  logic        cce_rd_en;
  logic [7:0]  cce_rd_addr;
  logic [63:0] cce_rd_data;
  logic        ch_rd_en;
  logic [6:0]  ch_rd_addr;
  logic [63:0] ch_rd_data;

  rate_recovery dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg         (cfg),
    .start       (start),
    .al          (al),
    .start_cce   (start_cce),
    .bank        (bank),
    .done        (done),
    .cce_rd_en   (cce_rd_en),
    .cce_rd_addr (cce_rd_addr),
    .cce_rd_data (cce_rd_data),
    .ch_rd_en    (ch_rd_en),
    .ch_rd_addr  (ch_rd_addr),
    .ch_rd_data  (ch_rd_data)
  );

  // Pattern table against the model's
  logic [4:0] pattern_index;
  logic [4:0] pattern_value;

  rate_pattern u_pattern (
    .index (pattern_index),
    .value (pattern_value)
  );

  // VECTORS
  logic [63:0] cases [MAX_CASES];
  logic [63:0] cce_words [MAX_CASES * 256];
  logic [63:0] expect_words [MAX_CASES * 64];
  logic [7:0]  pattern [32];
  int          case_count;

  // CCE BUFFER MODEL
  // Data is garbage in every cycle that does not follow a read, so that no hold of the read data is assumed.
  logic [63:0] cce_memory [256];
  int          cce_reads;

  always @(posedge clk) begin
    if (cce_rd_en) begin
      cce_rd_data <= cce_memory[cce_rd_addr];
      cce_reads <= cce_reads + 1;
    end else begin
      cce_rd_data <= {$urandom, $urandom};
    end
  end

  // DECODER MODEL AND WRITE MONITOR
  // The decoder reads the other bank while a candidate runs, in every cycle of a burst and at random between
  // bursts. The bench reads the bank back after done.
  logic [63:0] shadow [128];
  logic        shadow_valid [128];
  logic        contention = 1'b0;
  logic        case_bank = 1'b0;
  logic        running = 1'b0;
  logic        decoder_en = 1'b0;
  logic [6:0]  decoder_addr = '0;
  logic        readback_en = 1'b0;
  logic [6:0]  readback_addr = '0;
  logic        check_read = 1'b0;
  logic [6:0]  check_address = '0;
  int          writes [128];
  int          errors = 0;
  int          decoder_reads = 0;
  int          blocked_writes = 0;
  int          cycle = 0;

  assign ch_rd_en = decoder_en || readback_en;
  assign ch_rd_addr = readback_en ? readback_addr : decoder_addr;

  always @(posedge clk) begin
    if (dut.u_channel.write) begin
      writes[dut.u_channel.macro_address] <= writes[dut.u_channel.macro_address] + 1;
      if (ch_rd_en) begin
        $display("ERROR: write while the decoder reads");
        errors <= errors + 1;
      end
    end
    if (decoder_en && dut.u_channel.head != dut.u_channel.tail) begin
      blocked_writes <= blocked_writes + 1;
    end
    check_read <= decoder_en;
    check_address <= decoder_addr;
    if (check_read && shadow_valid[check_address] && ch_rd_data !== shadow[check_address]) begin
      $display("ERROR: decoder read of word %0d gave %016x, expected %016x", check_address, ch_rd_data,
               shadow[check_address]);
      errors <= errors + 1;
    end
    cycle <= cycle + 1;
    decoder_en <= running && contention && (cycle % 128 < 24 || $urandom % 3 == 0);
    decoder_addr <= {!case_bank, 6'($urandom % 64)};
    if (decoder_en) begin
      decoder_reads <= decoder_reads + 1;
    end
  end

  // SEQUENCE
  int cold_cycles [4];
  int warm_cycles [4];
  int case_reads [4];
  int reads_at_done = -1;

  task automatic apply_config(input int n);
    logic [63:0] c;
    c = cases[n];
    for (int a = 0; a < 256; a++) begin
      cce_memory[a] = cce_words[n * 256 + a];
    end
    for (int a = 0; a < 128; a++) begin
      writes[a] = 0;
    end
    cfg = '0;
    cfg.n_rb = c[5:0];
    cfg.interleaved = c[6];
    cfg.bundle6 = c[7];
    cfg.interleaver_r = c[9:8];
    cfg.shift_index = c[18:10];
    cfg.scrambling_rnti = c[34:19];
    cfg.scrambling_id = c[50:35];
  endtask

  // Starts case n after an idle gap, and with abort_after > 0 resets the unit that many cycles after the start.
  task automatic run_case(input int n, input int gap, input int abort_after, input bit force_contention);
    logic [63:0] c;
    int elapsed;
    int reads_at_start;
    int level;
    bit finished;
    c = cases[n];
    apply_config(n);
    contention = c[58] || force_contention;
    case_bank = c[57];
    repeat (gap) @(negedge clk);
    if (reads_at_done >= 0 && cce_reads != reads_at_done) begin
      $display("ERROR: %0d CCE reads while idle before case %0d", cce_reads - reads_at_done, n);
      errors++;
    end
    reads_at_done = -1;
    start = 1'b1;
    al = c[52:51];
    start_cce = c[56:53];
    bank = c[57];
    running = 1'b1;
    reads_at_start = cce_reads;
    @(negedge clk);
    start = 1'b0;
    al = 2'($urandom);
    start_cce = 4'($urandom);
    bank = 1'($urandom);
    elapsed = 1;
    while (!done && elapsed < TIMEOUT && (abort_after == 0 || elapsed < abort_after)) begin
      @(negedge clk);
      elapsed++;
    end
    running = 1'b0;
    finished = done;
    @(negedge clk);
    if (done) begin
      $display("ERROR: case %0d: done longer than one cycle", n);
      errors++;
    end
    if (abort_after != 0) begin
      rst_n = 1'b0;
      repeat (16) @(negedge clk);
      rst_n = 1'b1;
      return;
    end
    reads_at_done = cce_reads;
    if (!finished) begin
      $display("ERROR: case %0d timed out", n);
      errors++;
    end
    level = 4 << (c[52:51] - 1);
    $display("case %0d: AL %0d, n_rb %0d, interleaved %0d, bundle6 %0d, R code %0d, shift %0d, CCE %0d, bank %0d, contention %0d, gap %0d: %0d cycles, %0d CCE reads",
             n, level, c[5:0], c[6], c[7], c[9:8], c[18:10], c[56:53], c[57], contention, gap, elapsed,
             cce_reads - reads_at_start);
    if (!contention && !c[59]) begin
      if (gap > 150 && elapsed > warm_cycles[c[52:51]]) begin
        warm_cycles[c[52:51]] = elapsed;
      end
      if (gap <= 1 && elapsed > cold_cycles[c[52:51]]) begin
        cold_cycles[c[52:51]] = elapsed;
      end
      case_reads[c[52:51]] = cce_reads - reads_at_start;
    end
    @(negedge clk);

    // each word of the bank written once, no other word
    for (int a = 0; a < 128; a++) begin
      if (writes[a] != ((a / 64 == int'(c[57])) ? 1 : 0)) begin
        $display("ERROR: case %0d: word %0d written %0d times", n, a, writes[a]);
        errors++;
      end
    end

    // read the bank back
    for (int w = 0; w < 64; w++) begin
      readback_en = 1'b1;
      readback_addr = {c[57], 6'(w)};
      @(negedge clk);
      readback_en = 1'b0;
      if (!c[59] && ch_rd_data !== expect_words[n * 64 + w]) begin
        $display("ERROR: case %0d: word %0d is %016x, expected %016x", n, w, ch_rd_data, expect_words[n * 64 + w]);
        errors++;
      end
      shadow[{c[57], 6'(w)}] = ch_rd_data;
      shadow_valid[{c[57], 6'(w)}] = !c[59];
    end
  endtask

  initial begin
    int file;
    int abort_case;

    cfg = '0;
    file = $fopen("case_count.txt", "r");
    if (file == 0) begin
      $fatal(1, "case_count.txt missing");
    end
    if ($fscanf(file, "%d", case_count) != 1 || case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "bad case count");
    end
    $fclose(file);
    $readmemh("cases.hex", cases, 0, case_count - 1);
    $readmemh("cce.hex", cce_words, 0, case_count * 256 - 1);
    $readmemh("expect.hex", expect_words, 0, case_count * 64 - 1);
    $readmemh("pattern.hex", pattern);
    for (int a = 0; a < 128; a++) begin
      shadow_valid[a] = 1'b0;
    end
    cce_reads = 0;

    // pattern table
    for (int i = 0; i < 32; i++) begin
      pattern_index = 5'(i);
      #1;
      if ({3'b0, pattern_value} !== pattern[i]) begin
        $display("ERROR: sub-block pattern P(%0d) = %0d, model gives %0d", i, pattern_value, pattern[i]);
        errors++;
      end
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // cold starts (new scrambling identity at the start) on even cases, warm starts on odd ones
    for (int n = 0; n < case_count; n++) begin
      run_case(n, (n % 2 == 0) ? 1 : 200, 0, 1'b0);
    end

    // reset in mid-candidate, then the same candidate in the first cycle after the reset and after a gap
    abort_case = case_count - 5;
    for (int a = 0; a < 64; a++) begin
      shadow_valid[{cases[abort_case][57], 6'(a)}] = 1'b0;
    end
    run_case(abort_case, 1, 150, 1'b1);
    run_case(abort_case, 0, 0, 1'b1);
    run_case(abort_case, 200, 250, 1'b1);
    run_case(abort_case, 200, 0, 1'b1);

    $display("cycles start to done without decoder reads, scrambling generators loaded at the start: AL 4 %0d, AL 8 %0d, AL 16 %0d",
             cold_cycles[1], cold_cycles[2], cold_cycles[3]);
    $display("cycles start to done without decoder reads, scrambling generators ready: AL 4 %0d, AL 8 %0d, AL 16 %0d",
             warm_cycles[1], warm_cycles[2], warm_cycles[3]);
    $display("CCE reads a candidate: AL 4 %0d, AL 8 %0d, AL 16 %0d", case_reads[1], case_reads[2], case_reads[3]);
    $display("decoder reads %0d, write cycles blocked %0d", decoder_reads, blocked_writes);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors in %0d cases", errors, case_count);
    end
    $display("PASS: %0d cases", case_count);
    $finish;
  end

endmodule
