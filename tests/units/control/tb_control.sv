// Unit testbench for the APB registers, occasion control and field extraction.
`timescale 1ps / 1ps

module tb_control;
  import wus_pkg::*;

  // CLOCKS
  logic core_clk;
  logic apb_clk;
  bit   core_clock_on;
  bit   apb_clock_on;
  int   core_phase;
  int   apb_phase;

  initial begin
    core_clk = 1'b0;
    apb_clk = 1'b0;
    core_clock_on = 1'b1;
    apb_clock_on = 1'b1;
    core_phase = 1 + int'($urandom_range(1100));
    apb_phase = 1 + int'($urandom_range(4990));
  end

  initial begin
    #(core_phase);
    forever begin
      if (core_clock_on) begin
        core_clk = 1'b1;
      end
      #556;
      core_clk = 1'b0;
      #555;
    end
  end

  initial begin
    #(apb_phase);
    forever begin
      if (apb_clock_on) begin
        apb_clk = 1'b1;
      end
      #2500;
      apb_clk = 1'b0;
      #2500;
    end
  end

  // RESETS
  logic core_rst_raw;
  logic apb_rst_raw;
  logic core_rst_n;
  logic apb_rst_n;

  wus_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  wus_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_raw),
    .scan_mode (1'b0),
    .rst_n     (apb_rst_n)
  );

  // DEVICES UNDER TEST
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  config_t     apb_config;
  config_t     cfg;
  logic        arm_req;
`ifdef ARM_ACK_PORT
  logic        arm_ack;                  // release 2.1 only
`endif
  logic        occasion_running;
  logic        result_req;
  logic        result_ack;
  result_t     result;
  logic        apb_clear_req;
  logic        apb_clear_ack;
  logic        core_clear_req;
  logic        core_clear_ack;
  logic        result_taken;

  logic        lane_flush;
  logic        lane0_flushing;
  logic        lane1_flushing;
  logic [1:0]  lane_overflow;
  logic [1:0]  lane_frame_error;
  logic        receive_start;
  logic        abort_pulse;
  logic        lanes_out_of_step;
  logic        short_symbol;
  logic        overrun;
  logic        occasion_start;
  logic [15:0] frequency_out;
  logic        frequency_idle;
  logic        demod_done;
  logic [1:0]  demod_done_symbol;
  logic        rate_start;
  logic [1:0]  rate_al;
  logic [3:0]  rate_start_cce;
  logic        rate_bank;
  logic        rate_done;
  logic        decoder_start;
  logic        decoder_bank;
  logic [1:0]  decoder_al;
  logic        decoder_done;
  logic        decoder_pass;
  logic [5:0]  decoder_field;
  logic [15:0] decoder_cycles;
  logic        result_load;
  logic        result_pass;
  logic [5:0]  result_field;
  logic        result_error;
  logic        l1_valid;
  logic        l1_ready;
  logic        l1_detected;
  logic        l1_wake;
  logic [4:0]  l1_dormancy;
  logic        l1_error;

  apb_regs u_apb (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (psel),
    .apb_penable      (penable),
    .apb_pwrite       (pwrite),
    .apb_paddr        (paddr),
    .apb_pwdata       (pwdata),
    .apb_prdata       (prdata),
    .apb_pready       (pready),
    .apb_pslverr      (pslverr),
    .apb_config       (apb_config),
    .arm_req          (arm_req),
`ifdef ARM_ACK_PORT
    .arm_ack          (arm_ack),
`endif
    .occasion_running (occasion_running),
    .result_req       (result_req),
    .result           (result),
    .result_ack       (result_ack),
    .apb_clear_req    (apb_clear_req),
    .apb_clear_ack    (apb_clear_ack),
    .core_clear_req   (core_clear_req),
`ifdef RESULT_TAKEN_PORT
    .result_taken     (result_taken),
`endif
    .core_clear_ack   (core_clear_ack)
  );

  occasion_control u_occ (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .apb_config        (apb_config),
    .arm_req           (arm_req),
`ifdef ARM_ACK_PORT
    .arm_ack           (arm_ack),
`endif
    .occasion_running  (occasion_running),
    .result_req        (result_req),
    .result_ack        (result_ack),
    .result            (result),
    .apb_clear_req     (apb_clear_req),
    .apb_clear_ack     (apb_clear_ack),
    .core_clear_req    (core_clear_req),
    .core_clear_ack    (core_clear_ack),
`ifdef RESULT_TAKEN_PORT
    .result_taken      (result_taken),
`endif
    .cfg               (cfg),
    .lane_flush        (lane_flush),
    .lane0_flushing    (lane0_flushing),
    .lane1_flushing    (lane1_flushing),
    .lane0_overflow    (lane_overflow[0]),
    .lane1_overflow    (lane_overflow[1]),
    .lane0_frame_error (lane_frame_error[0]),
    .lane1_frame_error (lane_frame_error[1]),
    .receive_start     (receive_start),
    .abort             (abort_pulse),
    .lanes_out_of_step (lanes_out_of_step),
    .short_symbol      (short_symbol),
    .overrun           (overrun),
    .occasion_start    (occasion_start),
    .frequency_out     (frequency_out),
    .frequency_idle    (frequency_idle),
    .demod_done        (demod_done),
    .demod_done_symbol (demod_done_symbol),
    .rate_start        (rate_start),
    .rate_al           (rate_al),
    .rate_start_cce    (rate_start_cce),
    .rate_bank         (rate_bank),
    .rate_done         (rate_done),
    .decoder_start     (decoder_start),
    .decoder_bank      (decoder_bank),
    .decoder_al        (decoder_al),
    .decoder_done      (decoder_done),
    .decoder_pass      (decoder_pass),
    .decoder_field     (decoder_field),
    .decoder_cycles    (decoder_cycles),
    .result_load       (result_load),
    .result_pass       (result_pass),
    .result_field      (result_field),
    .result_error      (result_error),
    .l1_valid          (l1_valid),
`ifdef RESULT_TAKEN_PORT
    .l1_ready          (l1_ready),
`endif
    .l1_detected       (l1_detected),
    .l1_wake           (l1_wake),
    .l1_dormancy       (l1_dormancy),
    .l1_error          (l1_error)
  );

  field_extract u_field (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cfg          (cfg),
    .result_load  (result_load),
    .result_pass  (result_pass),
    .result_field (result_field),
    .result_error (result_error),
    .l1_valid     (l1_valid),
    .l1_ready     (l1_ready),
    .l1_detected  (l1_detected),
    .l1_wake      (l1_wake),
    .l1_dormancy  (l1_dormancy),
    .l1_error     (l1_error)
  );

  // FAILURE COUNT
  int failures;
  string test_name;
  logic [31:0] id_value = 32'h5755_5331;    // +id=HEX for a release that reads another

  initial begin
    void'($value$plusargs("id=%h", id_value));
  end

  bit checking;

  // Stand-in protocol checks start after the first reset, since the start state is random
  function automatic void check(input string message);
    if (checking) begin
      fail(message);
    end
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("FAIL %s t=%0t: %s", test_name, $time, message);
  endfunction

  // LANE STAND-IN
  // A flush raises flushing after a few cycles for a few more, and clears the sticky flags
  int lane_flush_delay[2];
  int lane_flush_length[2];
  int lane_flush_count[2];
  int flush_pulses;

  initial begin
    lane_flush_delay[0] = 2;
    lane_flush_delay[1] = 3;
    lane_flush_length[0] = 6;
    lane_flush_length[1] = 9;
    lane_flush_count[0] = 0;
    lane_flush_count[1] = 0;
    lane_overflow = '0;
    lane_frame_error = '0;
    flush_pulses = 0;
  end

  always @(posedge core_clk) begin
    if (lane_flush) begin
      flush_pulses <= flush_pulses + 1;
    end
    for (int n = 0; n < 2; n++) begin
      if (!core_rst_n) begin
        lane_flush_count[n] <= 0;
      end else if (lane_flush) begin
        lane_flush_count[n] <= lane_flush_delay[n] + lane_flush_length[n];
      end else if (lane_flush_count[n] > 0) begin
        lane_flush_count[n] <= lane_flush_count[n] - 1;
      end
      if (lane_flush_count[n] == lane_flush_length[n]) begin
        lane_overflow[n] <= 1'b0;
        lane_frame_error[n] <= 1'b0;
      end
    end
  end

  assign lane0_flushing = (lane_flush_count[0] > 0) && (lane_flush_count[0] <= lane_flush_length[0]);
  assign lane1_flushing = (lane_flush_count[1] > 0) && (lane_flush_count[1] <= lane_flush_length[1]);

  // RECEIVE AND DEMODULATION STAND-IN
  int symbol_gap;
  int receive_count;
  int receive_symbol;
  bit receiving;
  int receive_starts;
  int abort_pulses;
  int occasion_starts;

  initial begin
    symbol_gap = 40;
    receiving = 1'b0;
    receive_count = 0;
    receive_symbol = 0;
    receive_starts = 0;
    abort_pulses = 0;
    occasion_starts = 0;
    demod_done = 1'b0;
    demod_done_symbol = '0;
    frequency_out = 16'h1234;
    frequency_idle = 1'b1;
    lanes_out_of_step = 1'b0;
    short_symbol = 1'b0;
    overrun = 1'b0;
  end

  always @(posedge core_clk) begin
    demod_done <= 1'b0;
    if (receive_start) begin
      receive_starts <= receive_starts + 1;
    end
    if (abort_pulse) begin
      abort_pulses <= abort_pulses + 1;
    end
    if (occasion_start) begin
      occasion_starts <= occasion_starts + 1;
    end
    if (!core_rst_n || abort_pulse) begin
      receiving <= 1'b0;
    end else if (receive_start) begin
      receiving <= 1'b1;
      receive_count <= symbol_gap;
      receive_symbol <= 0;
    end else if (receiving) begin
      if (receive_count > 0) begin
        receive_count <= receive_count - 1;
      end else begin
        demod_done <= 1'b1;
        demod_done_symbol <= 2'(receive_symbol);
        receive_symbol <= receive_symbol + 1;
        receive_count <= symbol_gap;
        if (receive_symbol == 2) begin
          receiving <= 1'b0;
        end
      end
    end
  end

  // RATE RECOVERY STAND-IN
  bit         decoder_running;
  logic       decoder_target_bank;
  bit         rate_running;
  int         rate_count;
  logic       rate_target_bank;
  logic [1:0] rate_target_al;
  logic [3:0] rate_target_cce;
  bit         bank_valid[2];
  logic [1:0] bank_al[2];
  logic [3:0] bank_cce[2];
  int         rate_base;
  string      rate_order;

  initial begin
    rate_running = 1'b0;
    rate_count = 0;
    rate_done = 1'b0;
    bank_valid[0] = 1'b0;
    bank_valid[1] = 1'b0;
    rate_base = 30;
    rate_order = "";
  end

  // Bank contents survive a reset on purpose: the channel macro is not cleared either
  always @(posedge core_clk) begin
    rate_done <= 1'b0;
    if (!core_rst_n) begin
      rate_running <= 1'b0;
    end else if (rate_start) begin
      if (rate_running) begin
        check("rate recovery started while busy");
      end
      if (decoder_running && (decoder_target_bank == rate_bank)) begin
        check("rate recovery writes the bank being decoded");
      end
      rate_running <= 1'b1;
      rate_count <= rate_base + 5 * int'(rate_al);
      rate_target_bank <= rate_bank;
      rate_target_al <= rate_al;
      rate_target_cce <= rate_start_cce;
      bank_valid[rate_bank] <= 1'b0;
      rate_order = {rate_order, $sformatf("%0d/%0d@%0d ", rate_al, rate_start_cce, rate_bank)};
    end else if (rate_running) begin
      if (rate_count > 0) begin
        rate_count <= rate_count - 1;
      end else begin
        rate_running <= 1'b0;
        rate_done <= 1'b1;
        bank_valid[rate_target_bank] <= 1'b1;
        bank_al[rate_target_bank] <= rate_target_al;
        bank_cce[rate_target_bank] <= rate_target_cce;
      end
    end
  end

  // DECODER STAND-IN
  // It passes at the candidate whose AL and start CCE match the target, after a length that
  // depends on the candidate
  int          decoder_count;
  int          decoder_base;
  bit          pass_enabled;
  logic [1:0]  pass_al;
  logic [3:0]  pass_cce;
  logic [5:0]  pass_field;
  string       decode_order;
  int          decode_starts;

  initial begin
    decoder_running = 1'b0;
    decoder_count = 0;
    decoder_done = 1'b0;
    decoder_pass = 1'b0;
    decoder_field = '0;
    decoder_cycles = '0;
    decoder_base = 200;
    pass_enabled = 1'b0;
    pass_al = '0;
    pass_cce = '0;
    pass_field = '0;
    decode_order = "";
    decode_starts = 0;
  end

  always @(posedge core_clk) begin
    decoder_done <= 1'b0;
    if (!core_rst_n) begin
      decoder_running <= 1'b0;
    end else if (decoder_start) begin
      if (decoder_running) begin
        check("decoder started while busy");
      end
      if (!bank_valid[decoder_bank] || (bank_al[decoder_bank] != decoder_al)) begin
        check("decoder started on a bank without its candidate");
      end
      if (rate_running && (rate_target_bank == decoder_bank)) begin
        check("decoder started on the bank being written");
      end
      decoder_running <= 1'b1;
      decoder_target_bank <= decoder_bank;
      decoder_count <= decoder_base + 7 * int'(bank_cce[decoder_bank]) + 50 * int'(decoder_al);
      decoder_cycles <= 16'(decoder_base + 7 * int'(bank_cce[decoder_bank]) + 50 * int'(decoder_al) + 1);
      decode_starts <= decode_starts + 1;
      decode_order = {decode_order, $sformatf("%0d/%0d@%0d ", decoder_al, bank_cce[decoder_bank], decoder_bank)};
    end else if (decoder_running) begin
      if (decoder_count > 0) begin
        decoder_count <= decoder_count - 1;
      end else begin
        decoder_running <= 1'b0;
        decoder_done <= 1'b1;
        decoder_pass <= pass_enabled && (bank_al[decoder_target_bank] == pass_al) && (bank_cce[decoder_target_bank] == pass_cce);
        decoder_field <= pass_field;
      end
    end
  end

  // L1 SINK
  int          l1_takes;
  logic        last_detected;
  logic        last_wake;
  logic [4:0]  last_dormancy;
  logic        last_error;
  logic        held_valid;
  logic [7:0]  held_data;

  initial begin
    l1_ready = 1'b1;
    l1_takes = 0;
    held_valid = 1'b0;
    held_data = '0;
  end

  always @(posedge core_clk) begin
    if (l1_valid && l1_ready) begin
      l1_takes <= l1_takes + 1;
      last_detected <= l1_detected;
      last_wake <= l1_wake;
      last_dormancy <= l1_dormancy;
      last_error <= l1_error;
    end
    if (core_rst_n && held_valid && !l1_valid) begin
      check("l1_valid fell before l1_ready");
    end
    if (core_rst_n && held_valid && l1_valid && (held_data != {l1_detected, l1_wake, l1_dormancy, l1_error})) begin
      check("L1 data changed while valid");
    end
    held_valid <= l1_valid && !l1_ready && core_rst_n;
    held_data <= {l1_detected, l1_wake, l1_dormancy, l1_error};
  end

  // APB RESULT LOAD COUNT
  int apb_loads;

  initial begin
    apb_loads = 0;
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n && u_apb.result_load) begin
      apb_loads <= apb_loads + 1;
    end
  end

  // APB MASTER
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00C;
  localparam logic [11:0] CORESET = 12'h010;
  localparam logic [11:0] POSITION = 12'h014;
  localparam logic [11:0] DMRS_ID = 12'h018;
  localparam logic [11:0] SCRAMBLING = 12'h01C;
  localparam logic [11:0] PS_RNTI = 12'h020;
  localparam logic [11:0] DCI = 12'h024;
  localparam logic [11:0] TIMING = 12'h028;
  localparam logic [11:0] FREQUENCY = 12'h02C;
  localparam logic [11:0] FREQUENCY_OUT = 12'h030;
  localparam logic [11:0] DEMOD = 12'h034;
  localparam logic [11:0] FIR_COEF = 12'h038;
  localparam logic [11:0] ARM_REFUSAL = 12'h03C;
  localparam logic [11:0] CAND = 12'h040;
  localparam logic [11:0] RESULT = 12'h060;
  localparam logic [11:0] CANDIDATE_CYCLES = 12'h064;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // The master runs as its own process, so each call site stays small after inlining
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] reply_data;
  logic        reply_error;
  bit          request_check;
  logic [31:0] request_expected;
  logic        request_expect_error;
  event        request_go;
  event        reply_done;

  // Transfers start where the previous one ended (just after an edge), so calls run back to back
  always begin
    int waits;
    @(request_go);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = request_write;
    paddr = request_address;
    pwdata = request_data;
    @(posedge apb_clk);
    #100;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 2000) begin
        fail("APB transfer never completed");
        break;
      end
    end
    reply_data = prdata;
    reply_error = pslverr;
    if (request_check && request_write && (pslverr !== request_expect_error)) begin
      fail($sformatf("write %03h = %08h: pslverr %0b, expected %0b", request_address, request_data, pslverr, request_expect_error));
    end
    if (request_check && !request_write && ((prdata !== request_expected) || (pslverr !== request_expect_error))) begin
      fail($sformatf("read %03h = %08h pslverr %0b, expected %08h pslverr %0b", request_address, prdata, pslverr,
                     request_expected, request_expect_error));
    end
    @(posedge apb_clk);
    #100;
    psel = 1'b0;
    penable = 1'b0;
    ->reply_done;
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    request_write = write;
    request_address = address;
    request_data = data;
    request_check = 1'b0;
    ->request_go;
    @(reply_done);
    read_data = reply_data;
    error = reply_error;
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) begin
      @(posedge apb_clk);
    end
    #100;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    request_write = 1'b1;
    request_address = address;
    request_data = data;
    request_check = 1'b1;
    request_expect_error = expect_error;
    ->request_go;
    @(reply_done);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    request_write = 1'b0;
    request_address = address;
    request_data = 32'h0;
    request_check = 1'b1;
    request_expected = expected;
    request_expect_error = expect_error;
    ->request_go;
    @(reply_done);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  // Waits until STATUS shows idle, failing after the given number of reads
  int   idle_limit;
  event idle_go;
  event idle_done;

  always begin
    logic [31:0] status;
    int reads;
    @(idle_go);
    reads = 0;
    forever begin
      apb_read(STATUS, status);
      if (!status[0]) begin
        break;
      end
      reads++;
      if (reads > idle_limit) begin
        fail("busy never fell");
        break;
      end
    end
    ->idle_done;
  end

  task automatic wait_idle(input int limit);
    idle_limit = limit;
    ->idle_go;
    @(idle_done);
  endtask

  // RESET CONTROL
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #50;
    core_rst_raw = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #50;
    core_rst_raw = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    apb_rst_raw = 1'b0;
    repeat (cycles) begin
      @(posedge apb_clk);
    end
    #100;
    apb_rst_raw = 1'b1;
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #50;
  endtask

  // CONFIGURATION HELPERS
  typedef struct {
    bit         enable;
    logic [1:0] al;
    logic [3:0] cce;
  } candidate_t;

  candidate_t table_entry[8];

  function automatic logic [31:0] candidate_word(input int c);
    return {24'b0, table_entry[c].cce, 1'b0, table_entry[c].al, table_entry[c].enable};
  endfunction

  task automatic load_table();
    for (int c = 0; c < 8; c++) begin
      write_expect(CAND + 12'(4 * c), candidate_word(c), 1'b0);
    end
  endtask

  task automatic clear_table();
    for (int c = 0; c < 8; c++) begin
      table_entry[c].enable = 1'b0;
      table_entry[c].al = '0;
      table_entry[c].cce = '0;
    end
  endtask

  task automatic set_entry(input int c, input int al, input int cce);
    table_entry[c].enable = 1'b1;
    table_entry[c].al = 2'(al);
    table_entry[c].cce = 4'(cce);
  endtask

  // A CORESET of 32 RBs holds 16 CCEs, so that every candidate of the tests lies inside it and the arm is taken
  task automatic basic_config(input logic default_wake, input int dormancy_width);
    write_expect(CORESET, 32'h0000_0020, 1'b0);
    write_expect(DCI, {7'b0, default_wake, 5'b0, 3'(dormancy_width), 8'd20, 8'd60}, 1'b0);
  endtask

  // One occasion from ARM to the L1 handshake, with the expected outcome checked
  bit         occasion_detected;
  int         occasion_candidate;
  logic [5:0] occasion_field;
  logic       occasion_default_wake;
  int         occasion_width;
  int         occasion_decodes;
  event       occasion_go;
  event       occasion_done;

  always begin
    int takes_before;
    int loads_before;
    int decodes_before;
    logic [4:0] dormancy;
    logic [31:0] value;
    @(occasion_go);
    takes_before = l1_takes;
    loads_before = apb_loads;
    decodes_before = decode_starts;
    pass_field = occasion_field;
    if (occasion_detected) begin
      pass_enabled = 1'b1;
      pass_al = table_entry[occasion_candidate].al;
      pass_cce = table_entry[occasion_candidate].cce;
    end else begin
      pass_enabled = 1'b0;
    end
    rate_order = "";
    decode_order = "";
    write_expect(CTRL, 32'h1, 1'b0);
    wait_idle(2000);
    if (l1_takes != takes_before + 1) begin
      fail($sformatf("%0d L1 results, expected 1", l1_takes - takes_before));
    end
    if (apb_loads != loads_before + 1) begin
      fail($sformatf("%0d APB result loads, expected 1", apb_loads - loads_before));
    end
    if (decode_starts - decodes_before != occasion_decodes) begin
      fail($sformatf("%0d candidates decoded, expected %0d (%s)", decode_starts - decodes_before, occasion_decodes, decode_order));
    end
    for (int i = 0; i < 5; i++) begin
      dormancy[i] = occasion_detected && (i < occasion_width) && occasion_field[1 + i];
    end
    if ((last_detected !== occasion_detected) || (last_error !== 1'b0) || (last_dormancy !== dormancy)
        || (last_wake !== (occasion_detected ? occasion_field[0] : occasion_default_wake))) begin
      fail($sformatf("L1 detected %0b wake %0b dormancy %05b error %0b", last_detected, last_wake, last_dormancy, last_error));
    end
    value = {20'b0, 1'b0, occasion_detected ? 3'(occasion_candidate) : 3'd0, dormancy,
             occasion_detected ? occasion_field[0] : occasion_default_wake, occasion_detected, 1'b1};
    read_expect(RESULT, value, 1'b0);
    value[0] = 1'b0;
    read_expect(RESULT, value, 1'b0);
    ->occasion_done;
  end

  task automatic run_occasion(input bit expect_detected, input int expect_candidate, input logic [5:0] field,
                              input logic default_wake, input int dormancy_width, input int expect_decodes);
    occasion_detected = expect_detected;
    occasion_candidate = expect_candidate;
    occasion_field = field;
    occasion_default_wake = default_wake;
    occasion_width = dormancy_width;
    occasion_decodes = expect_decodes;
    ->occasion_go;
    @(occasion_done);
  endtask

  // TESTS
  task automatic test_reset_values();
    test_name = "reset_values";
    read_expect(ID, id_value, 1'b0);
    read_expect(CTRL, 32'h0, 1'b0);
    read_expect(STATUS, 32'h0, 1'b0);
    read_expect(ERRORS, 32'h0, 1'b0);
    for (int a = 'h010; a <= 'h05C; a += 4) begin
      read_expect(12'(a), 32'h0, 1'b0);
    end
    read_expect(RESULT, 32'h0, 1'b0);
    read_expect(CANDIDATE_CYCLES, 32'h0, 1'b0);
    if (apb_config.fir_coef !== {12'd0, 12'd0, 12'd1024, 12'd0, 12'd0}) begin
      fail("FIR coefficients not reset to the unity tap");
    end
  endtask

  task automatic test_read_back();
    test_name = "read_back";
    write_expect(CORESET, 32'h0112_1B20, 1'b0);
    read_expect(CORESET, 32'h0112_1B20, 1'b0);
    write_expect(CORESET, 32'hFEED_E0A2, 1'b1);
    write_expect(CORESET, 32'hFEEC_EB02, 1'b0);
    read_expect(CORESET, 32'h00EC_0B02, 1'b0);
    write_expect(POSITION, 32'hFB0A_5111, 1'b0);
    read_expect(POSITION, 32'h0B0A_5111, 1'b0);
    write_expect(DMRS_ID, 32'hFFFF_BEEF, 1'b0);
    read_expect(DMRS_ID, 32'h0000_BEEF, 1'b0);
    write_expect(SCRAMBLING, 32'hCAFE_F00D, 1'b0);
    read_expect(SCRAMBLING, 32'hCAFE_F00D, 1'b0);
    write_expect(PS_RNTI, 32'h1234_ABCD, 1'b0);
    read_expect(PS_RNTI, 32'h0000_ABCD, 1'b0);
    write_expect(DCI, 32'hFF05_3C8C, 1'b0);
    read_expect(DCI, 32'h0105_3C8C, 1'b0);
    write_expect(TIMING, 32'h8765_F00F, 1'b0);
    read_expect(TIMING, 32'h0000_F00F, 1'b0);
    write_expect(FREQUENCY, 32'hFFFF_8001, 1'b0);
    read_expect(FREQUENCY, 32'h0007_8001, 1'b0);
    write_expect(DEMOD, 32'hFFFF_FFF5, 1'b0);
    read_expect(DEMOD, 32'h0000_0015, 1'b0);
    write_expect(CAND + 12'h1C, 32'hFFFF_FF0F, 1'b0);
    read_expect(CAND + 12'h1C, 32'h0000_0007, 1'b0);
    write_expect(CAND + 12'h1C, 32'h0, 1'b0);
    if ((apb_config.n_rb != 6'd2) || (apb_config.shift_index != 9'd236) || (apb_config.crb_start != 9'h111)
        || (apb_config.slot != 8'hA5) || (apb_config.first_symbol != 4'd11) || (apb_config.dmrs_id != 16'hBEEF)
        || (apb_config.scrambling_rnti != 16'hCAFE) || (apb_config.ps_rnti != 16'hABCD) || (apb_config.payload_size != 8'd140)
        || (apb_config.ue_position != 8'd60) || (apb_config.dormancy_width != 3'd5) || !apb_config.default_wake
        || (apb_config.timing_ramp != 16'hF00F) || (apb_config.frequency != 16'h8001) || (apb_config.loop_shift != 3'd7)
        || (apb_config.llr_shift != 5'd21) || (apb_config.interleaver_r != 2'd2) || !apb_config.interleaved
        || !apb_config.bundle6 || apb_config.per_bundle) begin
      fail("configuration fields do not match the written registers");
    end

    // Unmapped, read-only and write-only addresses
    read_expect(ARM_REFUSAL, 32'h0, 1'b0);
    read_expect(12'h068, 32'h0, 1'b1);
    read_expect(12'hFFC, 32'h0, 1'b1);
    write_expect(12'h068, 32'h1, 1'b1);
    write_expect(ARM_REFUSAL, 32'h1, 1'b1);
    write_expect(ID, 32'h0, 1'b1);
    write_expect(STATUS, 32'h3, 1'b1);
    write_expect(RESULT, 32'h1, 1'b1);
    write_expect(FREQUENCY_OUT, 32'h1, 1'b1);
    write_expect(CANDIDATE_CYCLES, 32'h1, 1'b1);
    read_expect(ID, id_value, 1'b0);
    read_expect(12'h003, id_value, 1'b0);
    write_expect(CTRL, 32'h0, 1'b0);
    read_expect(STATUS, 32'h0, 1'b0);
  endtask

  task automatic test_range_checks();
    test_name = "range_checks";
    write_expect(CORESET, 32'h0000_0004, 1'b0);
    write_expect(CORESET, 32'h0000_0000, 1'b1);
    write_expect(CORESET, 32'h0000_0003, 1'b1);
    write_expect(CORESET, 32'h0000_0022, 1'b1);
    write_expect(CORESET, 32'h0000_003E, 1'b1);
    write_expect(CORESET, 32'h0000_0C04, 1'b1);
    write_expect(CORESET, 32'h0113_0004, 1'b1);
    read_expect(CORESET, 32'h0000_0004, 1'b0);
    write_expect(CORESET, 32'h0112_0820, 1'b0);
    read_expect(CORESET, 32'h0112_0820, 1'b0);
    write_expect(POSITION, 32'h0B00_0112, 1'b0);
    write_expect(POSITION, 32'h0C00_0000, 1'b1);
    write_expect(POSITION, 32'h0000_0113, 1'b1);
    read_expect(POSITION, 32'h0B00_0112, 1'b0);
    write_expect(DCI, 32'h0000_000C, 1'b0);
    write_expect(DCI, 32'h0000_000B, 1'b1);
    write_expect(DCI, 32'h0000_008D, 1'b1);
    write_expect(DCI, 32'h0000_008C, 1'b0);
    write_expect(DCI, 32'h0005_868C, 1'b0);
    write_expect(DCI, 32'h0005_878C, 1'b1);
    write_expect(DCI, 32'h0006_008C, 1'b1);
    write_expect(DCI, 32'h0000_0C0C, 1'b1);
    write_expect(DCI, 32'h0000_0B0C, 1'b0);
    read_expect(DCI, 32'h0000_0B0C, 1'b0);
    write_expect(CAND, 32'h0000_0001, 1'b1);
    write_expect(CAND, 32'h0000_0043, 1'b0);
    write_expect(CAND, 32'h0000_0023, 1'b1);
    write_expect(CAND, 32'h0000_0085, 1'b0);
    write_expect(CAND, 32'h0000_0045, 1'b1);
    write_expect(CAND, 32'h0000_0007, 1'b0);
    write_expect(CAND, 32'h0000_0087, 1'b1);
    read_expect(CAND, 32'h0000_0007, 1'b0);
    write_expect(CAND, 32'h0000_00F6, 1'b0);
    read_expect(CAND, 32'h0000_00F6, 1'b0);
    write_expect(CAND, 32'h0, 1'b0);
  endtask

  task automatic test_fir();
    test_name = "fir_coefficients";
    write_expect(FIR_COEF, 32'h0000_0011, 1'b0);
    read_expect(FIR_COEF, 32'h0000_0011, 1'b0);
    if (apb_config.fir_coef !== {12'h011, 12'd0, 12'd0, 12'd1024, 12'd0}) begin
      fail("first FIR write did not shift the taps down");
    end
    write_expect(FIR_COEF, 32'hFFFF_F022, 1'b0);
    write_expect(FIR_COEF, 32'h0000_0333, 1'b0);
    write_expect(FIR_COEF, 32'h0000_0F44, 1'b0);
    write_expect(FIR_COEF, 32'h0000_0855, 1'b0);
    read_expect(FIR_COEF, 32'h0000_0855, 1'b0);
    if (apb_config.fir_coef !== {12'h855, 12'hF44, 12'h333, 12'h022, 12'h011}) begin
      fail($sformatf("FIR taps %h after five writes", apb_config.fir_coef));
    end
  endtask

  task automatic test_occasions();
    int starts_before;
    int flushes_before;
    test_name = "occasions";
    starts_before = occasion_starts;
    flushes_before = flush_pulses;
    clear_table();
    set_entry(0, 1, 0);
    set_entry(2, 2, 8);
    set_entry(3, 1, 4);
    set_entry(5, 3, 0);
    set_entry(7, 1, 12);
    load_table();
    basic_config(1'b1, 3);
    frequency_out = 16'hABCD;

    // Pass at the third enabled candidate
    run_occasion(1'b1, 3, 6'b101011, 1'b1, 3, 3);
    if (rate_order != "1/0@0 2/8@1 1/4@0 3/0@1 ") begin
      fail($sformatf("rate recovery order %s", rate_order));
    end
    if (decode_order != "1/0@0 2/8@1 1/4@0 ") begin
      fail($sformatf("decode order %s", decode_order));
    end
    read_expect(CANDIDATE_CYCLES, 32'(decoder_base + 7 * 8 + 100 + 1), 1'b0);
    read_expect(FREQUENCY_OUT, 32'hABCD, 1'b0);
    if (cfg !== apb_config) begin
      fail("core copy differs from the APB configuration");
    end

    // No candidate passes
    frequency_out = 16'h0777;
    run_occasion(1'b0, 0, 6'b111111, 1'b1, 3, 5);
    if (decode_order != "1/0@0 2/8@1 1/4@0 3/0@1 1/12@0 ") begin
      fail($sformatf("decode order %s", decode_order));
    end
    read_expect(CANDIDATE_CYCLES, 32'(decoder_base + 7 * 8 + 100 + 1), 1'b0);
    read_expect(FREQUENCY_OUT, 32'h0777, 1'b0);

    // First candidate passes, every dormancy width
    for (int width = 0; width <= 5; width++) begin
      basic_config(1'b0, width);
      run_occasion(1'b1, 0, 6'b110110, 1'b0, width, 1);
    end

    // Last candidate passes, with a slow rate recovery
    rate_base = 500;
    run_occasion(1'b1, 7, 6'b011101, 1'b0, 5, 5);
    rate_base = 30;

    // Empty table
    clear_table();
    load_table();
    basic_config(1'b1, 2);
    run_occasion(1'b0, 0, 6'b0, 1'b1, 2, 0);
    basic_config(1'b0, 2);
    run_occasion(1'b0, 0, 6'b0, 1'b0, 2, 0);
    read_expect(CANDIDATE_CYCLES, 32'h0, 1'b0);

    // One enabled entry in the middle
    set_entry(4, 2, 8);
    load_table();
    run_occasion(1'b1, 4, 6'b000001, 1'b0, 2, 1);
    if ((occasion_starts - starts_before != 12) || (flush_pulses - flushes_before != 12)) begin
      fail("occasion_start and flush counts differ");
    end
  endtask

  // Error result with its flags; the flag is raised after the given symbol has been seen
  task automatic error_occasion(input int kind, input int after_symbol, input bit expect_abort, input logic [6:0] expect_flags);
    int takes_before;
    int aborts_before;
    logic [31:0] value;
    takes_before = l1_takes;
    aborts_before = abort_pulses;
    pass_enabled = 1'b0;
    write_expect(CTRL, 32'h1, 1'b0);
    while (!receiving) begin
      @(posedge core_clk);
    end
    while (!(demod_done && (demod_done_symbol == 2'(after_symbol)))) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    #50;
    case (kind)
      0: lane_overflow[0] = 1'b1;
      1: lane_overflow[1] = 1'b1;
      2: lane_frame_error[0] = 1'b1;
      3: lane_frame_error[1] = 1'b1;
      4: short_symbol = 1'b1;
      5: lanes_out_of_step = 1'b1;
      6: overrun = 1'b1;
      default: begin
      end
    endcase
    @(posedge core_clk);
    #50;
    short_symbol = 1'b0;
    lanes_out_of_step = 1'b0;
    overrun = 1'b0;
    wait_idle(2000);
    if (l1_takes != takes_before + 1) begin
      fail("no L1 result after an error");
    end
    if (last_error !== expect_abort) begin
      fail($sformatf("l1_error %0b, expected %0b", last_error, expect_abort));
    end
    if ((abort_pulses - aborts_before) != (expect_abort ? 1 : 0)) begin
      fail("abort pulse count");
    end
    if (expect_abort && ((last_detected !== 1'b0) || (last_wake !== apb_config.default_wake) || (last_dormancy !== 5'b0))) begin
      fail("aborted result fields");
    end
    read_expect(ERRORS, {25'b0, expect_flags}, 1'b0);
    apb_read(RESULT, value);
    if (value[11] !== expect_abort || value[0] !== 1'b1) begin
      fail($sformatf("RESULT %08h after an error", value));
    end
  endtask

  task automatic test_errors();
    logic [31:0] previous;
    test_name = "errors";
    clear_table();
    set_entry(0, 1, 0);
    set_entry(1, 1, 4);
    load_table();
    basic_config(1'b1, 2);
    frequency_out = 16'h5555;
    run_occasion(1'b0, 0, 6'b0, 1'b1, 2, 2);
    frequency_out = 16'h6666;

    // Stale flags from before the arm are cleared by the flush
    lane_overflow = 2'b11;
    lane_frame_error = 2'b11;
    run_occasion(1'b0, 0, 6'b0, 1'b1, 2, 2);
    read_expect(ERRORS, 32'h0, 1'b0);

    // Each flag alone aborts and sets its ERRORS bit
    for (int kind = 0; kind < 7; kind++) begin
      error_occasion(kind, (kind < 4) ? kind % 3 : kind % 2, 1'b1, 7'(1 << kind));
      write_expect(ERRORS, 32'h0, 1'b0);
      read_expect(ERRORS, 32'(1 << kind), 1'b0);
      write_expect(ERRORS, 32'(~(1 << kind)), 1'b0);
      read_expect(ERRORS, 32'(1 << kind), 1'b0);
      write_expect(ERRORS, 32'(1 << kind), 1'b0);
      read_expect(ERRORS, 32'h0, 1'b0);
    end
    read_expect(FREQUENCY_OUT, 32'h6666, 1'b0);

    // Flags accumulate until cleared, and a clear leaves the others
    error_occasion(0, 0, 1'b1, 7'b0000001);
    error_occasion(6, 1, 1'b1, 7'b1000001);
    error_occasion(3, 2, 1'b1, 7'b1001001);
    write_expect(ERRORS, 32'h41, 1'b0);
    read_expect(ERRORS, 32'h08, 1'b0);
    write_expect(ERRORS, 32'h7F, 1'b0);

    // A lane error during decoding aborts too, a buffer pulse there is not watched
    apb_read(FREQUENCY_OUT, previous);
    error_occasion(2, 2, 1'b1, 7'b0000100);
    write_expect(ERRORS, 32'h7F, 1'b0);
    read_expect(FREQUENCY_OUT, previous, 1'b0);
    error_occasion(5, 2, 1'b0, 7'b0000000);
    apb_read(FREQUENCY_OUT, previous);
    if (previous != 32'h6666) begin
      fail("FREQUENCY_OUT not taken from a good result");
    end
  endtask

  task automatic wait_state_is(input logic [2:0] value, input int limit);
    int cycles;
    cycles = 0;
    while (u_occ.state !== value) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("controller never reached state %0d", value));
        break;
      end
    end
  endtask

  // (a) ARM and then at once a configuration write or a second ARM
  task automatic test_write_after_arm();
    logic [31:0] data;
    logic error;
    test_name = "write_after_arm";
    clear_table();
    set_entry(0, 1, 0);
    load_table();
    basic_config(1'b0, 0);
    pass_enabled = 1'b0;
    write_expect(CTRL, 32'h1, 1'b0);
    write_expect(CORESET, 32'h0000_0008, 1'b1);
    write_expect(FIR_COEF, 32'h0000_0001, 1'b1);
    write_expect(CAND, 32'h0000_0000, 1'b1);
    write_expect(CTRL, 32'h1, 1'b1);
    read_expect(STATUS, 32'h1, 1'b0);
    write_expect(ERRORS, 32'h7F, 1'b0);
    wait_idle(2000);
    read_expect(CORESET, 32'h0000_0020, 1'b0);
    read_expect(CAND, 32'h0000_0003, 1'b0);
    if (apb_config.fir_coef[4] !== 12'h855) begin
      fail("FIR write while busy was applied");
    end
    apb_read(RESULT, data);

    // A write refused at the last busy cycle and accepted at the first idle one
    write_expect(CTRL, 32'h1, 1'b0);
    forever begin
      apb_transfer(1'b1, CORESET, 32'h0000_0006, data, error);
      if (!error) begin
        break;
      end
    end
    read_expect(CORESET, 32'h0000_0006, 1'b0);
    if (u_occ.occasion_running) begin
      fail("write accepted while the core still runs");
    end
    write_expect(CORESET, 32'h0000_0010, 1'b0);
    apb_read(RESULT, data);
  endtask

  // (b) L1 holds off the result
  task automatic test_l1_stall();
    logic [31:0] data;
    int takes_before;
    test_name = "l1_stall";
    pass_enabled = 1'b0;
    l1_ready = 1'b0;
    takes_before = l1_takes;
    write_expect(CTRL, 32'h1, 1'b0);
    wait (l1_valid);
    apb_idle(30);
    read_expect(STATUS, 32'h3, 1'b0);
    write_expect(CTRL, 32'h1, 1'b1);
    write_expect(DCI, 32'h0000_0B0C, 1'b1);
    apb_read(RESULT, data);
    if (data[0] !== 1'b1) begin
      fail("RESULT not loaded while L1 stalls");
    end
    read_expect(STATUS, 32'h1, 1'b0);
    if (!u_occ.occasion_running || !l1_valid) begin
      fail("running or l1_valid fell while L1 stalls");
    end
    core_cycles(1000);
    if (l1_takes != takes_before) begin
      fail("L1 took a result it did not accept");
    end
    l1_ready = 1'b1;
    wait_idle(20);
    write_expect(CTRL, 32'h1, 1'b0);
    wait_idle(2000);
    if (l1_takes != takes_before + 2) begin
      fail("L1 results after the stall");
    end
    apb_read(RESULT, data);
  endtask

  // (c) A core reset alone, after one and after two occasions, and in the middle of one
  typedef struct {
    logic [31:0] status_after;
    logic [31:0] result_after;
    int          l1_results;
    int          apb_results;
    int          idle_reads;
  } reset_outcome_t;

  task automatic core_reset_alone(output reset_outcome_t outcome);
    int takes_before;
    int loads_before;
    takes_before = l1_takes;
    loads_before = apb_loads;
    core_reset(16);
    reset_outcome(takes_before, loads_before, outcome);
  endtask

  // Polls STATUS until busy falls, then reads STATUS and RESULT
  task automatic reset_outcome(input int takes_before, input int loads_before, output reset_outcome_t outcome);
    logic [31:0] status;
    outcome.idle_reads = 0;
    forever begin
      apb_read(STATUS, status);
      if (!status[0] || outcome.idle_reads > 100) begin
        break;
      end
      outcome.idle_reads++;
    end
    apb_idle(20);
    apb_read(STATUS, outcome.status_after);
    apb_read(RESULT, outcome.result_after);
    outcome.l1_results = l1_takes - takes_before;
    outcome.apb_results = apb_loads - loads_before;
  endtask

  task automatic test_core_reset();
    reset_outcome_t after_one;
    reset_outcome_t after_two;
    reset_outcome_t middle;
    logic [31:0] data;
    logic error;
    int takes_before;
    int refusals;
    test_name = "core_reset";
    refusals = 0;
    clear_table();
    set_entry(0, 1, 0);
    set_entry(1, 2, 8);
    load_table();
    basic_config(1'b1, 1);
    core_reset(16);
    wait_idle(100);
    run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
    core_reset_alone(after_one);
    run_occasion(1'b0, 0, 6'b000011, 1'b1, 1, 2);
    run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
    core_reset_alone(after_two);
    if (after_one != after_two) begin
      fail($sformatf("core reset after one occasion: status %h result %h l1 %0d apb %0d; after two: status %h result %h l1 %0d apb %0d",
                     after_one.status_after, after_one.result_after, after_one.l1_results, after_one.apb_results,
                     after_two.status_after, after_two.result_after, after_two.l1_results, after_two.apb_results));
    end
    if ((after_one.status_after != 32'h0) || (after_one.l1_results != 0) || (after_one.apb_results != 0)) begin
      fail("core reset alone left busy or produced a result");
    end
    run_occasion(1'b1, 0, 6'b000001, 1'b1, 1, 1);

    // In the candidate loop the reset leaves an abort; with the result held by L1 it keeps the result. Both set
    // ERRORS[7], since the arm is still open.
    pass_enabled = 1'b0;
    write_expect(CTRL, 32'h1, 1'b0);
    wait_state_is(3'd3, 100000);
    core_reset_alone(middle);
    if ((middle.status_after != 32'h2) || (middle.result_after != 32'h805) || (middle.l1_results != 0)
        || (middle.apb_results != 0)) begin
      fail($sformatf("core reset in the candidate loop: status %h, RESULT %h, l1 %0d, apb %0d", middle.status_after,
                     middle.result_after, middle.l1_results, middle.apb_results));
    end
    read_expect(ERRORS, 32'h80, 1'b0);
    write_expect(ERRORS, 32'h80, 1'b0);
    read_expect(ERRORS, 32'h0, 1'b0);
    l1_ready = 1'b0;
    write_expect(CTRL, 32'h1, 1'b0);
    wait (l1_valid);
    core_cycles(20);
    core_reset_alone(middle);
    l1_ready = 1'b1;
    if ((middle.status_after != 32'h2) || (middle.result_after != 32'h5) || (middle.l1_results != 0)
        || (middle.apb_results != 0)) begin
      fail($sformatf("core reset with L1 stalled: status %h, RESULT %h, l1 %0d, apb %0d", middle.status_after,
                     middle.result_after, middle.l1_results, middle.apb_results));
    end
    read_expect(ERRORS, 32'h80, 1'b0);
    write_expect(ERRORS, 32'h80, 1'b0);
    if (l1_valid) begin
      fail("l1_valid survived a core reset");
    end
    run_occasion(1'b0, 0, 6'b000001, 1'b1, 1, 2);

    // ARM from the first cycle after the reset ends: refused while busy, then a full occasion
    takes_before = l1_takes;
    fork
      core_reset(16);
      begin
        wait (!core_rst_raw);
        wait (core_rst_raw);
        forever begin
          apb_transfer(1'b1, CTRL, 32'h1, data, error);
          if (!error) begin
            break;
          end
          refusals++;
        end
      end
    join
    wait_idle(2000);
    if ((l1_takes != takes_before + 1) || (refusals == 0)) begin
      fail($sformatf("ARM after a core reset: %0d refusals, %0d L1 results", refusals, l1_takes - takes_before));
    end
    apb_read(RESULT, data);
  endtask

  // A core reset after L1 has taken the result and APB has loaded it finds the occasion ended, so ERRORS[7] stays
  // clear. L1 takes the result at once, on the edge that lowers result_req, one edge before the first edge of the
  // reset or on that edge, so that APB can see result_taken and core_clear_req in one sample. With L1 stalled
  // through the reset the arm is still open, so ERRORS[7] is set.
  task automatic test_reset_after_take();
    reset_outcome_t outcome;
    logic [31:0] errors;
    int loads_before;
    int takes_before;
    string what;
    test_name = "reset_after_take";
    test_reconfigure();
    pass_enabled = 1'b0;
    for (int mode = 0; mode < 4; mode++) begin
      for (int offset = 0; offset < 8; offset++) begin
        case (mode)
          0: what = $sformatf("core reset %0d cycles after APB's load, L1 took at once", offset);
          1: what = $sformatf("core reset %0d cycles after L1 took with APB's acknowledge", offset);
          2: what = $sformatf("core reset %0d cycles after APB's load, L1 stalled", offset);
          default: what = $sformatf("core reset one cycle after L1 took, %0d cycles after APB's acknowledge", offset);
        endcase
        loads_before = apb_loads;
        takes_before = l1_takes;
        l1_ready = (mode == 0);
        write_expect(CTRL, 32'h1, 1'b0);
        if (mode == 1) begin
          wait (result_req && u_occ.u_result_ack_sync.q);
          l1_ready = 1'b1;
          core_cycles(1);
        end
        wait (apb_loads != loads_before);
        if (mode == 3) begin
          wait (!result_req);
        end
        core_cycles(offset);
        if (l1_takes - takes_before != int'(mode < 2)) begin
          fail($sformatf("%s: %0d L1 results before the reset", what, l1_takes - takes_before));
        end

        // The reset's first edge comes three edges after its start
        fork
          core_reset_alone(outcome);
          if (mode == 3) begin
            core_cycles(2);
            l1_ready = 1'b1;
          end
        join
        l1_ready = 1'b1;
        apb_read(ERRORS, errors);
        if ((outcome.status_after != 32'h2) || (outcome.result_after != 32'h5)
            || (outcome.l1_results != int'(mode == 3)) || (outcome.apb_results != 0)
            || (errors != ((mode == 2) ? 32'h80 : 32'h0))) begin
          fail($sformatf("%s: status %h, RESULT %h, ERRORS %h, l1 %0d, apb %0d", what, outcome.status_after,
                         outcome.result_after, errors, outcome.l1_results, outcome.apb_results));
        end
        write_expect(ERRORS, errors, 1'b0);
      end
    end

    // L1 takes on the first edge of the core reset, which raises result_taken ahead of the clear request, so
    // ERRORS[7] stays clear
    loads_before = apb_loads;
    takes_before = l1_takes;
    l1_ready = 1'b0;
    write_expect(CTRL, 32'h1, 1'b0);
    wait (apb_loads != loads_before);
    fork
      core_reset_alone(outcome);
      begin
        wait (!core_rst_n);
        l1_ready = 1'b1;
      end
    join
    apb_read(ERRORS, errors);
    if ((l1_takes - takes_before != 1) || (outcome.status_after != 32'h2) || (outcome.result_after != 32'h5)
        || (errors != 32'h0)) begin
      fail($sformatf("L1 transfer on the first core reset edge: status %h, RESULT %h, ERRORS %h, l1 %0d",
                     outcome.status_after, outcome.result_after, errors, l1_takes - takes_before));
    end
    write_expect(ERRORS, errors, 1'b0);

    // L1 takes on the edge that lowers result_req, which holds result_taken off, and the next edge is the first of
    // the core reset. The raw reset falls once the acknowledge is in the first synchronizer flop, two edges before
    // the transfer, and the reset synchronizer's two flops put its first edge one edge after the transfer.
    for (int trial = 0; trial < 4; trial++) begin
      loads_before = apb_loads;
      takes_before = l1_takes;
      l1_ready = 1'b0;
      write_expect(CTRL, 32'h1, 1'b0);
      fork
        begin
          wait (result_req && u_occ.u_result_ack_sync.stage1);
          #50;
          core_rst_raw = 1'b0;
        end
        begin
          wait (result_req && u_occ.u_result_ack_sync.q);
          l1_ready = 1'b1;
        end
      join
      core_cycles(16);
      core_rst_raw = 1'b1;
      reset_outcome(takes_before, loads_before, outcome);
      apb_read(ERRORS, errors);
      if ((outcome.l1_results != 1) || (outcome.apb_results != 1) || (outcome.status_after != 32'h2)
          || (outcome.result_after != 32'h5) || (errors != 32'h0)) begin
        fail($sformatf("transfer held off just before a core reset: status %h, RESULT %h, ERRORS %h, l1 %0d, apb %0d",
                       outcome.status_after, outcome.result_after, errors, outcome.l1_results, outcome.apb_results));
      end
      write_expect(ERRORS, errors, 1'b0);
    end

    // L1 takes on the edge that lowers apb_clear_ack at the end of an APB reset in DELIVER
    for (int trial = 0; trial < 2; trial++) begin
      takes_before = l1_takes;
      l1_ready = 1'b0;
      write_expect(CTRL, 32'h1, 1'b0);
      wait (l1_valid);
      apb_reset(16);
      wait (apb_clear_ack && !u_occ.u_apb_clear_req_sync.q);
      l1_ready = 1'b1;
      wait_idle(200);
      test_reconfigure();
      pass_enabled = 1'b0;
      if (l1_takes - takes_before != 1) begin
        fail($sformatf("APB reset in DELIVER: %0d L1 results", l1_takes - takes_before));
      end
      read_expect(RESULT, 32'h0, 1'b0);
      read_expect(ERRORS, 32'h0, 1'b0);
    end

    // A core reset inside an APB reset, with L1's take of the last occasion still shown, ends as the acknowledge
    // arrives. The core then sees the acknowledge on the edge that raises apb_clear_ack again, so result_taken falls
    // one edge later.
    for (int trial = 0; trial < 4; trial++) begin
      run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
      fork
        apb_reset(16);
        begin
          apb_idle(2);
          @(posedge core_clk);
          #50;
          core_rst_raw = 1'b0;
          wait (core_clear_ack);
          core_rst_raw = 1'b1;
        end
      join
      wait_idle(200);
      test_reconfigure();
      read_expect(RESULT, 32'h0, 1'b0);
      read_expect(ERRORS, 32'h0, 1'b0);
    end
    run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
  endtask

  // (d) APB reset while the core sleeps with its result request unanswered
  task automatic test_apb_reset_sleep();
    int loads_before;
    test_name = "apb_reset_sleep";
    pass_enabled = 1'b0;
    write_expect(CTRL, 32'h1, 1'b0);
    wait (result_req);
    @(posedge core_clk);
    #50;
    core_clock_on = 1'b0;
    apb_idle(10);
    if (!result_ack || !result_req) begin
      fail("handshake not in the expected state before the APB reset");
    end
    apb_reset(16);
    loads_before = apb_loads;
    read_expect(RESULT, 32'h0, 1'b0);
    read_expect(STATUS, 32'h1, 1'b0);
    write_expect(DMRS_ID, 32'h0000_0101, 1'b1);
    write_expect(CTRL, 32'h1, 1'b1);
    apb_idle(50);
    read_expect(RESULT, 32'h0, 1'b0);
    core_clock_on = 1'b1;
    wait_idle(100);
    apb_idle(20);
    read_expect(RESULT, 32'h0, 1'b0);
    if (apb_loads != loads_before) begin
      fail("APB loaded the old result after its reset");
    end

    // Same with the reset raised at each APB cycle around the request
    for (int offset = 0; offset < 8; offset++) begin
      test_reconfigure();
      pass_enabled = 1'b0;
      write_expect(CTRL, 32'h1, 1'b0);
      wait (result_req);
      repeat (offset) begin
        @(posedge apb_clk);
      end
      #100;
      core_clock_on = 1'b0;
      apb_reset(16);
      apb_idle(20);
      read_expect(RESULT, 32'h0, 1'b0);
      core_clock_on = 1'b1;
      wait_idle(100);
      apb_idle(20);
      read_expect(RESULT, 32'h0, 1'b0);
      read_expect(STATUS, 32'h0, 1'b0);
    end

    // The core sleeps one or two cycles before raising its request, and wakes after the APB reset
    for (int step = 0; step < 16; step++) begin
      test_reconfigure();
      pass_enabled = 1'b0;
      loads_before = apb_loads;
      write_expect(CTRL, 32'h1, 1'b0);
      if (step % 2 == 0) begin
        wait (u_occ.state == 3'd4);
      end else begin
        wait (u_occ.result_pending && !result_req);
      end
      core_clock_on = 1'b0;
      apb_idle(2);
      apb_reset(16);
      apb_idle(20);
      #(step * 350);
      core_clock_on = 1'b1;
      wait_idle(100);
      apb_idle(20);
      read_expect(RESULT, 32'h0, 1'b0);
      if (apb_loads != loads_before) begin
        fail($sformatf("APB loaded a request raised after its reset for an older occasion (step %0d)", step));
      end
    end
    test_reconfigure();
    run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
  endtask

  task automatic test_reconfigure();
    clear_table();
    set_entry(0, 1, 0);
    set_entry(1, 2, 8);
    load_table();
    basic_config(1'b1, 1);
  endtask

  // Resets at each offset after an ARM and after a result request, then a clean occasion
  task automatic test_reset_offsets();
    logic [31:0] data;
    int takes_before;
    test_name = "reset_offsets";
    for (int offset = 0; offset < 24; offset++) begin
      test_reconfigure();
      pass_enabled = 1'b0;
      takes_before = l1_takes;
      write_expect(CTRL, 32'h1, 1'b0);
      core_cycles(offset);
      core_reset(16);
      wait_idle(100);
      if (l1_takes != takes_before) begin
        fail($sformatf("core reset %0d cycles after ARM gave an L1 result", offset));
      end
      read_expect(RESULT, 32'h805, 1'b0);
      read_expect(ERRORS, 32'h80, 1'b0);
      write_expect(ERRORS, 32'h80, 1'b0);
      run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
    end
    for (int offset = 0; offset < 12; offset++) begin
      test_reconfigure();
      pass_enabled = 1'b0;
      takes_before = l1_takes;
      write_expect(CTRL, 32'h1, 1'b0);
      apb_idle(offset);
      apb_reset(16);
      wait_idle(2000);
      test_reconfigure();
      if ((l1_takes - takes_before > 1) || ((l1_takes - takes_before == 1) && !last_error)) begin
        fail($sformatf("APB reset %0d cycles after ARM: %0d L1 results, error %0b", offset, l1_takes - takes_before, last_error));
      end
      read_expect(RESULT, 32'h0, 1'b0);
      run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
    end
    // A core reset around the result request leaves the occasion's own result (nothing detected, default_wake 1),
    // with ERRORS[7] while the occasion has not ended, or the abort with ERRORS[7] when no result had arrived
    for (int offset = 0; offset < 20; offset++) begin
      logic [31:0] errors;
      test_reconfigure();
      pass_enabled = 1'b0;
      write_expect(CTRL, 32'h1, 1'b0);
      wait (u_occ.state == 3'd4);
      core_cycles(offset);
      core_reset(16);
      wait_idle(100);
      apb_read(RESULT, data);
      apb_read(ERRORS, errors);
      if (!((data == 32'h0000_0005) && (errors == 32'h0 || errors == 32'h80)) && !((data == 32'h0000_0805) && (errors == 32'h80))) begin
        fail($sformatf("core reset %0d cycles after the result: RESULT %h ERRORS %h, expected 00000005 or 00000805 with ERRORS[7]",
                       offset, data, errors));
      end
      write_expect(ERRORS, errors, 1'b0);
      run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
    end
    for (int offset = 0; offset < 30; offset++) begin
      test_reconfigure();
      pass_enabled = 1'b0;
      takes_before = l1_takes;
      write_expect(CTRL, 32'h1, 1'b0);
      wait (result_req || (u_occ.state == 3'd4));
      core_cycles(offset % 6);
      @(posedge apb_clk);
      #100;
      if (offset >= 6) begin
        fork
          apb_reset(16);
          core_reset(16);
        join
      end else begin
        apb_reset(16);
      end
      wait_idle(100);
      test_reconfigure();
      read_expect(RESULT, 32'h0, 1'b0);
      run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
    end
  endtask

  // RESULT polled back to back while results arrive: every result is read once with valid set
  task automatic test_result_poll();
    logic [31:0] data;
    int reads;
    test_name = "result_poll";
    test_reconfigure();
    for (int shift = 0; shift < 12; shift++) begin
      decoder_base = 200 + shift;
      pass_enabled = 1'b0;
      write_expect(CTRL, 32'h1, 1'b0);
      reads = 0;
      forever begin
        apb_read(RESULT, data);
        if (data[0]) begin
          break;
        end
        reads++;
        if (reads > 3000) begin
          fail($sformatf("result never seen valid (decoder length %0d)", decoder_base));
          break;
        end
      end
      wait_idle(100);
      read_expect(RESULT, 32'h0000_0004, 1'b0);
    end
    decoder_base = 200;
  endtask

  // A partner that has not been reset yet: its handshake flops are forced to their worst values
  // while its clock is stopped, and it is reset as its clock starts
  task automatic test_power_up_order();
    int takes_before;
    int loads_before;
    test_name = "power_up_order";
    for (int step = 0; step < 10; step++) begin
      takes_before = l1_takes;
      loads_before = apb_loads;
      apb_clock_on = 1'b0;
      apb_idle(0);
      #5000;
      force u_apb.arm_req = 1'b1;
      force u_apb.core_clear_ack = 1'b1;
      #1000;
      core_reset(16);
      core_cycles(50 + step);
      release u_apb.arm_req;
      release u_apb.core_clear_ack;
      #(step * 400);
      apb_clock_on = 1'b1;
      apb_reset(16);
      wait_idle(200);
      core_cycles(3000);
      if ((l1_takes != takes_before) || (apb_loads != loads_before)) begin
        fail($sformatf("APB side in its power-up state started an occasion (step %0d)", step));
      end

      core_clock_on = 1'b0;
      #5000;
      force u_occ.result_req = 1'b1;
      force u_occ.apb_clear_ack = 1'b1;
      #1000;
      apb_reset(16);
      release u_occ.result_req;
      release u_occ.apb_clear_ack;
      apb_idle(40);
      #(step * 300);
      core_clock_on = 1'b1;
      core_rst_raw = 1'b0;
      core_cycles(16);
      core_rst_raw = 1'b1;
      wait_idle(200);
      read_expect(RESULT, 32'h0, 1'b0);
      if (apb_loads != loads_before) begin
        fail($sformatf("APB took a request from a core in its power-up state (step %0d)", step));
      end
    end
    test_reconfigure();
    run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
  endtask

  // A core reset during the handshake of an APB reset: once the core has raised the acknowledge, and long enough to
  // outlast the APB reset, so that the APB side acknowledges the core's clear request while its own is still up
  task automatic test_status_word();
    test_name = "status_word";
    for (int offset = 0; offset < 12; offset++) begin
      test_reconfigure();
      if (offset % 2 == 1) begin
        pass_enabled = 1'b0;
        write_expect(CTRL, 32'h1, 1'b0);
        core_cycles(4 * offset);
      end
      fork
        apb_reset(16);
        begin
          wait (apb_clear_ack);
          core_cycles(offset);
          core_reset(16);
        end
      join
      wait_idle(200);
      test_reconfigure();
      read_expect(RESULT, 32'h0, 1'b0);
      read_expect(ERRORS, 32'h0, 1'b0);
    end
    for (int offset = 0; offset < 12; offset++) begin
      test_reconfigure();
      if (offset % 2 == 1) begin
        pass_enabled = 1'b0;
        write_expect(CTRL, 32'h1, 1'b0);
      end
      fork
        apb_reset(16);
        begin
          apb_idle(2);
          core_reset(60 + 6 * offset);
        end
      join
      wait_idle(200);
      test_reconfigure();
      read_expect(RESULT, 32'h0, 1'b0);
      read_expect(ERRORS, 32'h0, 1'b0);
    end
    run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
  endtask

  // (e) Both resets at their minimum length from a random start state, together or one at a time
  task automatic test_random_start(input int order);
    test_name = $sformatf("random_start_%0d", order);
    case (order)
      0: begin
        fork
          apb_reset(16);
          core_reset(16);
        join
      end
      1: begin
        core_clock_on = 1'b0;
        apb_reset(16);
        apb_idle(40);
        core_clock_on = 1'b1;
        core_reset(16);
      end
      default: begin
        apb_clock_on = 1'b0;
        core_reset(16);
        core_cycles(100);
        apb_clock_on = 1'b1;
        apb_reset(16);
      end
    endcase

    // An access in the first cycle after the APB reset ends
    read_expect(ID, id_value, 1'b0);
    if (l1_valid) begin
      fail("l1_valid after reset");
    end
    wait_idle(100);
    checking = 1'b1;
    read_expect(RESULT, 32'h0, 1'b0);
    read_expect(ERRORS, 32'h0, 1'b0);
    read_expect(CANDIDATE_CYCLES, 32'h0, 1'b0);
    test_reconfigure();
    run_occasion(1'b1, 1, 6'b000011, 1'b1, 1, 2);
  endtask

  // RANDOM RESETS
  // Software arms, polls STATUS and reads RESULT at random while core and APB resets come at random moments. An arm
  // is refused or ends in a result or an abort that RESULT shows, unless an APB reset clears the registers first. No
  // outcome, occasion or L1 result may appear without an arm, and busy must not fall between an occasion and the
  // handshake of the core reset that ends it.
  localparam logic [31:0] RANDOM_RESULT = 32'h0000_0005;   // nothing detected, default_wake 1
  localparam logic [31:0] RANDOM_ABORT = 32'h0000_0805;
  localparam realtime ABORT_MARGIN = 100ns;                 // a core reset this long before an accept may abort it

  int      random_steps = 3000;
  bit      resets_on;
  bit      random_checking;
  bit      needs_config;
  int      open_arms;          // accepted arms whose outcome has not been read
  realtime accepted_at;
  realtime core_reset_at = -1s;
  bit      core_reset_since_clear;
  bit      errors7_seen;       // ERRORS[7] read while the open arm was open
  int      starts_before;
  int      takes_before;
  int      accepted_arms;
  int      unjudged_arms;      // completed without pslverr near an APB reset
  int      configured_events;
  int      refused_arms;
  int      results_read;
  int      replaced_outcomes;  // read at once after an arm accepted over them
  int      aborts_read;
  int      voided_arms;
  int      core_resets;
  int      apb_resets;
  int      apb_reset_events;
  int      faults[string];

  function automatic void random_fail(input string kind, input string message);
    if (!faults.exists(kind)) begin
      faults[kind] = 0;
    end
    faults[kind]++;
    if (faults[kind] <= 10) begin
      fail({kind, ": ", message});
    end else begin
      failures++;
    end
  endfunction

  // An APB reset ends the APB side's view of every arm
  always @(posedge apb_clk) begin
    if (random_checking && !apb_rst_n && open_arms > 0) begin
      voided_arms += open_arms;
      open_arms = 0;
    end
  end

  // Busy from an occasion, or an arm on its way, into the handshake of the core reset that ends it
  bit core_rst_was_high;
  bit gap_watch;

  always @(posedge core_clk) begin
    if (random_checking && core_rst_was_high && !core_rst_n && (occasion_running || arm_req)) begin
      gap_watch = 1'b1;
    end
    core_rst_was_high = core_rst_n;
  end

  always @(posedge apb_clk) begin
    if (gap_watch && apb_rst_n) begin
      if (!u_apb.busy) begin
        random_fail("busy gap", "STATUS.busy reads 0 between an occasion and the handshake of the core reset that ends it");
        gap_watch = 1'b0;
      end else if (u_apb.core_clear_pending) begin
        gap_watch = 1'b0;
      end
    end
  end

  // Occasions and L1 results only from accepted arms
  always @(posedge core_clk) begin
    if (random_checking && occasion_start && occasion_starts - starts_before + 1 > accepted_arms + unjudged_arms) begin
      random_fail("invented occasion", $sformatf("occasion %0d started after %0d accepted arms",
                                                 occasion_starts - starts_before + 1, accepted_arms + unjudged_arms));
    end
    if (random_checking && l1_valid && l1_ready && l1_takes - takes_before + 1 > occasion_starts - starts_before) begin
      random_fail("invented L1 result", $sformatf("L1 result %0d after %0d occasions", l1_takes - takes_before + 1,
                                                  occasion_starts - starts_before));
    end
  end

  // A core reset that starts during an APB reset and may outlast its handshake
  task automatic random_core_reset_in_apb_reset();
    #($urandom_range(0, 100) * 1ns);
    core_resets++;
    core_reset_at = $realtime;
    core_reset_since_clear = 1'b1;
    core_reset(16 + $urandom_range(0, 100));
  endtask

  // Half the resets wait for an occasion or a result request, so that most of them meet one
  task automatic random_resets();
    while (resets_on) begin
      case ($urandom_range(0, 3))
        0: begin
          wait (occasion_running || !resets_on);
          #($urandom_range(0, 800) * 1ns);
        end
        1: begin
          wait (result_req || !resets_on);
          #($urandom_range(0, 6) * 1ns);
        end
        default: begin
          #($urandom_range(50, 2500) * 1ns);
        end
      endcase
      if (!resets_on) begin
        break;
      end
      if ($urandom_range(0, 3) == 0) begin
        apb_resets++;
        apb_reset_events++;
        if ($urandom_range(0, 1) == 0) begin
          apb_reset(16 + $urandom_range(0, 4));
        end else begin
          fork
            apb_reset(16 + $urandom_range(0, 4));
            random_core_reset_in_apb_reset();
          join
        end
        apb_reset_events++;
      end else begin
        core_resets++;
        core_reset_at = $realtime;
        core_reset_since_clear = 1'b1;
        core_reset(16 + $urandom_range(0, 8));
      end
    end
  endtask

  // Writes refused while the occasion that an APB reset aborted is still active are tried again later
  task automatic random_configure();
    logic [31:0] data;
    logic        error;
    logic        refused;
    apb_transfer(1'b1, CORESET, 32'h0000_0020, data, error);
    refused = error;
    apb_transfer(1'b1, DCI, {7'b0, 1'b1, 5'b0, 3'd1, 8'd20, 8'd60}, data, error);
    needs_config = refused || error;
  endtask

  // A transfer is judged only when no APB reset came near it
  task automatic random_transfer(input logic write, input logic [11:0] address, input logic [31:0] value,
                                 output logic [31:0] data, output logic error, output bit judged);
    int events;
    events = apb_reset_events;
    apb_transfer(write, address, value, data, error);
    judged = (events == apb_reset_events) && (apb_reset_events % 2 == 0) && apb_rst_n;
  endtask

  task automatic random_read_result();
    logic [31:0] data;
    logic [31:0] errors;
    logic        error;
    bit          judged;
    random_transfer(1'b0, RESULT, 32'h0, data, error, judged);
    if (!judged || !data[0]) begin
      return;
    end
    if (open_arms == 0) begin
      random_fail("invented outcome", $sformatf("RESULT %08h valid with no arm open", data));
      return;
    end
    open_arms = 0;
    results_read++;
    if (data == RANDOM_ABORT) begin
      aborts_read++;
      if (core_reset_at < accepted_at - ABORT_MARGIN) begin
        random_fail("invented abort", "RESULT holds an abort and no core reset came near the arm");
      end
      random_transfer(1'b0, ERRORS, 32'h0, errors, error, judged);
      if (judged && !errors[7] && !errors7_seen) begin
        random_fail("abort without ERRORS[7]", $sformatf("ERRORS %02h after an abort", errors));
      end
    end else if (data != RANDOM_RESULT) begin
      random_fail("wrong outcome", $sformatf("RESULT %08h, expected %08h or the abort %08h", data, RANDOM_RESULT,
                                             RANDOM_ABORT));
    end
  endtask

  task automatic random_poll();
    logic [31:0] status;
    logic        error;
    bit          judged;
    random_transfer(1'b0, STATUS, 32'h0, status, error, judged);
    if (judged && !status[0] && !status[1] && open_arms > 0) begin
      random_fail("lost arm", "busy reads 0 with an arm open and no outcome in RESULT");
    end
    if (judged && status[1]) begin
      random_read_result();
    end
  endtask

  // Software arms once it has read the last arm's outcome, and clears ERRORS first, so that ERRORS[7] after the
  // accept belongs to this arm. Half the time it arms before that: the arm must then be refused, or find the last
  // outcome in RESULT. That outcome is read at once, before an abort of the new arm could arrive.
  task automatic random_arm();
    logic [31:0] data;
    logic        error;
    bit          judged;
    random_poll();
    if (open_arms > 0 && $urandom_range(0, 1) == 0) begin
      return;
    end
    random_errors();
    random_transfer(1'b1, CTRL, 32'h1, data, error, judged);
    if (!judged) begin
      unjudged_arms += !error;
      return;
    end
    if (error) begin
      refused_arms++;
      return;
    end
    accepted_arms++;
    if (open_arms > 0) begin
      random_transfer(1'b0, RESULT, 32'h0, data, error, judged);
      if (judged && !data[0]) begin
        random_fail("lost arm", "an arm accepted while the previous one has no outcome in RESULT");
      end else if (judged && data != RANDOM_RESULT && data != RANDOM_ABORT) begin
        random_fail("wrong outcome", $sformatf("RESULT %08h, expected %08h or the abort %08h", data, RANDOM_RESULT,
                                               RANDOM_ABORT));
      end
      replaced_outcomes++;
    end
    open_arms = 1;
    accepted_at = $realtime;
    errors7_seen = 1'b0;
  endtask

  logic [31:0] data_unused;

  task automatic random_errors();
    logic [31:0] errors;
    logic        error;
    bit          judged;
    random_transfer(1'b0, ERRORS, 32'h0, errors, error, judged);
    if (!judged) begin
      return;
    end
    if (errors[6:0] != 7'h0) begin
      random_fail("lane error", $sformatf("ERRORS %02h with no lane error", errors));
    end
    if (errors[7] && !core_reset_since_clear) begin
      random_fail("invented ERRORS[7]", "ERRORS[7] with no core reset since it was cleared");
    end
    if (errors[7] && open_arms > 0) begin
      errors7_seen = 1'b1;
    end
    core_reset_since_clear = (core_resets > 0) && (core_reset_at > $realtime - ABORT_MARGIN);
    random_transfer(1'b1, ERRORS, errors, data_unused, error, judged);
  endtask

  task automatic test_random_resets();
    test_name = "random_resets";
    void'($value$plusargs("steps=%d", random_steps));
    test_reconfigure();
    starts_before = occasion_starts;
    takes_before = l1_takes;
    random_checking = 1'b1;
    resets_on = 1'b1;
    fork
      random_resets();
      begin
        for (int step = 0; step < random_steps; step++) begin
          l1_ready = ($urandom_range(0, 3) != 0);
          if (needs_config || apb_reset_events != configured_events) begin
            configured_events = apb_reset_events;
            random_configure();
          end
          case ($urandom_range(0, 9))
            0, 1, 2, 3: if (!needs_config) random_arm();
            4, 5, 6:    random_poll();
            7:          random_read_result();
            8:          random_errors();
            default:    apb_idle($urandom_range(1, 60));
          endcase
        end
        resets_on = 1'b0;
      end
    join

    // Settle: every arm still open must end in RESULT
    l1_ready = 1'b1;
    apb_idle(40);
    wait_idle(2000);
    random_poll();
    if (open_arms > 0) begin
      random_fail("lost arm", "an arm still open at the end with no outcome in RESULT");
    end
    random_checking = 1'b0;
    $display("random_resets: %0d arms accepted, %0d refused, %0d outcomes read (%0d aborts, %0d after the next arm), %0d ended by APB resets",
             accepted_arms, refused_arms, results_read, aborts_read, replaced_outcomes, voided_arms);
    $display("random_resets: %0d core resets, %0d APB resets, %0d occasions, %0d L1 results", core_resets, apb_resets,
             occasion_starts, l1_takes);
    $display("random_resets: synchronizer window %0d ps, %0d changes in the window, %0d of them taken an edge late",
             wus_sync_model::window_ps, wus_sync_model::caught, wus_sync_model::late);
    foreach (faults[kind]) begin
      $display("random_resets: %0d failures of kind '%s'", faults[kind], kind);
    end
    if (accepted_arms < 20 || aborts_read == 0 || results_read - aborts_read == 0 || voided_arms == 0) begin
      fail("the random run did not reach every outcome");
    end
  endtask

  // Reset monitor: from the third cycle of a raw reset the outputs must be quiet
  int core_reset_cycles;
  int apb_reset_cycles;

  initial begin
    core_reset_cycles = 0;
    apb_reset_cycles = 0;
  end

  always @(posedge core_clk) begin
    core_reset_cycles <= core_rst_raw ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles >= 3 && l1_valid) begin
      check("l1_valid high during core reset");
    end
  end

  always @(posedge apb_clk) begin
    apb_reset_cycles <= apb_rst_raw ? 0 : apb_reset_cycles + 1;
    if (apb_reset_cycles >= 3 && pready) begin
      check("pready high during APB reset");
    end
  end

  // STATUS WORD CHECKS
  // Each core edge is judged on the word just before it and 1 ps after it, because some tests force these flops
  // while the core clock is stopped. What the core has seen of the APB requests is taken from the bench's
  // synchronizer model.
`ifndef ARM_ACK_PORT
`ifdef RESULT_TAKEN_PORT
  localparam int WORD_BITS = 5;
  localparam int SITUATIONS = 18;
  localparam string WORD_NAMES = "running, result_req, apb_clear_ack, core_clear_req, result_taken";
`else
  localparam int WORD_BITS = 4;
  localparam int SITUATIONS = 8;
  localparam string WORD_NAMES = "running, result_req, apb_clear_ack, core_clear_req";
`endif
  localparam int RUNNING_BIT = WORD_BITS - 1;
  localparam int RESULT_REQ_BIT = WORD_BITS - 2;
  localparam int CLEAR_ACK_BIT = WORD_BITS - 3;
  localparam int CLEAR_REQ_BIT = WORD_BITS - 4;

  logic [WORD_BITS-1:0] status_word;

`ifdef RESULT_TAKEN_PORT
  localparam int TAKEN_BIT = 0;

  assign status_word = {occasion_running, result_req, apb_clear_ack, core_clear_req, result_taken};
`else
  assign status_word = {occasion_running, result_req, apb_clear_ack, core_clear_req};
`endif

  // Situations that the rules are about, each with the runs that must meet it: the directed run, and every run of
  // the random resets. The random resets meet the last five only now and then, so the directed run sets them up.
  typedef struct {
    string name;
    bit    directed;
    bit    resets;
  } situation_t;

  situation_t status_situations[SITUATIONS];
  int         status_cover[SITUATIONS];
  int         status_breaches[string];

  // A rule that a design breaks on every edge would flood the log, so each rule reports its first ten breaches
  function automatic void status_fail(input string rule, input string detail);
    if (!status_breaches.exists(rule)) begin
      status_breaches[rule] = 0;
    end
    status_breaches[rule]++;
    if (status_breaches[rule] <= 10) begin
      fail({rule, detail});
    end else begin
      failures++;
    end
  endfunction

  // No run meets "arm request holds running", since the core sees the arm request low before an occasion can end,
  // nor "result_taken holds running". A fall can hold result_taken off on the edge of L1's transfer only, so it rises
  // on the next edge at the latest, while running falls two edges after the transfer at the earliest.
  initial begin
    status_situations[0] = '{"core reset meets result_req", 1'b1, 1'b1};
    status_situations[1] = '{"core reset meets running", 1'b1, 1'b1};
    status_situations[2] = '{"core reset meets apb_clear_ack", 1'b1, 1'b1};
    status_situations[3] = '{"core reset drops apb_clear_ack", 1'b1, 1'b1};
    status_situations[4] = '{"APB clear request meets result_req", 1'b1, 1'b1};
    status_situations[5] = '{"APB clear request holds core_clear_req", 1'b1, 1'b1};
    status_situations[6] = '{"APB clear request holds running", 1'b1, 1'b1};
    status_situations[7] = '{"arm request holds running", 1'b0, 1'b0};
`ifdef RESULT_TAKEN_PORT
    status_situations[8] = '{"core reset meets result_taken", 1'b1, 1'b1};
    status_situations[9] = '{"core reset holds result_taken", 1'b1, 1'b1};
    status_situations[10] = '{"core reset acknowledge drops result_taken", 1'b1, 1'b1};
    status_situations[11] = '{"clear request holds result_taken after a core reset", 1'b1, 1'b1};
    status_situations[12] = '{"result_taken holds running", 1'b0, 1'b0};
    status_situations[13] = '{"result_taken rise held off by result_req's fall", 1'b1, 1'b0};
    status_situations[14] = '{"result_taken rise held off by apb_clear_ack's fall", 1'b1, 1'b0};
    status_situations[15] = '{"result_taken fall held off by a rise", 1'b1, 1'b0};
    status_situations[16] = '{"L1 transfer on the first core reset edge", 1'b1, 1'b0};
    status_situations[17] = '{"first core reset edge shows a held-off take", 1'b1, 1'b0};
`endif
    foreach (status_cover[i]) begin
      status_cover[i] = 0;
    end
  end

`ifdef RESULT_TAKEN_PORT
  // L1 has taken this occasion's result: a transfer in DELIVER outside a core reset since the last accept
  bit l1_took_result;

  initial begin
    l1_took_result = 1'b0;
  end
`endif

  always @(posedge core_clk) begin
    logic [WORD_BITS-1:0] old_word;
    logic [WORD_BITS-1:0] new_word;
    logic [WORD_BITS-1:0] rose;
    logic [WORD_BITS-1:0] fell;
    logic [WORD_BITS-1:0] reset_word;      // what a core reset edge leaves
    logic [WORD_BITS-1:0] reset_bits;      // the bits that reset_word judges
    logic                 in_reset;
    logic                 arm_seen;
    logic                 apb_clear_seen;
    logic                 core_ack_seen;
    logic                 idle;
    bit [SITUATIONS-1:0]  met;
`ifdef RESULT_TAKEN_PORT
    logic                 transfer;
    logic                 take;
    logic                 took;
    logic                 accepted;
    logic                 clear_waits;     // clear request up, acknowledge not yet seen
    logic                 unshown;         // reset edge with L1's take not yet in result_taken
`endif

    old_word = status_word;
    in_reset = !core_rst_n;
    arm_seen = u_occ.u_arm_req_sync.q;
    apb_clear_seen = u_occ.u_apb_clear_req_sync.q;
    core_ack_seen = u_occ.u_core_clear_ack_sync.q;
    idle = (u_occ.state == 3'd0);
`ifdef RESULT_TAKEN_PORT
    transfer = l1_valid && l1_ready;
    take = !in_reset && transfer && (u_occ.state == 3'd5);
    took = l1_took_result || take;
    unshown = in_reset && !old_word[CLEAR_REQ_BIT] && !old_word[TAKEN_BIT]
              && (l1_took_result || (transfer && (u_occ.state == 3'd5)));
    accepted = !in_reset && u_occ.accept;
    clear_waits = old_word[CLEAR_REQ_BIT] && !core_ack_seen;
`endif
    #1;
    new_word = status_word;
    rose = new_word & ~old_word;
    fell = old_word & ~new_word;

    // Reset edges
    // Before the clear request a reset edge raises it and holds the rest. With L1's take unshown it raises
    // result_taken instead, and the clear request follows on the next edge. After the clear request the word drops
    // to the request alone, and result_taken is judged on its own below.
    reset_word = old_word[CLEAR_REQ_BIT] ? '0 : old_word;
    reset_word[CLEAR_REQ_BIT] = 1'b1;
    reset_bits = '1;
`ifdef RESULT_TAKEN_PORT
    if (unshown) begin
      reset_word = old_word;
      reset_word[TAKEN_BIT] = 1'b1;
    end
    reset_bits[TAKEN_BIT] = !old_word[CLEAR_REQ_BIT];
`endif

    if (checking) begin
      // Rules
      if ((|rose) && (|fell)) begin
        status_fail("status word rose and fell on one core edge",
                    $sformatf(": rose %b, fell %b (%s)", rose, fell, WORD_NAMES));
      end
      if (fell[CLEAR_REQ_BIT] && rose[CLEAR_ACK_BIT]) begin
        status_fail("core_clear_req fell on the edge that raised apb_clear_ack", "");
      end
      if (in_reset && !old_word[CLEAR_REQ_BIT] && ((new_word ^ reset_word) & reset_bits) != '0) begin
        status_fail("core reset edge before the clear request took the status word",
                    $sformatf(" from %b to %b, expected %b", old_word, new_word, reset_word));
      end
      if (in_reset && old_word[CLEAR_REQ_BIT] && ((new_word ^ reset_word) & reset_bits) != '0) begin
        status_fail("core reset edge after the clear request took the status word",
                    $sformatf(" from %b to %b", old_word, new_word));
      end
      if (!in_reset && fell[CLEAR_REQ_BIT] && apb_clear_seen) begin
        status_fail("core_clear_req fell while the core saw the APB clear request", "");
      end
      if (!in_reset && fell[RUNNING_BIT] && apb_clear_seen) begin
        status_fail("running fell while the core saw the APB clear request", "");
      end
      if (!in_reset && fell[RUNNING_BIT] && arm_seen) begin
        status_fail("running fell before the core had seen the arm request low", "");
      end
      if (rose[CLEAR_ACK_BIT] && (in_reset || old_word[RESULT_REQ_BIT])) begin
        status_fail("apb_clear_ack rose in a core reset or with result_req",
                    $sformatf(": result_req %0b before the edge, core reset %0b", old_word[RESULT_REQ_BIT], in_reset));
      end
`ifdef RESULT_TAKEN_PORT
      if (in_reset && rose[TAKEN_BIT] && !unshown) begin
        status_fail("result_taken rose in a core reset with no take to show", "");
      end
      if (in_reset && fell[TAKEN_BIT] && !(old_word[CLEAR_REQ_BIT] && core_ack_seen)) begin
        status_fail("result_taken fell in a core reset before the core saw its acknowledge",
                    $sformatf(" (core_clear_req %0b)", old_word[CLEAR_REQ_BIT]));
      end
      if (in_reset && old_word[CLEAR_REQ_BIT] && core_ack_seen && new_word[TAKEN_BIT]) begin
        status_fail("result_taken held in a core reset after the core saw its acknowledge", "");
      end
      if (!in_reset && fell[TAKEN_BIT] && clear_waits) begin
        status_fail("result_taken fell while core_clear_req waited for its acknowledge", "");
      end
      if (!in_reset && rose[TAKEN_BIT] && !took) begin
        status_fail("result_taken rose with no L1 transfer in this occasion", "");
      end
      if (!in_reset && fell[TAKEN_BIT] && took) begin
        status_fail("result_taken fell while L1's transfer of this occasion stands", "");
      end
      if (!in_reset && took && !old_word[TAKEN_BIT] && !new_word[TAKEN_BIT] && !(|fell)) begin
        status_fail("result_taken held low after L1's transfer on an edge on which no other bit fell", "");
      end
      if (!in_reset && !took && old_word[TAKEN_BIT] && new_word[TAKEN_BIT] && !(|rose) && !clear_waits) begin
        status_fail("result_taken held with no L1 transfer to show on an edge on which no other bit rose", "");
      end
      if (!in_reset && fell[RUNNING_BIT] && took && !old_word[TAKEN_BIT]) begin
        status_fail("running fell after L1's transfer while result_taken was low", "");
      end
`endif

      // Coverage
      met = '0;
      met[0] = in_reset && !old_word[CLEAR_REQ_BIT] && old_word[RESULT_REQ_BIT];
      met[1] = in_reset && !old_word[CLEAR_REQ_BIT] && old_word[RUNNING_BIT];
      met[2] = in_reset && !old_word[CLEAR_REQ_BIT] && old_word[CLEAR_ACK_BIT];
      met[3] = in_reset && old_word[CLEAR_REQ_BIT] && old_word[CLEAR_ACK_BIT];
      met[4] = !in_reset && apb_clear_seen && old_word[RESULT_REQ_BIT];
      met[5] = !in_reset && apb_clear_seen && core_ack_seen && old_word[CLEAR_REQ_BIT];
      met[6] = !in_reset && apb_clear_seen && !arm_seen && idle && old_word[RUNNING_BIT];
      met[7] = !in_reset && arm_seen && idle && old_word[RUNNING_BIT];
`ifdef RESULT_TAKEN_PORT
      met[8] = in_reset && !old_word[CLEAR_REQ_BIT] && old_word[TAKEN_BIT];
      met[9] = in_reset && old_word[CLEAR_REQ_BIT] && !core_ack_seen && old_word[TAKEN_BIT];
      met[10] = in_reset && old_word[CLEAR_REQ_BIT] && core_ack_seen && old_word[TAKEN_BIT];
      met[11] = !in_reset && clear_waits && old_word[TAKEN_BIT];
      met[12] = !in_reset && took && !old_word[TAKEN_BIT] && idle && !arm_seen && !apb_clear_seen
                && old_word[RUNNING_BIT];
      met[13] = !in_reset && took && !old_word[TAKEN_BIT] && fell[RESULT_REQ_BIT];
      met[14] = !in_reset && took && !old_word[TAKEN_BIT] && fell[CLEAR_ACK_BIT];
      met[15] = !in_reset && !took && old_word[TAKEN_BIT] && (|rose) && !clear_waits;
      met[16] = in_reset && !old_word[CLEAR_REQ_BIT] && transfer;
      met[17] = unshown && l1_took_result;
`endif
      foreach (status_cover[i]) begin
        status_cover[i] += int'(met[i]);
      end
    end

`ifdef RESULT_TAKEN_PORT
    if (in_reset || accepted) begin
      l1_took_result = 1'b0;
    end else if (take) begin
      l1_took_result = 1'b1;
    end
`endif
  end

  function automatic void report_status_word(input string run);
    foreach (status_breaches[rule]) begin
      $display("status word: %0d breaches of '%s'", status_breaches[rule], rule);
    end
    for (int i = 0; i < SITUATIONS; i++) begin
      $display("status word: %0d edges with %s", status_cover[i], status_situations[i].name);
      if (status_cover[i] == 0 && ((run == "all" && status_situations[i].directed)
                                   || (run == "resets" && status_situations[i].resets))) begin
        fail($sformatf("no edge with %s", status_situations[i].name));
      end
    end
  endfunction
`else
  function automatic void report_status_word(input string run);
  endfunction
`endif

  // MAIN
  initial begin
    string selected;
    failures = 0;
    checking = 1'b0;
    test_name = "setup";
    core_rst_raw = 1'b1;
    apb_rst_raw = 1'b1;
    if (!$value$plusargs("test=%s", selected)) begin
      selected = "all";
    end
    #20000;
    @(posedge apb_clk);
    #100;
    if (selected == "random0") begin
      test_random_start(0);
    end else if (selected == "random1") begin
      test_random_start(1);
    end else if (selected == "random2") begin
      test_random_start(2);
    end else if (selected == "resets") begin
      fork
        apb_reset(16);
        core_reset(16);
      join
      checking = 1'b1;
      test_random_resets();
    end else begin
      fork
        apb_reset(16);
        core_reset(16);
      join
      checking = 1'b1;
      test_reset_values();
      test_read_back();
      test_range_checks();
      test_fir();
      test_occasions();
      test_errors();
      test_write_after_arm();
      test_l1_stall();
      test_core_reset();
      test_reset_after_take();
      test_apb_reset_sleep();
      test_reset_offsets();
      test_result_poll();
      test_power_up_order();
      test_status_word();
    end
    report_status_word(selected);
    if (failures == 0) begin
      $display("PASS %s", selected);
      $finish;
    end else begin
      $fatal(1, "FAILED %s: %0d failures", selected, failures);
    end
  end

  initial begin
    #2000000000;
    $fatal(1, "FAILED: time-out in %s", test_name);
  end

endmodule
