// Testbench of the polar list decoder against vectors from the decoder's Python model.
module tb_polar_decoder #(
  parameter int DECODER_PES = 4
);

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  wus_pkg::config_t cfg;
  logic             start = 1'b0;
  logic             bank = 1'b0;
  logic [1:0]       al = 2'd1;
  logic             ch_rd_en;
  logic [6:0]       ch_rd_addr;
  logic [63:0]      ch_rd_data;
  logic             done;
  logic             pass;
  logic [5:0]       field;
  logic [15:0]      cycles;

  polar_decoder #(
    .DECODER_PES (DECODER_PES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg        (cfg),
    .start      (start),
    .bank       (bank),
    .al         (al),
    .ch_rd_en   (ch_rd_en),
    .ch_rd_addr (ch_rd_addr),
    .ch_rd_data (ch_rd_data),
    .done       (done),
    .pass       (pass),
    .field      (field),
    .cycles     (cycles)
  );

  always #5 clk = ~clk;

  // CHANNEL MACRO OF RATE RECOVERY
  logic [63:0] channel [128];

  always_ff @(posedge clk) begin
    if (ch_rd_en) begin
      ch_rd_data <= channel[ch_rd_addr];
    end
  end

  // LEAF LLRS AND METRICS AGAINST THE MODEL
  logic [23:0] leaf_trace [164 * 8];
  int          leaf_count = 0;
  int          leaf_failures = 0;

  always @(posedge clk) begin
    if (start) begin
      leaf_count = 0;
    end else if (rst_n && dut.u_selector.metric_enable) begin
      if ($test$plusargs("trace")) begin
        $write("leaf %0d at %0d:", leaf_count, dut.position);
        for (int p = 0; p < int'(dut.live); p++) begin
          $write(" %0d/%0d", $signed(dut.leaf_alpha[p]), dut.metric[p]);
        end
        $write("\n");
      end
      for (int p = 0; p < int'(dut.live); p++) begin
        if (leaf_count >= 164 || {dut.leaf_alpha[p], dut.metric[p]} !== leaf_trace[8 * leaf_count + p]) begin
          if (leaf_failures < 5) begin
            $display("FAIL leaf %0d path %0d: LLR %0d metric %0d, model %0d %0d", leaf_count, p,
                     $signed(dut.leaf_alpha[p]), dut.metric[p], $signed(leaf_trace[8 * leaf_count + p][23:16]),
                     leaf_trace[8 * leaf_count + p][15:0]);
          end
          leaf_failures++;
        end
      end
      leaf_count++;
    end
  end

  // SYNDROME COLUMN READY AT EVERY PRUNE
  int queue_failures = 0;

  always @(posedge clk) begin
    if (rst_n && dut.crc_pop && dut.u_crc_feed.fill == 4'd0) begin
      $display("FAIL: no CRC column at leaf %0d", leaf_count);
      queue_failures++;
    end
  end

  // CYCLES FROM THE START EDGE TO THE EDGE AFTER WHICH DONE IS SEEN
  int cycle_number = 0;
  int start_cycle = 0;

  always @(posedge clk) begin
    cycle_number <= cycle_number + 1;
    if (start) begin
      start_cycle <= cycle_number;
    end
  end

  // CASES
  logic [7:0] vector [8 + 512 + 4];
  string      case_file;
  int         failures = 0;
  int         measured;
  int         expected;
  int         timeout;
  int         file;

  initial begin
    cfg = '0;
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case given");
    end
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_file);
    end
    $fclose(file);
    file = $fopen({case_file.substr(0, case_file.len() - 5), ".leaves.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "no leaf trace for %s", case_file);
    end
    $fclose(file);
    for (int i = 0; i < $size(vector); i++) begin
      vector[i] = 8'h00;
    end
    $readmemh(case_file, vector);
    $readmemh({case_file.substr(0, case_file.len() - 5), ".leaves.hex"}, leaf_trace);
    if (vector[0] < 8'd36 || vector[0] > 8'd164 || {vector[520], vector[521]} == 16'd0 || {vector[522], vector[523]} == 16'd0) begin
      $fatal(1, "case file %s is malformed or short", case_file);
    end
    // stimulus changes on falling edges, so every simulator samples it alike
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // run twice, from each channel bank
    for (int run = 0; run < 2; run++) begin
      for (int w = 0; w < 128; w++) begin
        channel[w] = {$urandom, $urandom};
      end
      for (int w = 0; w < 64; w++) begin
        for (int j = 0; j < 8; j++) begin
          channel[64 * run + w][8 * j +: 8] = vector[8 + 8 * w + j];
        end
      end
      cfg.payload_size = vector[0] - 8'd24;
      cfg.ps_rnti = {vector[2], vector[3]};
      cfg.ue_position = vector[4];
      cfg.dormancy_width = vector[5][2:0];
      cfg.default_wake = 1'b1;
      al = (vector[1] == 8'h04) ? 2'd1 : (vector[1] == 8'h08 ? 2'd2 : 2'd3);
      expected = (DECODER_PES == 4) ? {vector[520], vector[521]} : {vector[522], vector[523]};
      bank = run[0];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      // the second run starts again part-way, and only the new start counts
      if (run == 1) begin
        repeat (937) @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end
      timeout = 0;
      while (!done && timeout < 10000) begin
        @(negedge clk);
        timeout++;
      end
      measured = cycle_number - start_cycle;
      if (!done) begin
        $display("FAIL %s: no done", case_file);
        failures++;
      end else begin
        if (pass !== vector[6][0] || field !== vector[7][5:0]) begin
          $display("FAIL %s: pass %0d field %02x, model pass %0d field %02x", case_file, pass, field, vector[6][0], vector[7]);
          failures++;
        end
        if (cycles != 16'(measured)) begin
          $display("FAIL %s: cycles output %0d, counted %0d", case_file, cycles, measured);
          failures++;
        end
        if (leaf_count != {24'd0, vector[0]}) begin
          $display("FAIL %s: %0d information leaves, K %0d", case_file, leaf_count, vector[0]);
          failures++;
        end
        if (cycles != 16'(expected)) begin
          $display("FAIL %s: %0d cycles, schedule model %0d", case_file, cycles, expected);
          failures++;
        end
      end
      @(negedge clk);
    end
    $display("%s: pass %0d field %02x, %0d cycles", case_file, pass, field, cycles);
    failures += leaf_failures + queue_failures;
    if (failures != 0) begin
      $fatal(1, "%0d failures", failures);
    end
    $finish;
  end

endmodule
