module wus_tb;

  import wus_tb_pkg::*;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        lane0_clk;
  logic        lane0_rst_n;
  logic [1:0]  lane0_data;
  logic        lane0_frame;
  logic        lane1_clk;
  logic        lane1_rst_n;
  logic [1:0]  lane1_data;
  logic        lane1_frame;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        l1_valid;
  logic        l1_ready;
  logic        l1_detected;
  logic        l1_wake;
  logic [4:0]  l1_dormancy;
  logic        l1_error;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // DESIGN
  wus_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane0_clk),
    .lane0_rst_n (lane0_rst_n),
    .lane0_data  (lane0_data),
    .lane0_frame (lane0_frame),
    .lane1_clk   (lane1_clk),
    .lane1_rst_n (lane1_rst_n),
    .lane1_data  (lane1_data),
    .lane1_frame (lane1_frame),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .l1_valid    (l1_valid),
    .l1_ready    (l1_ready),
    .l1_detected (l1_detected),
    .l1_wake     (l1_wake),
    .l1_dormancy (l1_dormancy),
    .l1_error    (l1_error),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // STIMULUS
  longint core_cycle;

  wus_lane_source lane0_source (
    .lane_clk   (lane0_clk),
    .lane_data  (lane0_data),
    .lane_frame (lane0_frame),
    .core_cycle (core_cycle)
  );

  wus_lane_source lane1_source (
    .lane_clk   (lane1_clk),
    .lane_data  (lane1_data),
    .lane_frame (lane1_frame),
    .core_cycle (core_cycle)
  );

  wus_apb_master apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CLOCKS
  int core_period_ps;
  int core_high_ps;
  int core_low_ps;
  bit core_running;
  int apb_phase_ps;

  initial begin
    core_clk = 1'b0;
    core_cycle = 0;
    wait (core_running);
    forever begin
      if (!core_running) begin
        wait (core_running);
      end
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      core_cycle++;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    wait (core_running);
    #(apb_phase_ps * 1ps);
    forever begin
      #2500ps;
      apb_clk = 1'b1;
      #2500ps;
      apb_clk = 1'b0;
    end
  end

  // CHECKS
  string run_name;
  string test_list[$];
  string test_name;
  int    checks_passed;
  int    checks_failed;
  bit    test_known;

  function automatic void fail(input string text);
    checks_failed++;
    if (checks_failed <= 300) begin
      $display("CHECK FAIL [%s] at %0d core cycles: %s", test_name, core_cycle, text);
    end
  endfunction

  function automatic void check(input bit condition, input string text);
    if (condition) begin
      checks_passed++;
    end else begin
      fail(text);
    end
  endfunction

  // FIGURES
  int max_wake_latency = -1;
  int max_candidate_cycles = -1;
  longint workload_cycles = -1;

  task automatic finish_run();
    if (max_wake_latency >= 0) begin
      $display("FIGURE wake_latency_cycles %0d", max_wake_latency);
    end
    if (max_candidate_cycles >= 0) begin
      $display("FIGURE candidate_cycles %0d", max_candidate_cycles);
    end
    if (workload_cycles >= 0) begin
      $display("FIGURE cycles %0d", workload_cycles);
    end
    $display("CHECKS passed %0d failed %0d", checks_passed, checks_failed);
    if (!test_known) begin
      $display("no test named '%s'", test_name);
    end
    if (checks_failed == 0 && test_known && checks_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // L1 MONITOR
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  typedef struct {
    l1_result_t result;
    longint     valid_cycle;
    longint     take_cycle;
  } taken_t;

  taken_t     taken[$];
  int         taken_count;
  int         ready_mode;
  bit         monitors_on;
  bit         reset_done;
  bit         l1_was_valid;
  bit         l1_holding;
  l1_result_t l1_held;
  longint     l1_valid_cycle;
  int         core_reset_age;

  initial begin
    l1_ready = 1'b0;
    forever begin
      l1_result_t current;
      logic       valid;
      @(negedge core_clk);
      case (ready_mode)
        READY_HIGH:   l1_ready = 1'b1;
        READY_RANDOM: l1_ready = ($urandom_range(0, 3) != 0);
        default:      l1_ready = 1'b0;
      endcase
      #1ps;
      valid = l1_valid;
      current = {l1_detected, l1_wake, l1_dormancy, l1_error};
      core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
      if (monitors_on) begin
        if (core_reset_age >= 4 && valid !== 1'b0) begin
          fail("l1_valid is not low during core reset");
        end
        if (reset_done && $isunknown(valid)) begin
          fail("l1_valid is unknown");
        end
        if (valid === 1'b1 && $isunknown(current)) begin
          fail("L1 result has unknown bits while l1_valid is high");
        end
        if (l1_holding && core_rst_n) begin
          if (valid !== 1'b1) begin
            fail("l1_valid fell before l1_ready");
          end else if (current !== l1_held) begin
            fail($sformatf("L1 result changed while held: %s, then %s", result_text(l1_held), result_text(current)));
          end
        end
      end
      if (valid === 1'b1 && !l1_was_valid) begin
        l1_valid_cycle = core_cycle;
      end
      l1_was_valid = (valid === 1'b1);
      l1_holding = 1'b0;
      if (valid === 1'b1 && core_rst_n) begin
        if (l1_ready) begin
          taken_t item;
          item.result = current;
          item.valid_cycle = l1_valid_cycle;
          item.take_cycle = core_cycle + 1;
          taken.push_back(item);
          taken_count++;
        end else begin
          l1_holding = 1'b1;
          l1_held = current;
        end
      end
    end
  end

  // APB MONITOR
  int apb_reset_age;

  initial begin
    forever begin
      @(negedge apb_clk);
      #1ps;
      apb_reset_age = apb_rst_n ? 0 : apb_reset_age + 1;
      if (monitors_on && apb_reset_age >= 4 && apb_pready !== 1'b0) begin
        fail("apb_pready is not low during APB reset");
      end
      if (monitors_on && reset_done && $isunknown(apb_pready)) begin
        fail("apb_pready is unknown");
      end
    end
  end

  // APB ACCESS
  bit strict_wait = 1'b1;

  event service_request;
  event service_done;

  // One process runs every transfer, so that callers stay small
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] value;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int           apb_issued;
  int           apb_completed;
  logic [31:0]  apb_read_data;
  logic         apb_error;
  int           apb_status;

  initial begin
    forever begin
      apb_request_t request;
      while (apb_issued == apb_completed) begin
        @(service_request);
      end
      request = apb_requests.pop_front();
      apb.transfer(request.write, request.address, request.value, apb_read_data, apb_error, apb_status);
      if (apb_status == APB_DONE && strict_wait && apb.wait_states != 0) begin
        fail($sformatf("%0d wait states on %s of %03h", apb.wait_states, request.write ? "write" : "read",
                       request.address));
      end
      if (apb_status == APB_DONE && $isunknown({apb_error, request.write ? 32'h0 : apb_read_data})) begin
        fail($sformatf("unknown response bits on %s of %03h", request.write ? "write" : "read", request.address));
      end
      apb_completed++;
      -> service_done;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_data, output logic error, output int status);
    int ticket;
    apb_requests.push_back('{write: write, address: address, value: value});
    apb_issued++;
    ticket = apb_issued;
    -> service_request;
    while (apb_completed != ticket) begin
      @(service_done);
    end
    read_data = apb_read_data;
    error = apb_error;
    status = apb_status;
  endtask

  task automatic apb_write_body(input logic [11:0] address, input logic [31:0] value, input bit expect_error,
                           input string what);
    logic [31:0] unused;
    logic        error;
    int          status;
    apb_access(1'b1, address, value, unused, error, status);
    if (status != APB_DONE) begin
      fail($sformatf("%s: write %03h = %08h did not complete", what, address, value));
      return;
    end
    check(error === expect_error, $sformatf("%s: write %03h = %08h got pslverr %0d, expected %0d", what, address,
                                            value, error, expect_error));
  endtask

  task automatic apb_read_body(input logic [11:0] address, output logic [31:0] value, input bit expect_error,
                          input string what);
    logic error;
    int   status;
    apb_access(1'b0, address, 32'h0, value, error, status);
    if (status != APB_DONE) begin
      fail($sformatf("%s: read %03h did not complete", what, address));
      value = 32'hDEAD_BEEF;
      return;
    end
    check(error === expect_error, $sformatf("%s: read %03h got pslverr %0d, expected %0d", what, address, error,
                                            expect_error));
  endtask

  task automatic apb_expect_body(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    apb_read(address, value, 1'b0, what);
    check((value & mask) === (expected & mask), $sformatf("%s: %03h reads %08h, expected %08h (mask %08h)", what,
                                                          address, value, expected, mask));
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) begin
      @(negedge apb_clk);
    end
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic lane_reset(input int lane, input int cycles);
    if (lane == 0) begin
      lane0_rst_n = 1'b0;
      repeat (cycles) begin
        @(posedge lane0_clk);
      end
      @(negedge lane0_clk);
      lane0_rst_n = 1'b1;
    end else begin
      lane1_rst_n = 1'b0;
      repeat (cycles) begin
        @(posedge lane1_clk);
      end
      @(negedge lane1_clk);
      lane1_rst_n = 1'b1;
    end
  endtask

  task automatic apb_reset(input int cycles);
    apb_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge apb_clk);
    end
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  // All four together, each for its own minimum
  task automatic reset_all(input int cycles);
    fork
      core_reset(cycles);
      lane_reset(0, cycles);
      lane_reset(1, cycles);
      apb_reset(cycles);
    join
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  // CASES
  string       case_root = "tests/cases";
  string       case_name;
  logic [47:0] case_writes[0:255];
  int          case_write_count;
  logic [31:0] case_lane0[0:2047];
  logic [31:0] case_lane1[0:2047];
  logic [31:0] case_expect[0:15];
  int          case_n_rb;
  l1_result_t  case_result;
  int          case_candidate;
  logic [15:0] case_frequency;
  logic [31:0] case_dci;
  logic [31:0] case_cand[8];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case_body(input string name, output bit ok);
    string folder;
    int    lines;
    ok = 1'b0;
    case_name = name;
    folder = {case_root, "/", name};
    foreach (case_writes[i]) begin
      case_writes[i] = '1;
    end
    foreach (case_lane0[i]) begin
      case_lane0[i] = '1;
      case_lane1[i] = '1;
    end
    foreach (case_expect[i]) begin
      case_expect[i] = '1;
    end
    if (!file_exists({folder, "/apb.hex"}) || !file_exists({folder, "/lane0.hex"})
        || !file_exists({folder, "/lane1.hex"}) || !file_exists({folder, "/expect.hex"})) begin
      fail($sformatf("case %s: a file is missing in %s", name, folder));
      return;
    end
    $readmemh({folder, "/apb.hex"}, case_writes);
    $readmemh({folder, "/lane0.hex"}, case_lane0);
    $readmemh({folder, "/lane1.hex"}, case_lane1);
    $readmemh({folder, "/expect.hex"}, case_expect);

    // Configuration image
    case_write_count = 0;
    case_n_rb = 0;
    case_dci = 0;
    foreach (case_cand[c]) begin
      case_cand[c] = 32'h2;
    end
    while (case_write_count < 256 && case_writes[case_write_count] !== '1) begin
      logic [11:0] address;
      logic [31:0] data;
      address = case_writes[case_write_count][43:32];
      data = case_writes[case_write_count][31:0];
      if (address == CORESET_ADDRESS) begin
        case_n_rb = int'(data[5:0]);
      end
      if (address == DCI_ADDRESS) begin
        case_dci = data;
      end
      if (address >= CAND_ADDRESS && address < RESULT_ADDRESS) begin
        case_cand[(address - CAND_ADDRESS) / 4] = data;
      end
      case_write_count++;
    end
    if (case_write_count == 0 || case_n_rb < 2 || case_n_rb > 32) begin
      fail($sformatf("case %s: apb.hex has %0d writes and n_rb %0d", name, case_write_count, case_n_rb));
      return;
    end

    // Lanes: three symbols of 12 n_rb REs, first flag on each symbol's RE 0
    for (int lane = 0; lane < 2; lane++) begin
      lines = 0;
      while (lines < 2048 && (lane == 0 ? case_lane0[lines] : case_lane1[lines]) !== '1) begin
        logic [31:0] word;
        word = lane == 0 ? case_lane0[lines] : case_lane1[lines];
        if (word[24] != (lines % (12 * case_n_rb) == 0)) begin
          fail($sformatf("case %s: lane%0d.hex line %0d has first = %0d", name, lane, lines + 1, word[24]));
          return;
        end
        lines++;
      end
      if (lines != 36 * case_n_rb) begin
        fail($sformatf("case %s: lane%0d.hex has %0d REs, expected %0d", name, lane, lines, 36 * case_n_rb));
        return;
      end
    end

    // Expected outcome
    for (int i = 0; i < 6; i++) begin
      if (case_expect[i] === '1) begin
        fail($sformatf("case %s: expect.hex has fewer than six lines", name));
        return;
      end
    end
    case_result.detected = case_expect[0][0];
    case_result.wake = case_expect[1][0];
    case_result.dormancy = case_expect[2][4:0];
    case_candidate = case_expect[3];
    case_frequency = case_expect[4][15:0];
    case_result.error = case_expect[5][0];
    ok = 1'b1;
  endtask

  // Candidates cleared first, so that an entry left from an earlier occasion cannot pass
  task automatic program_case_body(input int fir_junk);
    for (int c = 0; c < 8; c++) begin
      apb_write(cand_address(c), 32'h2, 1'b0, "clear candidate");
    end
    repeat (fir_junk) begin
      apb_write(FIR_COEF_ADDRESS, {20'h0, 12'($urandom)}, 1'b0, "FIR coefficient ahead of the case's five");
    end
    for (int i = 0; i < case_write_count; i++) begin
      apb_write(case_writes[i][43:32], case_writes[i][31:0], 1'b0, $sformatf("case %s configuration", case_name));
    end
  endtask

  int symbol_gap = 24;

  task automatic queue_case_symbol_body(input int symbol, input bit [1:0] lanes);
    int first;
    first = 12 * case_n_rb * symbol;
    for (int k = 0; k < 12 * case_n_rb; k++) begin
      if (lanes[0]) begin
        lane0_source.push_re(case_lane0[first + k][24], case_lane0[first + k][23:0]);
      end
      if (lanes[1]) begin
        lane1_source.push_re(case_lane1[first + k][24], case_lane1[first + k][23:0]);
      end
    end
  endtask

  task automatic queue_idle(input int cycles);
    lane0_source.push_idle(cycles);
    lane1_source.push_idle(cycles);
  endtask

  int arm_lead = 64;
  int lane1_delay = 0;  // lane cycles that lane 1 runs behind lane 0

  task automatic queue_case_lanes_body();
    queue_idle(arm_lead);
    lane1_source.push_idle(lane1_delay);
    for (int s = 0; s < 3; s++) begin
      queue_case_symbol(s, 2'b11);
      queue_idle(symbol_gap + $urandom_range(0, 8));
    end
  endtask

  // Random REs, both lanes in step
  task automatic queue_random_symbol_body(input int n_rb, input bit [1:0] lanes);
    for (int k = 0; k < 12 * n_rb; k++) begin
      if (lanes[0]) begin
        lane0_source.push_re(k == 0, 24'($urandom));
      end
      if (lanes[1]) begin
        lane1_source.push_re(k == 0, 24'($urandom));
      end
    end
  endtask

  task automatic queue_random_lanes_body(input int n_rb);
    queue_idle(arm_lead);
    for (int s = 0; s < 3; s++) begin
      queue_random_symbol(n_rb, 2'b11);
      queue_idle(symbol_gap);
    end
  endtask

  task automatic lanes_drained();
    fork
      lane0_source.wait_drained();
      lane1_source.wait_drained();
    join
  endtask

  // Occasion without candidates: its outcome needs no model
  task automatic program_empty_body(input int n_rb, input bit default_wake);
    apb_write(CORESET_ADDRESS, 32'(n_rb) | 32'h200, 1'b0, "empty occasion CORESET");
    apb_write(DCI_ADDRESS, 32'd20 | (32'(default_wake) << 24), 1'b0, "empty occasion DCI");
    for (int c = 0; c < 8; c++) begin
      apb_write(cand_address(c), 32'h2, 1'b0, "empty occasion candidates");
    end
    case_result = '{detected: 1'b0, wake: default_wake, dormancy: 5'd0, error: 1'b0};
  endtask

  // OCCASIONS
  task automatic wait_result_body(output taken_t item, output bit ok, input int timeout_cycles, input string what);
    longint start;
    start = core_cycle;
    ok = 1'b0;
    while (taken.size() == 0 && core_cycle - start < longint'(timeout_cycles)) begin
      @(negedge core_clk);
    end
    if (taken.size() == 0) begin
      fail($sformatf("%s: no L1 result within %0d core cycles", what, timeout_cycles));
      return;
    end
    item = taken.pop_front();
    ok = 1'b1;
  endtask

  task automatic expect_no_result_body(input int cycles, input string what);
    core_wait(cycles);
    check(taken.size() == 0, $sformatf("%s: %0d unexpected L1 results", what, taken.size()));
    taken.delete();
  endtask

  task automatic check_l1(input taken_t item, input l1_result_t expected, input string what);
    check(item.result === expected, $sformatf("%s: L1 result %s, expected %s", what, result_text(item.result),
                                              result_text(expected)));
  endtask

  // Latency from the last RE's last edge at the pins to l1_valid
  task automatic record_latency_body(input taken_t item, input string what);
    longint last;
    int     latency;
    last = lane0_source.last_data_cycle > lane1_source.last_data_cycle ? lane0_source.last_data_cycle
                                                                        : lane1_source.last_data_cycle;
    latency = int'(item.valid_cycle - last);
    check(latency > 0, $sformatf("%s: l1_valid came %0d cycles before the last RE", what, -latency));
    check(latency <= WAKE_LATENCY_BOUND, $sformatf("%s: wake latency %0d cycles, bound %0d", what, latency,
                                                   WAKE_LATENCY_BOUND));
    if (latency > max_wake_latency) begin
      max_wake_latency = latency;
    end
    $display("[%s] %s: wake latency %0d core cycles", test_name, what, latency);
  endtask

  task automatic wait_status_body(input int bit_index, input bit level, input int timeout_cycles, output bit ok);
    logic [31:0] status;
    ok = 1'b0;
    for (int i = 0; i < timeout_cycles; i++) begin
      apb_read(STATUS_ADDRESS, status, 1'b0, "STATUS poll");
      if (status[bit_index] === level) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_idle_body(input string what);
    bit ok;
    wait_status(0, 1'b0, 100, ok);
    check(ok, $sformatf("%s: STATUS.busy still set", what));
  endtask

  // RESULT after an occasion, then read again to see it cleared
  task automatic check_result_register_body(input l1_result_t expected, input int candidate, input string what);
    bit          ok;
    logic [31:0] value;
    wait_status(1, 1'b1, 100, ok);
    check(ok, $sformatf("%s: STATUS.result_valid never set", what));
    apb_read(RESULT_ADDRESS, value, 1'b0, "RESULT");
    check(value[0] === 1'b1, $sformatf("%s: RESULT.valid is 0 (%08h)", what, value));
    check({value[1], value[2], value[7:3], value[11]} === expected,
          $sformatf("%s: RESULT %08h, expected %s", what, value, result_text(expected)));
    if (candidate >= 0) begin
      check(value[10:8] === 3'(candidate), $sformatf("%s: RESULT.candidate %0d, expected %0d", what, value[10:8],
                                                     candidate));
    end else if (expected.detected === 1'b0) begin
      check(value[10:8] === 3'd0, $sformatf("%s: RESULT.candidate %0d with nothing passed, expected 0", what,
                                            value[10:8]));
    end
    apb_read(RESULT_ADDRESS, value, 1'b0, "RESULT again");
    check(value[0] === 1'b0, $sformatf("%s: RESULT.valid not cleared by the read (%08h)", what, value));
    apb_expect(STATUS_ADDRESS, 32'h0, 32'h2, $sformatf("%s: STATUS.result_valid after the read", what));
  endtask

  task automatic record_candidate_cycles_body(input string what);
    logic [31:0] value;
    apb_read(CANDIDATE_CYCLES_ADDRESS, value, 1'b0, "CANDIDATE_CYCLES");
    check(int'(value[15:0]) <= CANDIDATE_CYCLES_BOUND, $sformatf("%s: CANDIDATE_CYCLES %0d, bound %0d", what, value[15:0],
                                                            CANDIDATE_CYCLES_BOUND));
    check(value[15:0] > 0, $sformatf("%s: CANDIDATE_CYCLES is 0 after decoding", what));
    if (int'(value[15:0]) > max_candidate_cycles) begin
      max_candidate_cycles = int'(value[15:0]);
    end
    $display("[%s] %s: CANDIDATE_CYCLES %0d", test_name, what, value[15:0]);
  endtask

  function automatic bit any_candidate_enabled();
    foreach (case_cand[c]) begin
      if (case_cand[c][0]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  longint first_arm_cycle = -1;
  longint last_take_cycle = -1;

  // One whole occasion of a case from its files, checked against expect.hex
  task automatic run_case_body(input string name, input int fir_junk);
    bit ok;
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    program_case(fir_junk);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {name, " ARM"});
    complete_case(name);
  endtask

  // The lanes and the checks of an armed case
  task automatic complete_case_body(input string name);
    bit     ok;
    taken_t item;
    longint start;
    start = core_cycle;
    if (first_arm_cycle < 0) begin
      first_arm_cycle = start;
    end
    queue_case_lanes();
    wait_result(item, ok, 40000 + 600 * case_n_rb, name);
    if (ok) begin
      last_take_cycle = item.take_cycle;
      check_l1(item, case_result, name);
      explain_abort(item, name);
      record_latency(item, name);
      check_result_register(case_result, case_result.detected ? case_candidate : -1, name);
      apb_expect(FREQUENCY_OUT_ADDRESS, 32'(case_frequency), 32'hFFFF, {name, " FREQUENCY_OUT"});
      if (any_candidate_enabled() && item.result.error === 1'b0) begin
        record_candidate_cycles(name);
      end
      wait_idle(name);
    end
    lanes_drained();
    $display("[%s] case %s: %0d core cycles from its lanes", test_name, name, core_cycle - start);
  endtask

  // Empty occasion: random REs and no enabled candidate
  task automatic run_empty_body(input int n_rb, input string what);
    bit     ok;
    bit     wake;
    taken_t item;
    wake = 1'($urandom);
    program_empty(n_rb, wake);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, " ARM"});
    queue_random_lanes(n_rb);
    wait_result(item, ok, 20000, what);
    if (ok) begin
      check_l1(item, case_result, what);
      record_latency(item, what);
      check_result_register(case_result, -1, what);
      wait_idle(what);
    end
    lanes_drained();
  endtask

  // After a disturbance the block must settle in one of two states: idle, or running an occasion whose
  // lanes have yet to come. Either way the next occasion must complete with the right result.
  task automatic recover_and_run_body(input string what);
    logic [31:0] status;
    bit          ok;
    bit          wake;
    taken_t      item;
    apb_idle(40);
    apb_read(STATUS_ADDRESS, status, 1'b0, {what, " STATUS"});
    wake = 1'($urandom);

    // A running occasion keeps the copy of the last empty configuration, so case_result stays
    if (status[0] !== 1'b1) begin
      program_empty(2, wake);
      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, " ARM"});
    end
    queue_random_lanes(2);
    wait_result(item, ok, 20000, what);
    if (ok) begin
      check_l1(item, case_result, what);
      wait_idle(what);
      wait_status(1, 1'b1, 100, ok);
      check(ok, $sformatf("%s: STATUS.result_valid never set", what));
      apb_read(RESULT_ADDRESS, status, 1'b0, {what, " RESULT"});
      check(status[0] === 1'b1 && {status[1], status[2], status[7:3], status[11]} === case_result,
            $sformatf("%s: RESULT %08h after the occasion, expected %s", what, status, result_text(case_result)));
      check(status[10:8] === 3'd0, $sformatf("%s: RESULT.candidate %0d with nothing passed, expected 0", what,
                                             status[10:8]));
    end
    lanes_drained();
    apb_read(RESULT_ADDRESS, status, 1'b0, {what, " RESULT clear"});
  endtask

  // STARTUP
  task automatic startup();
    real period_ns;
    int  seed;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "none";
    end
    split_names(run_name, test_list);
    test_name = run_name;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("symbol_gap=%d", symbol_gap));
    void'($value$plusargs("arm_lead=%d", arm_lead));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    core_period_ps = int'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    apb_phase_ps = $urandom_range(0, 4999);
    lane0_source.phase_ps = $urandom_range(0, 2711);
    lane1_source.phase_ps = $urandom_range(0, 2711);
    $display("[%s] core period %0d ps, lane phases %0d and %0d ps, APB phase %0d ps", test_name, core_period_ps,
             lane0_source.phase_ps, lane1_source.phase_ps, apb_phase_ps);
    $display("[%s] %0d decoder processing elements: CANDIDATE_CYCLES bound %0d, wake latency bound %0d", test_name,
             wus_pkg::DECODER_PES, CANDIDATE_CYCLES_BOUND, WAKE_LATENCY_BOUND);

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    ready_mode = READY_HIGH;
    core_rst_n = 1'b0;
    lane0_rst_n = 1'b0;
    lane1_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_running = 1'b1;
    lane0_source.running = 1'b1;
    lane1_source.running = 1'b1;
    monitors_on = 1'b1;

    // All four resets together, each for its own minimum
    #1ps;
    reset_all(MINIMUM_RESET_CYCLES);
    apb_idle(4);
    reset_done = 1'b1;
    check(l1_valid === 1'b0, $sformatf("l1_valid is %b after reset", l1_valid));
  endtask

  // WATCHDOG
  int watchdog_us;

  // About three times each test's length, in simulated time
  function automatic int default_watchdog_us(input string name);
    case (name)
      "registers":          return 60;
      "arm_check":          return 100;
      "arm_refusal":        return 150;
      "arm_smallest":       return 80;
      "arm_edges":          return 150;
      "worst_case":         return 150;
      "reset_apb":          return 150;
      "lane_clock":         return 150;
      "lane_errors":        return 250;
      "reset_fifo_gap":     return 250;
      "reset_sweep_arm":    return 750;
      "reset_sweep_result": return 500;
      "reset_after_take":   return 2000;
      "workload":           return 600;
      default:              return 400;
    endcase
  endfunction

  // A run of several tests gets the sum of their times
  initial begin
    wait (core_running);
    watchdog_us = 0;
    foreach (test_list[i]) begin
      watchdog_us += default_watchdog_us(test_list[i]);
    end
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
    finish_run();
  end

  // TESTS
  string case_list[$];

  function automatic void split_names(input string text, ref string names[$]);
    string name;
    names.delete();
    name = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(text[i])};
      end
    end
    if (name.len() > 0) begin
      names.push_back(name);
    end
  endfunction

  // +cases=a,b,c replaces a run's list of cases
  task automatic choose_cases(input string defaults[$]);
    string text;
    case_list = defaults;
    if ($value$plusargs("cases=%s", text)) begin
      split_names(text, case_list);
    end
  endtask

  function automatic string chosen_case(input string fallback);
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      name = fallback;
    end
    return name;
  endfunction

  // A legal value with random bits in every field and in the unused bits
  function automatic logic [31:0] legal_value(input logic [11:0] address);
    logic [31:0] value;
    int          payload;
    int          width;
    value = $urandom;
    case (address)
      CORESET_ADDRESS: begin
        value[5:0] = 6'(2 * $urandom_range(1, 16));
        value[11:10] = 2'($urandom_range(0, 2));
        value[24:16] = 9'($urandom_range(0, 274));
      end
      POSITION_ADDRESS: begin
        value[8:0] = 9'($urandom_range(0, 274));
        value[27:24] = 4'($urandom_range(0, 11));
      end
      DCI_ADDRESS: begin
        payload = $urandom_range(12, 140);
        width = $urandom_range(0, 5);
        value[7:0] = 8'(payload);
        value[18:16] = 3'(width);
        value[15:8] = 8'($urandom_range(0, payload - width - 1));
      end
      default: begin
        if (address >= CAND_ADDRESS && address < RESULT_ADDRESS) begin
          value[2:1] = 2'($urandom_range(1, 3));
          value[7:4] = 4'((4 << (value[2:1] - 1)) * $urandom_range(0, 16 / (4 << (value[2:1] - 1)) - 1));
        end
      end
    endcase
    return value;
  endfunction

  task automatic range_case_body(input logic [11:0] address, input logic [31:0] good, input logic [31:0] bad,
                            input string what);
    apb_write(address, good, 1'b0, {what, ", legal value first"});
    apb_write(address, bad, 1'b1, what);
    apb_expect(address, good & writable_mask(address), '1, {what, ", not applied"});
  endtask

  task automatic write_ignoring_response(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    int          status;
    apb_access(1'b1, address, value, unused, error, status);
    check(status == APB_DONE, $sformatf("write %03h did not complete", address));
  endtask

  task automatic wait_l1_valid(input int timeout_cycles, output bit ok);
    longint start;
    start = core_cycle;
    while (!l1_was_valid && core_cycle - start < longint'(timeout_cycles)) begin
      @(negedge core_clk);
    end
    ok = l1_was_valid;
  endtask

  // REGISTERS, RANGE CHECKS, APB RACES AND L1 BACKPRESSURE
  task automatic test_registers();
    logic [11:0] rw_addresses[$];
    logic [11:0] unmapped[$];
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] last_fir;
    bit          ok;
    taken_t      item;

    rw_addresses = '{CORESET_ADDRESS, POSITION_ADDRESS, DMRS_ID_ADDRESS, SCRAMBLING_ADDRESS, PS_RNTI_ADDRESS,
                     DCI_ADDRESS, TIMING_ADDRESS, FREQUENCY_ADDRESS, DEMOD_ADDRESS};
    for (int c = 0; c < 8; c++) begin
      rw_addresses.push_back(cand_address(c));
    end

    // Reset values
    apb_expect(ID_ADDRESS, ID_VALUE, '1, "ID");
    for (int low = 1; low < 4; low++) begin
      apb_expect(ID_ADDRESS | 12'(low), ID_VALUE, '1, "ID with address bits [1:0] set");
    end
    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after reset");
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after reset");
    apb_expect(RESULT_ADDRESS, 32'h0, '1, "RESULT after reset");
    apb_expect(FREQUENCY_OUT_ADDRESS, 32'h0, '1, "FREQUENCY_OUT after reset");
    apb_expect(CANDIDATE_CYCLES_ADDRESS, 32'h0, '1, "CANDIDATE_CYCLES after reset");
    apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, "ARM_REFUSAL after reset");
    apb_expect(FIR_COEF_ADDRESS, 32'h0, 32'hFFF, "FIR_COEF (fir_coef[4]) after reset");
    foreach (rw_addresses[i]) begin
      apb_expect(rw_addresses[i], 32'h0, '1, "reset value");
    end

    // Read-back, random legal values with junk in the unused bits
    repeat (4) begin
      foreach (rw_addresses[i]) begin
        written = legal_value(rw_addresses[i]);
        apb_write(rw_addresses[i], written, 1'b0, "legal value");
        apb_expect(rw_addresses[i], written & writable_mask(rw_addresses[i]), '1, "read-back");
      end
    end
    foreach (rw_addresses[i]) begin
      if (rw_addresses[i] != CORESET_ADDRESS && rw_addresses[i] != POSITION_ADDRESS
          && rw_addresses[i] != DCI_ADDRESS && rw_addresses[i] < CAND_ADDRESS) begin
        apb_write(rw_addresses[i], 32'hFFFF_FFFF, 1'b0, "all ones");
        apb_expect(rw_addresses[i], writable_mask(rw_addresses[i]), '1, "all ones read-back");
      end
    end

    // Range checks, one rule at a time
    range_case(CORESET_ADDRESS, 32'h0000_0008, 32'h0000_0000, "n_rb 0");
    range_case(CORESET_ADDRESS, 32'h0000_0008, 32'h0000_0001, "n_rb 1");
    range_case(CORESET_ADDRESS, 32'h0000_0008, 32'h0000_0003, "n_rb 3, odd");
    range_case(CORESET_ADDRESS, 32'h0000_0008, 32'h0000_001F, "n_rb 31, odd");
    range_case(CORESET_ADDRESS, 32'h0000_0020, 32'h0000_0022, "n_rb 34");
    range_case(CORESET_ADDRESS, 32'h0000_0002, 32'h0000_003E, "n_rb 62");
    range_case(CORESET_ADDRESS, 32'h0000_0B0C, 32'h0000_0F0C, "interleaver_r 3");
    range_case(DCI_ADDRESS, 32'h0003_0728, 32'h0000_000B, "payload_size 11");
    range_case(DCI_ADDRESS, 32'h0000_000C, 32'h0000_008D, "payload_size 141");
    range_case(DCI_ADDRESS, 32'h0000_008C, 32'h0000_00FF, "payload_size 255");
    range_case(DCI_ADDRESS, 32'h0105_0028, 32'h0006_0028, "dormancy_width 6");
    range_case(DCI_ADDRESS, 32'h0005_2228, 32'h0007_0028, "dormancy_width 7");
    range_case(DCI_ADDRESS, 32'h0003_2428, 32'h0003_2528, "ue_position + dormancy_width = payload_size");
    range_case(DCI_ADDRESS, 32'h0000_0B0C, 32'h0000_0C0C, "ue_position = payload_size");
    range_case(DCI_ADDRESS, 32'h0000_3F8C, 32'h0005_C88C, "ue_position past payload_size");
    range_case(cand_address(0), 32'h0000_0003, 32'h0000_0001, "enabled candidate with al 0");
    range_case(cand_address(1), 32'h0000_0043, 32'h0000_0013, "AL 4 at CCE 1");
    range_case(cand_address(2), 32'h0000_0083, 32'h0000_0063, "AL 4 at CCE 6");
    range_case(cand_address(3), 32'h0000_0085, 32'h0000_0045, "AL 8 at CCE 4");
    range_case(cand_address(4), 32'h0000_0005, 32'h0000_00C5, "AL 8 at CCE 12");
    range_case(cand_address(5), 32'h0000_0007, 32'h0000_0087, "AL 16 at CCE 8");

    // A disabled entry is taken whatever its other fields
    apb_write(cand_address(6), 32'h0000_0046, 1'b0, "disabled AL 16 at CCE 4");
    apb_expect(cand_address(6), 32'h0000_0046, '1, "disabled AL 16 at CCE 4, applied");
    apb_write(cand_address(6), 32'h0000_00F0, 1'b0, "disabled al 0 at CCE 15");
    apb_expect(cand_address(6), 32'h0000_00F0, '1, "disabled al 0 at CCE 15, applied");
    apb_write(cand_address(6), 32'h0000_0012, 1'b0, "disabled AL 4 at CCE 1");
    apb_expect(cand_address(6), 32'h0000_0012, '1, "disabled AL 4 at CCE 1, applied");
    range_case(cand_address(6), 32'h0000_0006, 32'h0000_0047, "enabled AL 16 at CCE 4");

    // Random values against the rules
    repeat (24) begin
      logic [11:0] address;
      case ($urandom_range(0, 2))
        0: address = CORESET_ADDRESS;
        1: address = DCI_ADDRESS;
        default: address = cand_address($urandom_range(0, 7));
      endcase
      written = legal_value(address);
      apb_write(address, written, 1'b0, "legal value ahead of a random one");
      value = $urandom;
      if (address == CORESET_ADDRESS) begin
        value[24:16] = 9'($urandom_range(0, 274));
      end
      if (address >= CAND_ADDRESS) begin
        value[0] = ($urandom_range(0, 3) != 0);
      end
      apb_write(address, value, !value_in_range(address, value), $sformatf("random value %08h", value));
      apb_expect(address, (value_in_range(address, value) ? value : written) & writable_mask(address), '1,
                 "random value applied only when legal");
    end

    // Unmapped addresses
    unmapped = '{12'h83C, 12'h068, 12'h06C, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1, "unmapped read");
      check(value === 32'h0, $sformatf("unmapped %03h reads %08h", unmapped[i], value));
      apb_write(unmapped[i], $urandom, 1'b1, "unmapped write");
    end

    // Read-only registers keep their values
    write_ignoring_response(ID_ADDRESS, 32'h0);
    write_ignoring_response(STATUS_ADDRESS, 32'hFFFF_FFFF);
    write_ignoring_response(FREQUENCY_OUT_ADDRESS, 32'hFFFF_FFFF);
    write_ignoring_response(RESULT_ADDRESS, 32'hFFFF_FFFF);
    write_ignoring_response(CANDIDATE_CYCLES_ADDRESS, 32'hFFFF_FFFF);
    apb_write(ARM_REFUSAL_ADDRESS, 32'hFFFF_FFFF, 1'b1, "ARM_REFUSAL write");
    apb_expect(ID_ADDRESS, ID_VALUE, '1, "ID after a write");
    apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, "ARM_REFUSAL after a write");
    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after a write");
    apb_expect(FREQUENCY_OUT_ADDRESS, 32'h0, '1, "FREQUENCY_OUT after a write");
    apb_expect(RESULT_ADDRESS, 32'h0, '1, "RESULT after a write");
    apb_expect(CANDIDATE_CYCLES_ADDRESS, 32'h0, '1, "CANDIDATE_CYCLES after a write");

    // FIR coefficients shift in serially, the last one reads back
    repeat (7) begin
      last_fir = $urandom;
      apb_write(FIR_COEF_ADDRESS, last_fir, 1'b0, "FIR coefficient");
      apb_expect(FIR_COEF_ADDRESS, last_fir, 32'hFFF, "FIR_COEF reads the last coefficient");
    end

    // CTRL without the arm bit arms nothing
    apb_write(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL 0");
    apb_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0, "CTRL without bit 0");
    apb_idle(20);
    apb_expect(STATUS_ADDRESS, 32'h0, 32'h1, "no occasion without the arm bit");
    check(taken.size() == 0, "no L1 result without an arm");

    // Writes right after ARM, and ARM while busy
    program_empty(2, 1'b1);
    written = 32'h0100_0014;
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM");
    apb_write(DCI_ADDRESS, 32'h0000_001E, 1'b1, "configuration write in the cycle after ARM");
    apb_write(CTRL_ADDRESS, 32'h1, 1'b1, "ARM while an arm is pending");
    apb_expect(STATUS_ADDRESS, 32'h1, 32'h1, "busy after ARM");
    apb_write(CORESET_ADDRESS, 32'h0000_0004, 1'b1, "CORESET write while busy");
    apb_write(FIR_COEF_ADDRESS, 32'h0000_0123, 1'b1, "FIR_COEF write while busy");
    apb_write(cand_address(7), 32'h0000_0003, 1'b1, "CAND 7 write while busy");
    apb_write(CTRL_ADDRESS, 32'h1, 1'b1, "ARM while running");
    apb_expect(DCI_ADDRESS, written, '1, "DCI after the refused writes");
    apb_expect(CORESET_ADDRESS, 32'h0000_0202, '1, "CORESET after the refused write");
    apb_expect(FIR_COEF_ADDRESS, last_fir, 32'hFFF, "FIR_COEF after the refused write");
    apb_expect(cand_address(7), 32'h0000_0002, '1, "CAND 7 after the refused write");
    queue_random_lanes(2);
    wait_result(item, ok, 20000, "occasion with refused writes");
    if (ok) begin
      check_l1(item, case_result, "occasion with refused writes");
      record_latency(item, "empty occasion");
      check_result_register(case_result, -1, "occasion with refused writes");
      wait_idle("occasion with refused writes");
    end
    lanes_drained();
    apb_write(DCI_ADDRESS, 32'h0000_001E, 1'b0, "configuration write once idle");
    apb_expect(DCI_ADDRESS, 32'h0000_001E, '1, "configuration write once idle");

    // L1 backpressure: the result waits and the block stays busy
    program_empty(2, 1'b0);
    ready_mode = READY_LOW;
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with l1_ready low");
    queue_random_lanes(2);
    wait_l1_valid(20000, ok);
    check(ok, "l1_valid with l1_ready low");
    core_wait(300);
    apb_expect(STATUS_ADDRESS, 32'h1, 32'h1, "busy while L1 holds the result");
    apb_write(CTRL_ADDRESS, 32'h1, 1'b1, "ARM while L1 holds the result");
    apb_write(DEMOD_ADDRESS, 32'h0000_0007, 1'b1, "configuration write while L1 holds the result");
    core_wait(300);
    check(taken.size() == 0, "no result taken with l1_ready low");
    check(l1_valid === 1'b1, "l1_valid held with l1_ready low");
    ready_mode = READY_HIGH;
    wait_result(item, ok, 100, "result after l1_ready");
    if (ok) begin
      check_l1(item, case_result, "result after l1_ready");
      check_result_register(case_result, -1, "result after l1_ready");
      wait_idle("result after l1_ready");
    end
    lanes_drained();
    expect_no_result(200, "after the held result");
  endtask

  // Expected outcome of an aborted occasion
  function automatic l1_result_t aborted(input bit default_wake);
    return '{detected: 1'b0, wake: default_wake, dormancy: 5'd0, error: 1'b1};
  endfunction

  // ERRORS must hold the required bits (exactly, when asked); then each set bit is cleared by writing 1
  task automatic check_errors_body(input logic [6:0] required, input bit exact, input string what);
    logic [31:0] value;
    logic [31:0] remaining;
    apb_read(ERRORS_ADDRESS, value, 1'b0, {what, " ERRORS"});
    if (exact) begin
      check(value === 32'(required), $sformatf("%s: ERRORS %02h, expected %02h", what, value, required));
    end else begin
      check((value & 32'(required)) === 32'(required) && value[31:7] === '0,
            $sformatf("%s: ERRORS %02h, expected bits %02h set", what, value, required));
    end
    check(value[6:0] !== 7'h0, $sformatf("%s: ERRORS empty after an aborted occasion", what));

    // RW1C
    apb_write(ERRORS_ADDRESS, 32'h0, 1'b0, {what, " ERRORS write 0"});
    apb_expect(ERRORS_ADDRESS, value, 32'h7F, {what, " ERRORS unchanged by writing 0"});
    remaining = value & 32'h7F;
    for (int b = 0; b < 7; b++) begin
      if (remaining[b]) begin
        apb_write(ERRORS_ADDRESS, 32'h1 << b, 1'b0, {what, " ERRORS clear one bit"});
        remaining[b] = 1'b0;
        apb_expect(ERRORS_ADDRESS, remaining, '1, $sformatf("%s: ERRORS after clearing bit %0d", what, b));
      end
    end
  endtask

  // An accepted arm that a core reset met: RESULT, CANDIDATE_CYCLES, FREQUENCY_OUT and ERRORS show the abort, which
  // is read once, and ERRORS [7] is cleared again. L1 gets nothing.
  task automatic expect_abort_body(input bit default_wake, input logic [15:0] frequency, input string what);
    apb_expect(RESULT_ADDRESS, abort_word(default_wake), '1, {what, ", RESULT holds the abort"});
    apb_expect(RESULT_ADDRESS, abort_word(default_wake) & ~32'h1, '1, {what, ", RESULT read again"});
    apb_expect(CANDIDATE_CYCLES_ADDRESS, 32'h0, '1, {what, ", CANDIDATE_CYCLES after the abort"});
    apb_expect(FREQUENCY_OUT_ADDRESS, 32'(frequency), '1, {what, ", FREQUENCY_OUT kept through the abort"});
    apb_expect(ERRORS_ADDRESS, 32'h1 << CORE_RESET_ABORT, '1, {what, ", ERRORS after the abort"});
    apb_write(ERRORS_ADDRESS, 32'h7F, 1'b0, {what, ", ERRORS write of the other bits"});
    apb_expect(ERRORS_ADDRESS, 32'h1 << CORE_RESET_ABORT, '1, {what, ", ERRORS [7] kept by a write of 0"});
    apb_write(ERRORS_ADDRESS, 32'h1 << CORE_RESET_ABORT, 1'b0, {what, ", ERRORS [7] cleared"});
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, {what, ", ERRORS after the clear"});
    check(taken.size() == 0, $sformatf("%s: %0d L1 results from an occasion ended by a core reset", what,
                                       taken.size()));
    taken.delete();
  endtask

  // Name the error flags of an occasion that was not expected to abort
  task automatic explain_abort(input taken_t item, input string what);
    logic [31:0] value;
    if (item.result.error === 1'b1 && case_result.error === 1'b0) begin
      apb_read(ERRORS_ADDRESS, value, 1'b0, {what, " ERRORS"});
      $display("[%s] %s: aborted with ERRORS %02h", test_name, what, value);
      apb_write(ERRORS_ADDRESS, value, 1'b0, {what, " ERRORS clear"});
    end
  endtask

  task automatic finish_aborted_body(input bit default_wake, input logic [6:0] required, input bit exact,
                                input string what);
    bit     ok;
    taken_t item;
    wait_result(item, ok, 60000, what);
    if (ok) begin
      check_l1(item, aborted(default_wake), what);
      check_result_register(aborted(default_wake), -1, what);
      check_errors(required, exact, what);
      wait_idle(what);
    end
    lanes_drained();
  endtask

  // A lane reset inside an occasion aborts it, flagged as the partner's overflow or lanes out of step
  task automatic finish_lane_reset(input int lane, input string what);
    bit          ok;
    taken_t      item;
    logic [31:0] value;
    logic [31:0] cause;
    cause = (32'h1 << (lane == 0 ? LANE1_OVERFLOW : LANE0_OVERFLOW)) | (32'h1 << OUT_OF_STEP);
    wait_result(item, ok, 60000, what);
    if (ok) begin
      check_l1(item, aborted(case_dci[24]), what);
      check_result_register(aborted(case_dci[24]), -1, what);
      apb_read(ERRORS_ADDRESS, value, 1'b0, {what, " ERRORS"});
      check((value & cause) !== 32'h0 && (value & ~cause) === 32'h0,
            $sformatf("%s: ERRORS %02h, expected lane %0d overflow or lanes out of step", what, value, 1 - lane));
      apb_write(ERRORS_ADDRESS, value, 1'b0, {what, " ERRORS clear"});
      apb_expect(ERRORS_ADDRESS, 32'h0, '1, {what, " ERRORS after clearing"});
      wait_idle(what);
    end
    lanes_drained();
  endtask

  task automatic start_case_body(input string name, output bit ok);
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    program_case(0);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {name, " ARM"});
  endtask

  // CASES FROM THE MODEL
  task automatic test_cases(input string defaults[$], input int fir_junk);
    choose_cases(defaults);
    foreach (case_list[i]) begin
      run_case(case_list[i], fir_junk > 0 ? $urandom_range(1, fir_junk) : 0);
    end
  endtask

  task automatic test_worst_case();
    bit ok;
    bit worst;
    string name;
    name = chosen_case("worst_case");
    load_case(name, ok);
    if (ok) begin
      worst = (case_dci[7:0] == 8'd140) && (case_result.detected == 1'b0);
      foreach (case_cand[c]) begin
        worst &= (case_cand[c][0] == 1'b1) && (case_cand[c][2:1] == 2'd3);
      end
      check(worst, $sformatf("case %s is not eight AL 16 candidates at K = 164 with none passing", name));
    end
    run_case(name, 0);
  endtask

  task automatic test_workload();
    choose_cases('{"per_bundle", "frequency_offset", "al4_bundle6", "timing_offset", "per_bundle6",
                   "both_offsets", "al8_bundle3", "low_snr", "other_rnti", "al16_bundle6"});
    first_arm_cycle = -1;
    foreach (case_list[i]) begin
      run_case(case_list[i], $urandom_range(0, 3));
    end
    if (first_arm_cycle >= 0 && last_take_cycle > first_arm_cycle) begin
      workload_cycles = last_take_cycle - first_arm_cycle;
    end
  endtask

  // EMPTY CANDIDATE TABLE
  // The occasion ends once symbol 2 is demodulated, and FREQUENCY_OUT must still be the estimate after symbol 2.
  task automatic test_no_candidates();
    bit     ok;
    taken_t item;
    choose_cases('{"al4_non_interleaved", "no_dci"});
    foreach (case_list[i]) begin
      load_case(case_list[i], ok);
      if (!ok) begin
        continue;
      end
      program_case(0);
      for (int c = 0; c < 8; c++) begin
        apb_write(cand_address(c), 32'h2, 1'b0, "candidate disabled");
      end
      case_result = '{detected: 1'b0, wake: case_dci[24], dormancy: 5'd0, error: 1'b0};
      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {case_name, " ARM, no candidate"});
      queue_case_lanes();
      wait_result(item, ok, 20000, case_name);
      if (ok) begin
        check_l1(item, case_result, case_name);
        check_result_register(case_result, -1, case_name);
        apb_expect(FREQUENCY_OUT_ADDRESS, 32'(case_frequency), 32'hFFFF, {case_name, " FREQUENCY_OUT, no candidate"});
        wait_idle(case_name);
      end
      lanes_drained();
    end
  endtask

  // CORE RESET ALONE
  localparam int FILLED_ENTRIES = 12;

  task automatic test_reset_core();
    string       name;
    bit          ok;
    logic [31:0] frequency;
    taken_t      item;
    name = chosen_case("al8_non_interleaved");

    // Mid-traffic, in symbol 1
    apb_read(FREQUENCY_OUT_ADDRESS, frequency, 1'b0, "FREQUENCY_OUT ahead of the core reset in symbol 1");
    start_case(name, ok);
    if (ok) begin
      queue_case_lanes();
      lane0_source.wait_cycles(arm_lead + 72 * case_n_rb + symbol_gap + 36 * case_n_rb);
      core_reset(40);
      l1_ready = 1'b1;
      lanes_drained();
      expect_no_result(2000, "core reset in symbol 1");
      wait_idle("core reset in symbol 1");
      expect_abort(case_dci[24], frequency[15:0], "core reset in symbol 1");
      run_case(name, 0);
    end

    // While decoding
    apb_read(FREQUENCY_OUT_ADDRESS, frequency, 1'b0, "FREQUENCY_OUT ahead of the core reset while decoding");
    start_case(name, ok);
    if (ok) begin
      queue_case_lanes();
      lanes_drained();
      core_wait(200);
      check(taken.size() == 0, "no result 200 cycles after the last RE (core reset would not hit decoding)");
      core_reset(40);
      expect_no_result(4000, "core reset while decoding");
      wait_idle("core reset while decoding");
      expect_abort(case_dci[24], frequency[15:0], "core reset while decoding");
      run_case(name, 0);
    end

    // With a result held at L1, which has reached RESULT: the arm is still open, so the reset keeps the result and
    // sets ERRORS [7]
    program_empty(2, 1'b1);
    ready_mode = READY_LOW;
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with l1_ready low");
    queue_random_lanes(2);
    wait_l1_valid(20000, ok);
    check(ok, "l1_valid before the core reset");
    wait_status(1, 1'b1, 100, ok);
    check(ok, "the result held at L1 reached RESULT before the core reset");
    core_wait(50);
    core_reset(40);
    ready_mode = READY_HIGH;
    l1_ready = 1'b1;
    expect_no_result(500, "core reset with the result held");
    wait_idle("core reset with the result held");
    lanes_drained();
    check_result_register(case_result, -1, "core reset with the result held, RESULT kept");
    apb_expect(ERRORS_ADDRESS, 32'h1 << CORE_RESET_ABORT, '1, "ERRORS after a core reset with the result held");
    apb_write(ERRORS_ADDRESS, 32'h1 << CORE_RESET_ABORT, 1'b0, "ERRORS [7] cleared after the result held");
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS cleared after the result held");
    run_empty(2, "after core reset with the result held");

    // The same with RESULT read before the reset, which then loads nothing
    program_empty(2, 1'b0);
    ready_mode = READY_LOW;
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with l1_ready low, RESULT read before the core reset");
    queue_random_lanes(2);
    wait_l1_valid(20000, ok);
    check(ok, "l1_valid before the core reset, RESULT read first");
    check_result_register(case_result, -1, "result held at L1, read before the core reset");
    core_reset(MINIMUM_RESET_CYCLES);
    ready_mode = READY_HIGH;
    l1_ready = 1'b1;
    expect_no_result(500, "core reset with the result held and read");
    wait_idle("core reset with the result held and read");
    lanes_drained();
    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after a core reset with the result held and read");
    apb_expect(RESULT_ADDRESS,
               32'({case_result.error, 3'd0, case_result.dormancy, case_result.wake, case_result.detected, 1'b0}), '1,
               "RESULT after a core reset with the result held and read");
    apb_expect(ERRORS_ADDRESS, 32'h1 << CORE_RESET_ABORT, '1,
               "ERRORS after a core reset with the result held and read");
    apb_write(ERRORS_ADDRESS, 32'h1 << CORE_RESET_ABORT, 1'b0, "ERRORS [7] cleared after the result held and read");

    // After one occasion and after two
    run_empty(2, "one occasion");
    core_reset(MINIMUM_RESET_CYCLES);
    apb_idle(40);
    apb_expect(STATUS_ADDRESS, 32'h0, 32'h3, "STATUS after core reset following one occasion");
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after core reset following one occasion");
    run_empty(2, "after core reset following one occasion");
    run_empty(2, "occasion");
    core_reset(MINIMUM_RESET_CYCLES);
    apb_idle(40);
    apb_expect(STATUS_ADDRESS, 32'h0, 32'h3, "STATUS after core reset following two occasions");
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after core reset following two occasions");
    run_empty(2, "after core reset following two occasions");
    run_case(name, 0);

    // Core reset in symbol 1 with lane 1 behind by FILLED_ENTRIES REs, which lane 0's FIFO holds meanwhile.
    // A read pointer that jumped over them would show only where the lane's synchronizer samples several bits
    // in flight, which zero-delay simulation never does.
    lane1_delay = 6 * FILLED_ENTRIES;
    apb_read(FREQUENCY_OUT_ADDRESS, frequency, 1'b0, "FREQUENCY_OUT ahead of the core reset with a filled lane FIFO");
    start_case(name, ok);
    if (ok) begin
      queue_case_lanes();
      lane1_source.wait_cycles(arm_lead + lane1_delay + 108 * case_n_rb + symbol_gap);
      core_reset(MINIMUM_RESET_CYCLES);
      lanes_drained();
      expect_no_result(2000, "core reset with a filled lane FIFO");
      wait_idle("core reset with a filled lane FIFO");
      apb_expect(STATUS_ADDRESS, 32'h2, '1, "STATUS after a core reset with a filled lane FIFO, the abort unread");
      expect_abort(case_dci[24], frequency[15:0], "core reset with a filled lane FIFO");
      apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after a core reset with a filled lane FIFO, the abort read");
      run_case(name, 0);

      // The skew stays in lane 0's FIFO after the occasion, so the idle core meets it too
      core_reset(MINIMUM_RESET_CYCLES);
      wait_idle("core reset of the idle core with a filled lane FIFO");
      apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after a core reset of the idle core with a filled lane FIFO");
      apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after a core reset of the idle core, no abort");
      run_empty(2, "after a core reset of the idle core with a filled lane FIFO");
    end
    lane1_delay = 0;

    // An APB reset clears an abort and ERRORS [7], and ends the APB side's view of an arm, so that a later core reset
    // finds nothing to abort
    program_empty(2, 1'b1);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM ahead of a core reset and an APB reset");
    apb_idle(8);
    core_reset(MINIMUM_RESET_CYCLES);
    wait_idle("core reset ahead of an APB reset");
    apb_expect(ERRORS_ADDRESS, 32'h1 << CORE_RESET_ABORT, '1, "ERRORS [7] ahead of the APB reset");
    apb_reset_alone("APB reset after an abort");
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after an APB reset that followed an abort");
    apb_expect(RESULT_ADDRESS, 32'h0, '1, "RESULT after an APB reset that followed an abort");
    program_empty(2, 1'b1);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM ahead of an APB reset");
    apb_idle(8);
    apb_reset_alone("APB reset during an occasion");
    wait_result(item, ok, 20000, "occasion ended by an APB reset");
    if (ok) begin
      check_l1(item, aborted(1'b1), "occasion ended by an APB reset");
    end
    wait_idle("occasion ended by an APB reset");
    core_reset(MINIMUM_RESET_CYCLES);
    wait_idle("core reset after an APB reset");
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after a core reset that followed an APB reset");
    apb_expect(RESULT_ADDRESS, 32'h0, '1, "RESULT after a core reset that followed an APB reset");
  endtask

  task automatic apb_reset_alone(input string what);
    strict_wait = 1'b0;
    @(negedge apb_clk);
    apb_reset(MINIMUM_RESET_CYCLES);
    apb.returned_at = $realtime;
    apb_expect(ID_ADDRESS, ID_VALUE, '1, {what, ", ID in the first cycle after APB reset"});
    strict_wait = 1'b1;
    wait_idle(what);
  endtask

  // LANE CLOCK STOPPED
  // A lane without its clock never answers the arm's flush, and the occasion waits until the clock starts or a
  // core reset ends it. STOPPED_CLOCK_CYCLES is many times a normal flush.
  localparam int STOPPED_CLOCK_CYCLES = 2000;

  task automatic test_lane_clock();
    string       name;
    bit          ok;
    logic [31:0] frequency;
    name = chosen_case("al4_non_interleaved");

    // Lane 1 clock stopped at ARM, ended by a core reset
    lanes_drained();
    apb_read(FREQUENCY_OUT_ADDRESS, frequency, 1'b0, "FREQUENCY_OUT ahead of the lane 1 clock stop");
    lane1_source.running = 1'b0;
    start_case(name, ok);
    if (ok) begin
      core_wait(STOPPED_CLOCK_CYCLES);
      apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS with the lane 1 clock stopped");
      apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS with the lane 1 clock stopped");
      apb_write(CTRL_ADDRESS, 32'h1, 1'b1, "ARM with the lane 1 clock stopped");
      expect_no_result(STOPPED_CLOCK_CYCLES, "occasion with the lane 1 clock stopped");
      apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS before the core reset, lane 1 clock stopped");
      core_reset(MINIMUM_RESET_CYCLES);
      wait_idle("core reset with the lane 1 clock stopped");
      expect_no_result(200, "core reset with the lane 1 clock stopped");
      apb_expect(STATUS_ADDRESS, 32'h2, '1, "STATUS after the core reset, lane 1 clock stopped, the abort unread");
      expect_abort(case_dci[24], frequency[15:0], "core reset with the lane 1 clock stopped");
      apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after the core reset, lane 1 clock stopped");
      lane1_source.running = 1'b1;
      run_case(name, 0);
    end
    lane1_source.running = 1'b1;

    // Lane 0 clock stopped at ARM and started again: the flush completes and the occasion goes on
    lane0_source.running = 1'b0;
    start_case(name, ok);
    if (ok) begin
      core_wait(STOPPED_CLOCK_CYCLES);
      apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS with the lane 0 clock stopped");
      apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS with the lane 0 clock stopped");
      apb_write(CTRL_ADDRESS, 32'h1, 1'b1, "ARM with the lane 0 clock stopped");
      expect_no_result(200, "occasion with the lane 0 clock stopped");
      lane0_source.running = 1'b1;
      complete_case(name);
    end
    lane0_source.running = 1'b1;
  endtask

  // LANE RESETS ALONE
  task automatic lane_reset_between_symbols_body(input string name, input int lane, input int symbol,
                                            input bit stop_core);
    bit    ok;
    string what;
    what = $sformatf("lane %0d reset before symbol %0d%s", lane, symbol, stop_core ? " with the core clock stopped" : "");
    start_case(name, ok);
    if (!ok) begin
      return;
    end
    queue_idle(arm_lead);
    for (int s = 0; s < symbol; s++) begin
      queue_case_symbol(s, 2'b11);
      queue_idle(s + 1 == symbol ? 1200 : symbol_gap);
    end

    // Reset once the earlier symbols are through, then a frame in the first cycle after the release
    if (lane == 0) begin
      while (lane0_source.queued > 1100) begin
        @(posedge lane0_clk);
      end
    end else begin
      while (lane1_source.queued > 1100) begin
        @(posedge lane1_clk);
      end
    end
    if (stop_core) begin
      core_running = 1'b0;
    end
    lane_reset(lane, 20);
    if (lane == 0) begin
      lane0_source.discard();
      lane0_source.push_re(1'b1, 24'($urandom));
      for (int k = 0; k < 20; k++) begin
        lane0_source.push_re(1'b0, 24'($urandom));
      end
    end else begin
      lane1_source.discard();
      lane1_source.push_re(1'b1, 24'($urandom));
      for (int k = 0; k < 20; k++) begin
        lane1_source.push_re(1'b0, 24'($urandom));
      end
    end
    if (stop_core) begin
      #(300ns);
      core_running = 1'b1;
    end
    lanes_drained();
    for (int s = symbol; s < 3; s++) begin
      queue_case_symbol(s, 2'b11);
      queue_idle(symbol_gap);
    end
    finish_lane_reset(lane, what);
    run_case(name, 0);
  endtask

  task automatic test_reset_lanes();
    string name;
    bit    ok;
    name = chosen_case("al8_non_interleaved");

    // Mid-symbol: the lanes fall out of step and the occasion is aborted
    start_case(name, ok);
    if (ok) begin
      queue_case_lanes();
      lane0_source.wait_cycles(arm_lead + 72 * case_n_rb + symbol_gap + 24 * case_n_rb);
      lane_reset(0, 40);
      finish_lane_reset(0, "lane 0 reset in symbol 1");
      run_case(name, 0);
    end
    start_case(name, ok);
    if (ok) begin
      queue_case_lanes();
      lane1_source.wait_cycles(arm_lead + 2 * (72 * case_n_rb + symbol_gap) + 60);
      lane_reset(1, 40);
      finish_lane_reset(1, "lane 1 reset early in symbol 2");
      run_case(name, 0);
    end

    // Between symbols, with a frame at once after the release: the occasion is aborted all the same
    lane_reset_between_symbols(name, 0, 1, 1'b0);
    lane_reset_between_symbols(name, 1, 2, 1'b0);
    lane_reset_between_symbols(name, 0, 2, 1'b1);
    lane_reset_between_symbols(name, 1, 1, 1'b1);
  endtask

  // APB RESET ALONE
  task automatic test_reset_apb();
    string       name;
    bit          ok;
    bit          traffic;
    logic [31:0] value;
    logic        error;
    int          status;
    taken_t      item;
    name = chosen_case("al8_non_interleaved");

    // Mid-traffic, while an occasion runs
    start_case(name, ok);
    if (ok) begin
      queue_case_lanes();
      traffic = 1'b1;
      strict_wait = 1'b0;
      fork
        begin
          while (traffic) begin
            logic [31:0] data;
            logic        error;
            int          status;
            apb_access(1'b0, ID_ADDRESS, 32'h0, data, error, status);
            if (status == APB_DONE) begin
              check(data === ID_VALUE && error === 1'b0, $sformatf("ID read during traffic: %08h", data));
            end
          end
        end
        begin
          lane0_source.wait_cycles(arm_lead + 36 * case_n_rb);
          apb_rst_n = 1'b0;
          traffic = 1'b0;
          repeat (20) begin
            @(posedge apb_clk);
          end
        end
      join
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      apb.returned_at = $realtime;
      apb_read(ID_ADDRESS, value, 1'b0, "ID read in the first cycle after APB reset");
      check(value === ID_VALUE, $sformatf("ID read in the first cycle after APB reset: %08h", value));
      strict_wait = 1'b1;

      // The reset aborts the occasion, so busy may already be down and a configuration write may be taken
      apb_expect(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFE, "STATUS after APB reset while running");
      apb_access(1'b1, DCI_ADDRESS, 32'h0000_0020, value, error, status);
      check(status == APB_DONE, "configuration write after APB reset while running did not complete");
      apb_expect(DCI_ADDRESS, error === 1'b0 ? 32'h0000_0020 : 32'h0, '1,
                 $sformatf("DCI after a configuration write with pslverr %0d after APB reset", error));
      apb_expect(CORESET_ADDRESS, 32'h0, '1, "CORESET back at its reset value");
      apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after APB reset");
      wait_result(item, ok, 20000, "occasion across an APB reset");
      if (ok) begin
        check_l1(item, aborted(case_dci[24]), "occasion across an APB reset");
      end
      wait_idle("occasion across an APB reset");
      apb_expect(RESULT_ADDRESS, 32'h0, '1, "RESULT not loaded by the occasion aborted by APB reset");
      apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after the occasion aborted by APB reset");
      apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after the occasion aborted by APB reset");
      lanes_drained();
      apb_write(DCI_ADDRESS, 32'h0000_0020, 1'b0, "configuration write once idle after APB reset");
      expect_no_result(200, "after the occasion aborted by APB reset");
    end

    // With a result waiting in RESULT
    program_empty(2, 1'b1);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM");
    queue_random_lanes(2);
    wait_result(item, ok, 20000, "occasion before APB reset");
    lanes_drained();
    wait_status(1, 1'b1, 100, ok);
    check(ok, "STATUS.result_valid before APB reset");
    strict_wait = 1'b0;
    @(negedge apb_clk);
    apb_reset(MINIMUM_RESET_CYCLES);
    apb.returned_at = $realtime;
    apb_expect(STATUS_ADDRESS, 32'h0, 32'hFFFF_FFFE, "STATUS in the first cycle after APB reset");
    strict_wait = 1'b1;
    wait_idle("reset handshake after APB reset with a result waiting");
    apb_expect(RESULT_ADDRESS, 32'h0, '1, "RESULT after APB reset");
    apb_expect(DCI_ADDRESS, 32'h0, '1, "DCI after APB reset");
    apb_expect(FIR_COEF_ADDRESS, 32'h0, 32'hFFF, "FIR_COEF after APB reset");
    run_empty(2, "after APB reset with a result waiting");

    // With the core clock stopped the reset handshake stays pending, so configuration is taken and ARM refused
    core_running = 1'b0;
    strict_wait = 1'b0;
    @(negedge apb_clk);
    apb_reset(MINIMUM_RESET_CYCLES);
    apb.returned_at = $realtime;
    apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS in the first cycle after APB reset, core clock stopped");
    strict_wait = 1'b1;
    apb_write(DCI_ADDRESS, 32'h0000_0014, 1'b0, "configuration write while the reset handshake is pending");
    apb_expect(DCI_ADDRESS, 32'h0000_0014, '1, "DCI written while the reset handshake is pending");
    apb_write(CTRL_ADDRESS, 32'h1, 1'b1, "ARM while the reset handshake is pending");
    apb_idle(20);
    apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS with the core clock still stopped");
    core_running = 1'b1;
    wait_idle("reset handshake once the core clock runs");
    expect_no_result(200, "after the refused ARM");
    run_empty(2, "after APB reset with the core clock stopped");
    run_case(name, 0);
  endtask

  // MINIMUM-LENGTH RESETS ACROSS THE HANDSHAKES
  int sweep_step = 1;

  // ARMS IN EVERY APB CYCLE AROUND A RESET
  // Before each trial the core clock is stopped and started again on an APB falling edge, so that every trial of a
  // phase meets the same edges. A calibration without an arm reads STATUS in every cycle, in two trials of
  // alternate cycles, and finds the first cycle H in which busy shows a core reset and the last one, E, in which its
  // handshake holds busy. The interface's cycle E is that same one: the handshake reads 0 from it, and the
  // acknowledge flop holds busy for it. Each trial then arms in one cycle and reads STATUS in every second cycle
  // around it.
  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_LANE0 = 2;
  localparam int SWEEP_RESET_CYCLE = 6;    // APB cycle after the restart in which the reset starts
  localparam int SWEEP_CYCLES = 40;        // APB cycles from the restart that a plan may reach
  localparam int SWEEP_PHASES = 8;         // core reset starts, an eighth of an APB period apart
  localparam int SWEEP_APB_PHASES = 4;     // core clock restarts against an APB reset, a quarter period apart
  localparam int SWEEP_READ = 0;
  localparam int SWEEP_ARM = 1;
  localparam int SWEEP_CORESET = 2;
  localparam int SWEEP_READ_ERRORS = 3;
  localparam logic [31:0] SWEEP_CORESET_WORD = 32'h0000_0202;

  longint  apb_cycle = 0;
  int      sweep_origin = 0;
  realtime sweep_edge[SWEEP_CYCLES];       // rising edge that starts each cycle
  int      sweep_fall_cycle;
  int      sweep_rise_cycle;
  realtime sweep_fall_time;
  realtime sweep_rise_time;
  int      sweep_plan_cycle[$];
  int      sweep_plan_kind[$];
  bit      sweep_read[SWEEP_CYCLES];
  logic    sweep_busy[SWEEP_CYCLES];
  logic    sweep_valid[SWEEP_CYCLES];
  logic [31:0] sweep_errors[SWEEP_CYCLES];
  bit      sweep_errors_read[SWEEP_CYCLES];
  logic    sweep_calibrated[SWEEP_CYCLES];
  logic    sweep_arm_error;
  int      sweep_done_cycle;

  initial begin
    forever begin
      @(posedge apb_clk);
      apb_cycle++;
      if (apb_cycle >= sweep_origin && apb_cycle - sweep_origin < SWEEP_CYCLES) begin
        sweep_edge[apb_cycle - sweep_origin] = $realtime;
      end
    end
  end

  task automatic restart_core_clock(input int offset_ps);
    @(negedge apb_clk);
    core_running = 1'b0;
    repeat (2) begin
      @(negedge apb_clk);
    end
    sweep_origin = int'(apb_cycle);
    #(offset_ps * 1ps);
    core_running = 1'b1;
  endtask

  // A transfer started on the falling edge in a cycle has its setup phase in that cycle
  task automatic wait_sweep_cycle(input int cycle);
    if ($realtime != apb.returned_at || int'(apb_cycle) - sweep_origin != cycle) begin
      do begin
        @(negedge apb_clk);
      end while (int'(apb_cycle) - sweep_origin < cycle);
      apb.returned_at = $realtime;
    end
    check(int'(apb_cycle) - sweep_origin == cycle, $sformatf("sweep plan: cycle %0d passed before its transfer",
                                                             cycle));
  endtask

  // Reads of STATUS in every second cycle from first to last, an arm in cycle arm unless it is negative, and the reads
  // after the arm from gap cycles after its access, of ERRORS when asked; a CORESET write first in cycle coreset
  // unless it is negative
  function automatic void sweep_plan(input int first, input int last, input int arm, input int gap, input int coreset,
                                     input bit errors_after = 1'b0);
    int cycle;
    sweep_plan_cycle.delete();
    sweep_plan_kind.delete();
    if (coreset >= 0) begin
      sweep_plan_cycle.push_back(coreset);
      sweep_plan_kind.push_back(SWEEP_CORESET);
    end
    cycle = first;
    while (cycle <= last && (arm < 0 || cycle <= arm - 2)) begin
      sweep_plan_cycle.push_back(cycle);
      sweep_plan_kind.push_back(SWEEP_READ);
      cycle += 2;
    end
    if (arm >= 0) begin
      sweep_plan_cycle.push_back(arm);
      sweep_plan_kind.push_back(SWEEP_ARM);
      for (cycle = arm + 2 + gap; cycle <= last; cycle += 2) begin
        sweep_plan_cycle.push_back(cycle);
        sweep_plan_kind.push_back(errors_after ? SWEEP_READ_ERRORS : SWEEP_READ);
      end
    end
  endfunction

  task automatic sweep_run_plan();
    logic [31:0] data;
    logic        error;
    int          status;
    int          cycle;
    foreach (sweep_plan_cycle[i]) begin
      cycle = sweep_plan_cycle[i];
      wait_sweep_cycle(cycle);
      case (sweep_plan_kind[i])
        SWEEP_ARM: begin
          apb_access(1'b1, CTRL_ADDRESS, 32'h1, data, error, status);
          sweep_arm_error = status == APB_DONE ? error : 1'bx;
        end
        SWEEP_CORESET: begin
          strict_wait = 1'b0;
          apb_access(1'b1, CORESET_ADDRESS, SWEEP_CORESET_WORD, data, error, status);
          strict_wait = 1'b1;
          check(status == APB_DONE && error === 1'b0, $sformatf("sweep: CORESET write in cycle %0d refused", cycle));
        end
        SWEEP_READ_ERRORS: begin
          apb_access(1'b0, ERRORS_ADDRESS, 32'h0, data, error, status);
          check(status == APB_DONE && error === 1'b0, $sformatf("sweep: ERRORS read in cycle %0d", cycle));
          sweep_errors_read[cycle] = 1'b1;
          sweep_errors[cycle] = data;
        end
        default: begin
          apb_access(1'b0, STATUS_ADDRESS, 32'h0, data, error, status);
          if (status == APB_DONE && error === 1'b0 && cycle < SWEEP_CYCLES) begin
            sweep_read[cycle] = 1'b1;
            sweep_busy[cycle] = data[0];
            sweep_valid[cycle] = data[1];
          end else begin
            fail($sformatf("sweep: STATUS read in cycle %0d did not complete", cycle));
          end
        end
      endcase
      sweep_done_cycle = int'(apb_cycle) - sweep_origin;
    end
  endtask

  task automatic sweep_reset(input int kind, input int delay_ps);
    do begin
      @(negedge apb_clk);
    end while (int'(apb_cycle) - sweep_origin < SWEEP_RESET_CYCLE);
    #(delay_ps * 1ps);
    sweep_fall_cycle = int'(apb_cycle) - sweep_origin;
    sweep_fall_time = $realtime;
    case (kind)
      RESET_CORE: core_reset(MINIMUM_RESET_CYCLES);
      RESET_APB:  apb_reset(MINIMUM_RESET_CYCLES);
      default:    lane_reset(kind - RESET_LANE0, MINIMUM_RESET_CYCLES);
    endcase
    sweep_rise_cycle = int'(apb_cycle) - sweep_origin;
    sweep_rise_time = $realtime;
  endtask

  // An APB reset meets the core at the restart's offset, the other resets at their own delay
  task automatic sweep_trial(input int kind, input int delay_ps);
    foreach (sweep_read[i]) begin
      sweep_read[i] = 1'b0;
      sweep_errors_read[i] = 1'b0;
    end
    sweep_arm_error = 1'bx;
    restart_core_clock(kind == RESET_APB ? delay_ps : 0);
    fork
      sweep_reset(kind, kind == RESET_APB ? 0 : delay_ps);
      sweep_run_plan();
    join
  endtask

  // Busy in every cycle from first on, from two trials without an arm
  task automatic sweep_calibrate(input int kind, input int delay_ps, input int first, input int coreset,
                                 input string what);
    foreach (sweep_calibrated[i]) begin
      sweep_calibrated[i] = 1'bx;
    end
    for (int parity = 0; parity < 2; parity++) begin
      sweep_plan(first + parity, SWEEP_CYCLES - 1, -1, 0, coreset);
      sweep_trial(kind, delay_ps);
      foreach (sweep_read[i]) begin
        if (sweep_read[i]) begin
          sweep_calibrated[i] = sweep_busy[i];
        end
      end
      wait_idle({what, ", calibration"});
      expect_no_result(100, {what, ", calibration"});
    end
  endtask

  // The first and the last cycle in which busy reads 1, which must be one unbroken run
  task automatic sweep_busy_run(input int first, input string what, output int seen, output int ended);
    seen = -1;
    ended = -1;
    for (int c = first; c < SWEEP_CYCLES; c++) begin
      check(sweep_calibrated[c] !== 1'bx, $sformatf("%s: calibration read no STATUS in cycle %0d", what, c));
      if (sweep_calibrated[c] === 1'b1) begin
        if (seen < 0) begin
          seen = c;
        end
        ended = c;
      end
    end
    for (int c = seen + 1; c < ended; c++) begin
      check(sweep_calibrated[c] === 1'b1, $sformatf("%s: busy reads 0 in cycle %0d between cycles %0d and %0d", what,
                                                    c, seen, ended));
    end
    check(seen >= 0 && ended < SWEEP_CYCLES - 6, $sformatf("%s: busy reads 1 from cycle %0d to %0d of %0d", what,
                                                           seen, ended, SWEEP_CYCLES));
  endtask

  // Cycle that holds a time
  function automatic int sweep_cycle_at(input realtime at);
    int cycle;
    cycle = 0;
    while (cycle + 1 < SWEEP_CYCLES && sweep_edge[cycle + 1] <= at) begin
      cycle++;
    end
    return cycle;
  endfunction

  // A cause held ahead of an arm, so that an accepted arm must clear it
  task automatic hold_refusal_cause(input string what);
    apb_write(cand_address(0), candidate_word(4, 0), 1'b0, {what, ", AL 4 past the CORESET"});
    apb_write(CTRL_ADDRESS, 32'h1, 1'b1, {what, ", ARM refused for the candidate"});
    apb_write(cand_address(0), 32'h2, 1'b0, {what, ", candidate disabled"});
    apb_expect(ARM_REFUSAL_ADDRESS, 32'h21, '1, {what, ", ARM_REFUSAL held ahead of the arm"});
  endtask

  // STATUS as each trial read it
  task automatic sweep_check_status(input int from, input int seen, input int ended, input int arm, input int outcome,
                                    input bit running, input int readable, input string what);
    bit busy;
    for (int c = from; c < SWEEP_CYCLES; c++) begin
      if (sweep_read[c]) begin
        busy = (c >= seen && c <= ended) || (running && c <= ended)
               || (outcome == ARM_ABORTED && c >= arm + 2 && c <= ended) || (outcome == ARM_JUDGED && c >= arm + 2);
        check(sweep_busy[c] === busy && sweep_valid[c] === (c >= readable),
              $sformatf("%s: STATUS in cycle %0d reads busy %b result_valid %b, expected %0d %0d", what, c,
                        sweep_busy[c], sweep_valid[c], busy, c >= readable));
      end
    end
  endtask

  // An arm in cycle arm around a core reset whose handshake reads from seen to ended; with running set, an occasion
  // armed before waits for its lanes
  task automatic sweep_core_arm(input int delay_ps, input int seen, input int ended, input int arm, input int gap,
                                input bit running, input bit errors_after = 1'b0);
    string       what;
    int          outcome;
    int          readable;
    bit          wake;
    logic [31:0] frequency;
    logic [31:0] refusal;
    what = $sformatf("core reset %0d ps into cycle %0d (H %0d, E %0d), arm in cycle %0d%s%s%s", delay_ps,
                     SWEEP_RESET_CYCLE, seen, ended, arm, gap > 0 ? ", reads a cycle later" : "",
                     running ? ", occasion running" : "", errors_after ? ", ERRORS read after it" : "");
    wake = 1'($urandom);
    program_empty(2, wake);
    apb_read(FREQUENCY_OUT_ADDRESS, frequency, 1'b0, {what, ", FREQUENCY_OUT before"});
    if (running) begin
      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, ", ARM of the running occasion"});
      apb_idle(20);
      outcome = arm > ended ? ARM_JUDGED : ARM_REFUSED;
      readable = seen + 1;
    end else begin
      hold_refusal_cause(what);
      outcome = arm_outcome(arm, seen, ended);
      readable = outcome == ARM_ABORTED ? abort_readable(arm, seen) : SWEEP_CYCLES;
    end
    sweep_plan(arm % 2 == 0 ? 2 : 1, ended + 4, arm, gap, -1, errors_after);
    sweep_trial(RESET_CORE, delay_ps);
    check(sweep_arm_error === (outcome == ARM_REFUSED), $sformatf("%s: pslverr %b, expected %0d", what,
                                                                  sweep_arm_error, outcome == ARM_REFUSED));
    sweep_check_status(0, seen, ended, arm, outcome, running, readable, what);

    // ERRORS [7] comes with the abort
    for (int c = 0; c < SWEEP_CYCLES; c++) begin
      if (sweep_errors_read[c]) begin
        check(sweep_errors[c] === (c >= readable ? 32'h1 << CORE_RESET_ABORT : 32'h0),
              $sformatf("%s: ERRORS in cycle %0d reads %02h, ERRORS [7] expected from cycle %0d", what, c,
                        sweep_errors[c], readable));
      end
    end

    // An arm refused in cycle H may still find the ended occasion, and later ones only the handshake
    apb_read(ARM_REFUSAL_ADDRESS, refusal, 1'b0, {what, ", ARM_REFUSAL"});
    if (outcome != ARM_REFUSED) begin
      check(refusal === 32'h0, $sformatf("%s: ARM_REFUSAL %02h after the accepted arm", what, refusal));
    end else if (running && arm < seen) begin
      check(refusal === 32'h03, $sformatf("%s: ARM_REFUSAL %02h, expected 03", what, refusal));
    end else if (running && arm == seen) begin
      check(refusal === 32'h05 || refusal === 32'h07, $sformatf("%s: ARM_REFUSAL %02h, expected 05 or 07", what,
                                                                refusal));
    end else begin
      check(refusal === 32'h05, $sformatf("%s: ARM_REFUSAL %02h, expected 05", what, refusal));
    end

    // The abort, then the occasion of an arm judged after the handshake
    if (outcome == ARM_JUDGED) begin
      if (running) begin
        expect_abort(wake, frequency[15:0], what);
      end
      finish_empty(2, what);
      apb_expect(ERRORS_ADDRESS, 32'h0, '1, {what, ", ERRORS after the occasion"});
    end else begin
      wait_idle(what);
      if (outcome == ARM_ABORTED || running) begin
        expect_abort(wake, frequency[15:0], what);
      end else begin
        apb_expect(RESULT_ADDRESS, 32'h0, 32'h1, {what, ", RESULT.valid after the refused arm"});
        apb_expect(ERRORS_ADDRESS, 32'h0, '1, {what, ", ERRORS after the refused arm"});
      end
      expect_no_result(200, {what, ", nothing starts after the handshake"});
      apb_expect(STATUS_ADDRESS, 32'h0, '1, {what, ", STATUS at the end"});
    end
  endtask

  task automatic sweep_core_reset(input int phase);
    int    delay_ps;
    int    seen;
    int    ended;
    int    fall_edge;
    int    rise_edge;
    string what;
    delay_ps = phase * 5000 / SWEEP_PHASES + 100;
    what = $sformatf("core reset %0d ps into cycle %0d", delay_ps, SWEEP_RESET_CYCLE);
    program_empty(2, 1'b0);
    sweep_calibrate(RESET_CORE, delay_ps, 1, -1, what);
    sweep_busy_run(1, what, seen, ended);
    $display("[%s] %s: reset from cycle %0d to %0d, handshake seen in H %0d, ended in E %0d", test_name, what,
             sweep_fall_cycle, sweep_rise_cycle, seen, ended);

    // The first core edge that resets the core comes two or three core cycles after the reset input falls, and H two
    // or three APB cycles after that edge. The core drops its request two to four core cycles after the release, and
    // E comes two or three APB cycles after that.
    fall_edge = sweep_cycle_at(sweep_fall_time + 2 * core_period_ps * 1ps);
    rise_edge = sweep_cycle_at(sweep_rise_time + 2 * core_period_ps * 1ps);
    check(seen >= fall_edge + 2 && seen <= sweep_cycle_at(sweep_fall_time + 3 * core_period_ps * 1ps) + 3,
          $sformatf("%s: H is cycle %0d, the reset's first core edge in cycle %0d or after", what, seen, fall_edge));
    check(ended >= rise_edge + 2 && ended <= sweep_cycle_at(sweep_rise_time + 4 * core_period_ps * 1ps) + 3,
          $sformatf("%s: E is cycle %0d, the core's request dropped in cycle %0d or after", what, ended, rise_edge));

    for (int arm = sweep_fall_cycle - 2; arm <= ended + 2; arm++) begin
      sweep_core_arm(delay_ps, seen, ended, arm, 0, 1'b0);
      if (arm == seen - 1) begin
        sweep_core_arm(delay_ps, seen, ended, arm, 1, 1'b0);
      end
    end

    // ERRORS [7] in the cycles around the abort's, from both parities
    for (int arm = seen - 3; arm < seen; arm++) begin
      sweep_core_arm(delay_ps, seen, ended, arm, 0, 1'b0, 1'b1);
    end
    sweep_core_arm(delay_ps, seen, ended, seen - 1, 1, 1'b0, 1'b1);
    for (int arm = seen - 2; arm <= ended + 1; arm++) begin
      sweep_core_arm(delay_ps, seen, ended, arm, 0, 1'b1);
    end
  endtask

  // An APB reset resets the configuration, so CORESET is written in the first cycle after it
  task automatic sweep_apb_reset(input int phase);
    int    offset_ps;
    int    release_cycle;
    int    first;
    int    seen;
    int    ended;
    int    outcome;
    string what;
    logic [31:0] refusal;
    offset_ps = phase * 5000 / SWEEP_APB_PHASES + 100;
    what = $sformatf("APB reset, core clock started %0d ps after an APB falling edge", offset_ps);
    release_cycle = SWEEP_RESET_CYCLE + MINIMUM_RESET_CYCLES;
    sweep_plan(0, -1, -1, 0, release_cycle);
    sweep_trial(RESET_APB, offset_ps);
    check(sweep_rise_cycle == release_cycle, $sformatf("%s: released in cycle %0d, expected %0d", what,
                                                       sweep_rise_cycle, release_cycle));
    first = sweep_done_cycle;
    wait_idle({what, ", first write"});
    sweep_calibrate(RESET_APB, offset_ps, first, release_cycle, what);
    sweep_busy_run(first, what, seen, ended);
    check(seen == first, $sformatf("%s: busy reads 0 in cycle %0d, the first after the reset", what, first));
    $display("[%s] %s: first transfer after the reset returns in cycle %0d, handshake ends in cycle %0d", test_name,
             what, first, ended);

    // Refused while the handshake holds busy, judged as usual from the next cycle
    for (int arm = first; arm <= ended + 1; arm++) begin
      string trial;
      trial = $sformatf("%s, arm in cycle %0d", what, arm);
      outcome = arm <= ended ? ARM_REFUSED : ARM_JUDGED;
      sweep_plan(arm, ended + 4, arm, 0, release_cycle);
      sweep_trial(RESET_APB, offset_ps);
      check(sweep_arm_error === (outcome == ARM_REFUSED), $sformatf("%s: pslverr %b, expected %0d", trial,
                                                                    sweep_arm_error, outcome == ARM_REFUSED));
      sweep_check_status(first, first, ended, arm, outcome, 1'b0, SWEEP_CYCLES, trial);
      apb_read(ARM_REFUSAL_ADDRESS, refusal, 1'b0, {trial, ", ARM_REFUSAL"});
      check(refusal === (outcome == ARM_REFUSED ? 32'h05 : 32'h0), $sformatf("%s: ARM_REFUSAL %02h", trial, refusal));
      if (outcome == ARM_JUDGED) begin
        case_result = '{detected: 1'b0, wake: 1'b0, dormancy: 5'd0, error: 1'b0};
        finish_empty(2, trial);
      end else begin
        wait_idle(trial);
        expect_no_result(200, {trial, ", nothing starts after the handshake"});
        apb_expect(STATUS_ADDRESS, 32'h0, '1, {trial, ", STATUS at the end"});
      end
      apb_expect(ERRORS_ADDRESS, 32'h0, '1, {trial, ", ERRORS at the end"});
    end
  endtask

  // A lane reset leaves busy and the registers alone, so every arm around it is accepted and its occasion runs
  task automatic sweep_lane_reset(input int lane);
    string       what;
    string       trial;
    int          fall;
    int          rise;
    logic [31:0] refusal;
    what = $sformatf("lane %0d reset", lane);
    program_empty(2, 1'b0);
    sweep_plan(1, SWEEP_CYCLES - 1, -1, 0, -1);
    sweep_trial(RESET_LANE0 + lane, 0);
    fall = sweep_fall_cycle;
    rise = sweep_rise_cycle;
    for (int c = 1; c < SWEEP_CYCLES; c += 2) begin
      check(sweep_read[c] && sweep_busy[c] === 1'b0, $sformatf("%s: STATUS.busy %b in cycle %0d", what,
                                                               sweep_busy[c], c));
    end
    $display("[%s] %s from cycle %0d to %0d", test_name, what, fall, rise);
    for (int arm = fall - 2; arm <= rise + 2; arm++) begin
      trial = $sformatf("%s, arm in cycle %0d", what, arm);
      program_empty(2, 1'($urandom));
      hold_refusal_cause(trial);
      sweep_plan(arm % 2 == 0 ? 2 : 1, rise + 4, arm, 0, -1);
      sweep_trial(RESET_LANE0 + lane, 0);
      check(sweep_arm_error === 1'b0, $sformatf("%s: pslverr %b", trial, sweep_arm_error));
      sweep_check_status(0, SWEEP_CYCLES, -1, arm, ARM_JUDGED, 1'b0, SWEEP_CYCLES, trial);
      apb_read(ARM_REFUSAL_ADDRESS, refusal, 1'b0, {trial, ", ARM_REFUSAL"});
      check(refusal === 32'h0, $sformatf("%s: ARM_REFUSAL %02h after the accepted arm", trial, refusal));
      finish_empty(2, trial);
      apb_expect(ERRORS_ADDRESS, 32'h0, '1, {trial, ", ERRORS at the end"});
    end
  endtask

  task automatic apb_reset_across_arm_body(input int offset, input bit stop_core);
    bit          wake;
    logic [31:0] value;
    string       what;
    what = $sformatf("APB reset %0d cycles after ARM%s", offset, stop_core ? ", core clock stopped" : "");
    wake = 1'($urandom);
    program_empty(2, wake);
    @(negedge apb_clk);

    // The ARM completes at the third rising edge from here, so offset 0 is the falling edge after it
    fork
      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM before an APB reset");
      begin
        repeat (3 + offset) begin
          @(negedge apb_clk);
        end
        if (stop_core) begin
          core_running = 1'b0;
        end
        apb_reset(MINIMUM_RESET_CYCLES);
        if (stop_core) begin
          core_running = 1'b1;
        end
      end
    join

    // An occasion the core had taken ends in an error result, and an ARM it had not seen is lost
    apb_idle(40);
    check(taken.size() == 0 || (taken.size() == 1 && taken[0].result === aborted(wake)),
          $sformatf("%s: %0d L1 results, the first %s, expected none or %s", what, taken.size(),
                    taken.size() > 0 ? result_text(taken[0].result) : "absent", result_text(aborted(wake))));
    $display("[%s] %s: %0d aborted occasion", test_name, what, taken.size());
    taken.delete();
    apb_read(STATUS_ADDRESS, value, 1'b0, {what, " STATUS"});
    check(value === 32'h0, $sformatf("%s: STATUS %08h, expected idle with no result", what, value));
    apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, {what, " ARM_REFUSAL"});
    apb_expect(RESULT_ADDRESS, 32'h0, '1, {what, " RESULT not loaded"});
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, {what, " ERRORS"});
    recover_and_run(what);
  endtask

  task automatic reset_across_result_body(input bit core_side, input int offset);
    bit          ok;
    taken_t      item;
    logic [31:0] value;
    logic [31:0] errors;
    string       what;
    what = $sformatf("%s reset %0d cycles after the L1 result", core_side ? "core" : "APB", offset);
    program_empty(2, 1'($urandom));
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, " ARM"});
    queue_random_lanes(2);
    wait_result(item, ok, 20000, what);
    if (ok) begin
      check_l1(item, case_result, what);
    end
    if (core_side) begin
      core_wait(offset);
      core_reset(MINIMUM_RESET_CYCLES);
    end else begin
      apb_idle(offset);
      apb_reset(MINIMUM_RESET_CYCLES);
    end
    lanes_drained();
    apb_idle(60);
    apb_read(RESULT_ADDRESS, value, 1'b0, {what, " RESULT"});
    apb_read(ERRORS_ADDRESS, errors, 1'b0, {what, " ERRORS"});

    // L1 has taken the result, so after a core reset RESULT holds it with no ERRORS, or the abort with ERRORS [7] if
    // the result had not arrived. An APB reset leaves neither.
    if (!core_side) begin
      check(value === 32'h0 && errors === 32'h0, $sformatf("%s: RESULT %08h and ERRORS %02h, expected both 0", what,
                                                           value, errors));
    end else if (value === abort_word(case_result.wake)) begin
      check(errors === 32'h1 << CORE_RESET_ABORT, $sformatf("%s: ERRORS %02h with the abort in RESULT", what,
                                                            errors));
      $display("[%s] %s: abort in RESULT", test_name, what);
    end else begin
      check(value[0] === 1'b1 && {value[1], value[2], value[7:3], value[11]} === case_result
            && value[10:8] === 3'd0 && value[31:12] === '0,
            $sformatf("%s: RESULT %08h, expected %s, candidate 0, or the abort %08h", what, value,
                      result_text(case_result), abort_word(case_result.wake)));
      check(errors === 32'h0, $sformatf("%s: ERRORS %02h with the result that L1 took in RESULT", what, errors));
      $display("[%s] %s: result in RESULT, ERRORS %02h", test_name, what, errors);
    end
    apb_write(ERRORS_ADDRESS, errors, 1'b0, {what, " ERRORS clear"});
    apb_idle(20);
    apb_expect(STATUS_ADDRESS, 32'h0, 32'h3, {what, " STATUS settled"});
    recover_and_run(what);
  endtask

  task automatic test_reset_sweep_arm();
    void'($value$plusargs("sweep_step=%d", sweep_step));
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      sweep_core_reset(phase);
    end
    for (int phase = 0; phase < SWEEP_APB_PHASES; phase++) begin
      sweep_apb_reset(phase);
    end
    sweep_lane_reset(0);
    sweep_lane_reset(1);
    for (int offset = 0; offset <= 12; offset += sweep_step) begin
      apb_reset_across_arm(offset, 1'b0);
    end
    for (int offset = 0; offset <= 6; offset += 2) begin
      apb_reset_across_arm(offset, 1'b1);
    end
  endtask

  task automatic test_reset_sweep_result();
    void'($value$plusargs("sweep_step=%d", sweep_step));
    for (int offset = 0; offset <= 20; offset += sweep_step) begin
      reset_across_result(1'b1, offset);
    end
    for (int offset = 0; offset <= 8; offset += sweep_step) begin
      reset_across_result(1'b0, offset);
    end

    // All four together in mid-traffic
    program_empty(8, 1'b0);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM before all resets");
    queue_random_lanes(8);
    lane0_source.wait_cycles(arm_lead + 72 * 8 + symbol_gap + 200);
    reset_all(MINIMUM_RESET_CYCLES);
    lanes_drained();
    expect_no_result(1000, "all four resets in mid-traffic");
    apb_expect(STATUS_ADDRESS, 32'h0, 32'h3, "STATUS after all four resets");
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after all four resets");
    recover_and_run("after all four resets");
  endtask

  // CORE RESET AFTER THE L1 HANDSHAKE
  // Each trial runs the smallest empty occasion. The handshake's core edge lands at a random time in the APB period,
  // since the lanes cross into the core, so the delay of the core reset is chosen once that edge is seen: one not
  // yet tried for the quarter of the APB period that holds the edge. With l1_ready low the delay counts from the
  // rise of l1_valid.
  localparam int TAKE_BINS = 4;            // parts of the APB period, from its rising edge
  localparam int TAKE_RESTARTS = 4;        // core clock restarts before the arm, a quarter of an APB period apart
  localparam int TAKE_LAST_DELAY = 24;     // core cycles from the handshake to the latest reset start
  localparam int TAKE_HELD_LAST_DELAY = 12; // the same from l1_valid, with l1_ready low
  localparam int TAKE_NONE = -1;
  localparam int TAKE_RESULT = 0;
  localparam int TAKE_ABORT = 1;
  localparam int TAKE_WRONG = 2;

  string take_names[3] = '{"result", "abort", "wrong"};
  int    take_outcome[2][TAKE_BINS][TAKE_LAST_DELAY + 1];
  int    take_count[2][3];                 // trials by l1_ready low and outcome

  // Time from the last APB rising edge
  function automatic int apb_phase_of(input longint time_ps);
    longint phase_ps;
    phase_ps = (time_ps - apb_phase_ps - 2500) % 5000;
    if (phase_ps < 0) begin
      phase_ps += 5000;
    end
    return int'(phase_ps);
  endfunction

  function automatic string take_mark(input int outcome);
    case (outcome)
      TAKE_RESULT: return " R";
      TAKE_ABORT:  return " A";
      TAKE_WRONG:  return " X";
      default:     return " -";
    endcase
  endfunction

  function automatic int take_last(input bit held);
    return held ? TAKE_HELD_LAST_DELAY : TAKE_LAST_DELAY;
  endfunction

  function automatic int take_untried(input bit held);
    int count;
    count = 0;
    for (int bin = 0; bin < TAKE_BINS; bin++) begin
      for (int delay = 0; delay <= take_last(held); delay++) begin
        count += take_outcome[held][bin][delay] == TAKE_NONE;
      end
    end
    return count;
  endfunction

  task automatic take_trial(input int trial, input bit held);
    string       what;
    bit          ok;
    bit          wake;
    int          offset_ps;
    int          phase_ps;
    int          bin;
    int          delay;
    int          outcome;
    taken_t      item;
    longint      edge_cycle;
    longint      edge_ps;
    logic [31:0] frequency;
    logic [31:0] value;
    logic [31:0] errors;
    logic [31:0] cycles;
    logic [31:0] result_word;
    offset_ps = (trial % TAKE_RESTARTS) * 5000 / TAKE_RESTARTS + 100;
    what = $sformatf("trial %0d with l1_ready %s, core clock restarted %0d ps after an APB falling edge", trial,
                     held ? string'("low") : string'("high"), offset_ps);
    wake = 1'($urandom);
    program_empty(2, wake);
    result_word = 32'({case_result.error, 3'd0, case_result.dormancy, case_result.wake, case_result.detected, 1'b1});

    // Occasion
    restart_core_clock(offset_ps);
    apb_read(FREQUENCY_OUT_ADDRESS, frequency, 1'b0, {what, ", FREQUENCY_OUT before"});
    ready_mode = held ? READY_LOW : READY_HIGH;
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, ", ARM"});
    queue_random_lanes(2);
    if (held) begin
      edge_cycle = -1;
      for (int i = 0; i < 20000 && edge_cycle < 0; i++) begin
        @(negedge core_clk);
        if (l1_valid === 1'b1) begin
          edge_cycle = core_cycle;
        end
      end
      ok = edge_cycle >= 0;
      check(ok, $sformatf("%s: no l1_valid within 20000 core cycles", what));
    end else begin
      wait_result(item, ok, 20000, what);
      edge_cycle = item.take_cycle;
      if (ok) begin
        check_l1(item, case_result, what);
      end
    end
    if (!ok) begin
      ready_mode = READY_HIGH;
      lanes_drained();
      wait_idle(what);
      taken.delete();
      return;
    end

    // The clock has run unstopped since the restart, so the edge's time follows from this falling edge. A part of the
    // period with every delay tried takes the delays again in turn.
    edge_ps = longint'($realtime / 1ps) - core_high_ps - (core_cycle - edge_cycle) * core_period_ps;
    phase_ps = apb_phase_of(edge_ps);
    bin = phase_ps * TAKE_BINS / 5000;
    delay = trial % (take_last(held) + 1);
    for (int d = take_last(held); d >= 0; d--) begin
      if (take_outcome[held][bin][d] == TAKE_NONE) begin
        delay = d;
      end
    end
    what = $sformatf("core reset %0d core cycles after %s %0d ps after an APB rising edge (%s)", delay,
                     held ? string'("l1_valid rose") : string'("the L1 handshake"), phase_ps, what);
    while (core_cycle < edge_cycle + delay) begin
      @(negedge core_clk);
    end
    check(core_cycle == edge_cycle + delay, $sformatf("%s: reached only in core cycle %0d, %0d after the edge",
                                                      what, core_cycle, core_cycle - edge_cycle));

    // Reset, then its handshake ends
    core_reset(MINIMUM_RESET_CYCLES);
    ready_mode = READY_HIGH;
    lanes_drained();
    apb_idle(20);
    wait_idle(what);
    expect_no_result(100, {what, ", no second L1 result"});

    // The occasion's result without ERRORS, or the abort with ERRORS [7]. With l1_ready low ERRORS [7] comes with both.
    apb_read(RESULT_ADDRESS, value, 1'b0, {what, ", RESULT"});
    apb_read(ERRORS_ADDRESS, errors, 1'b0, {what, ", ERRORS"});
    apb_read(CANDIDATE_CYCLES_ADDRESS, cycles, 1'b0, {what, ", CANDIDATE_CYCLES"});
    check(cycles === 32'h0, $sformatf("%s: CANDIDATE_CYCLES %08h, expected 0", what, cycles));
    if (value === result_word && errors === (held ? 32'h1 << CORE_RESET_ABORT : 32'h0)) begin
      outcome = TAKE_RESULT;
    end else if (value === abort_word(wake) && errors === 32'h1 << CORE_RESET_ABORT) begin
      outcome = TAKE_ABORT;
      apb_expect(FREQUENCY_OUT_ADDRESS, frequency, '1, {what, ", FREQUENCY_OUT kept through the abort"});
    end else begin
      outcome = TAKE_WRONG;
      fail($sformatf("%s: RESULT %08h and ERRORS %02h, expected the result %08h with ERRORS %02h or the abort %08h %s",
                     what, value, errors, result_word, held ? 32'h1 << CORE_RESET_ABORT : 32'h0, abort_word(wake),
                     "with ERRORS 80"));
    end
    $display("[%s] %s: %s, RESULT %08h, ERRORS %02h", test_name, what, take_names[outcome], value, errors);
    take_count[held][outcome]++;
    if (take_outcome[held][bin][delay] == TAKE_NONE || outcome == TAKE_WRONG) begin
      take_outcome[held][bin][delay] = outcome;
    end

    // Clean start for the next trial
    apb_write(ERRORS_ADDRESS, errors, 1'b0, {what, ", ERRORS clear"});
    apb_read(RESULT_ADDRESS, value, 1'b0, {what, ", RESULT clear"});
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, {what, ", ERRORS after the clear"});
    apb_expect(STATUS_ADDRESS, 32'h0, '1, {what, ", STATUS at the end"});
  endtask

  task automatic test_reset_after_take();
    int    trial;
    int    limit;
    string line;
    foreach (take_outcome[held, bin, delay]) begin
      take_outcome[held][bin][delay] = TAKE_NONE;
    end

    // L1 takes the result at once, then with l1_ready low it is held
    trial = 0;
    for (int held = 0; held < 2; held++) begin
      limit = trial + 4 * TAKE_BINS * (take_last(1'(held)) + 1);
      while (take_untried(1'(held)) > 0 && trial < limit) begin
        take_trial(trial, 1'(held));
        trial++;
      end
      check(take_untried(1'(held)) == 0, $sformatf("l1_ready %s: %0d delays and parts of the APB period untried",
                                                   held ? string'("low") : string'("high"), take_untried(1'(held))));
    end

    // Outcomes by delay, a column for each quarter of the APB period: R result, A abort, X neither
    for (int held = 0; held < 2; held++) begin
      for (int delay = 0; delay <= take_last(1'(held)); delay++) begin
        line = "";
        for (int bin = 0; bin < TAKE_BINS; bin++) begin
          line = {line, take_mark(take_outcome[held][bin][delay])};
        end
        $display("[%s] l1_ready %s, delay %2d:%s", test_name, held ? string'("low ") : string'("high"), delay, line);
      end
      $display("[%s] l1_ready %s: %0d trials kept the result, %0d ended in the abort, %0d wrong", test_name,
               held ? string'("low") : string'("high"), take_count[held][TAKE_RESULT], take_count[held][TAKE_ABORT],
               take_count[held][TAKE_WRONG]);
    end

    // A sweep that saw only one outcome missed the window
    check(take_count[0][TAKE_RESULT] > 0 && take_count[0][TAKE_ABORT] > 0,
          $sformatf("l1_ready high: %0d results kept and %0d aborts, expected both", take_count[0][TAKE_RESULT],
                    take_count[0][TAKE_ABORT]));
  endtask

  // MINIMUM-LENGTH RESETS ACROSS THE LANE FIFO TRANSFERS
  task automatic stream_outside_occasion();
    lanes_drained();
    queue_random_symbol(4, 2'b11);
  endtask

  task automatic test_reset_fifo();
    string name;
    void'($value$plusargs("sweep_step=%d", sweep_step));
    name = chosen_case("al4_non_interleaved");

    // Lane reset released in each cycle of an RE's transfer, no occasion running
    for (int lane = 0; lane < 2; lane++) begin
      for (int offset = 0; offset < 12; offset += sweep_step) begin
        stream_outside_occasion();
        if (lane == 0) begin
          lane0_source.wait_cycles(24 + offset);
        end else begin
          lane1_source.wait_cycles(24 + offset);
        end
        lane_reset(lane, MINIMUM_RESET_CYCLES);
        recover_and_run($sformatf("lane %0d reset at offset %0d in the stream", lane, offset));
      end
    end
    for (int offset = 0; offset < 6; offset += sweep_step) begin
      stream_outside_occasion();
      lane0_source.wait_cycles(24 + offset);
      fork
        lane_reset(0, MINIMUM_RESET_CYCLES);
        lane_reset(1, MINIMUM_RESET_CYCLES);
      join
      recover_and_run($sformatf("both lane resets at offset %0d in the stream", offset));
    end

    // Core reset released in each core cycle of an RE's transfer
    for (int offset = 0; offset < 15; offset += sweep_step) begin
      stream_outside_occasion();
      lane0_source.wait_cycles(24);
      core_wait(offset);
      core_reset(MINIMUM_RESET_CYCLES);
      recover_and_run($sformatf("core reset at offset %0d in the stream", offset));
    end

    // Core clock stopped through a lane reset with REs offered throughout
    for (int lane = 0; lane < 2; lane++) begin
      stream_outside_occasion();
      lanes_drained();
      queue_random_symbol(8, 2'b11);
      core_running = 1'b0;
      if (lane == 0) begin
        lane0_source.wait_cycles(30);
      end else begin
        lane1_source.wait_cycles(30);
      end
      lane_reset(lane, MINIMUM_RESET_CYCLES);
      if (lane == 0) begin
        lane0_source.wait_cycles(200);
      end else begin
        lane1_source.wait_cycles(200);
      end
      core_running = 1'b1;
      recover_and_run($sformatf("lane %0d reset with the core clock stopped", lane));
    end

    // Lane clocks stopped through a core reset
    lanes_drained();
    lane0_source.running = 1'b0;
    lane1_source.running = 1'b0;
    #(20ns);
    core_reset(MINIMUM_RESET_CYCLES);
    core_wait(20);
    lane0_source.running = 1'b1;
    lane1_source.running = 1'b1;
    recover_and_run("core reset with the lane clocks stopped");
    run_case(name, 0);
  endtask

  task automatic test_reset_fifo_gap();
    string name;
    void'($value$plusargs("sweep_step=%d", sweep_step));
    name = chosen_case("al4_non_interleaved");

    // Lane reset in the gap after symbol 0, across the transfer of its last REs: the FIFO must come out empty
    for (int offset = 4; offset < 16; offset += 2 * sweep_step) begin
      bit ok;
      int lane;
      lane = offset % 4 == 0 ? 0 : 1;
      start_case(name, ok);
      if (!ok) begin
        break;
      end
      queue_idle(arm_lead);
      queue_case_symbol(0, 2'b11);
      queue_idle(400);
      if (lane == 0) begin
        while (lane0_source.queued > 400) begin
          @(posedge lane0_clk);
        end
        lane0_source.wait_cycles(offset);
      end else begin
        while (lane1_source.queued > 400) begin
          @(posedge lane1_clk);
        end
        lane1_source.wait_cycles(offset);
      end
      lane_reset(lane, MINIMUM_RESET_CYCLES);
      lanes_drained();
      queue_case_symbol(1, 2'b11);
      queue_idle(symbol_gap);
      queue_case_symbol(2, 2'b11);
      queue_idle(symbol_gap);
      finish_lane_reset(lane, $sformatf("lane %0d reset %0d cycles after the last RE of symbol 0", lane, offset));
      run_case(name, 0);
    end
  endtask

  // LANE ERRORS
  task automatic queue_error_symbols_body(input int kind, input int n_rb);
    queue_idle(arm_lead);
    queue_random_symbol(n_rb, 2'b11);
    queue_idle(symbol_gap);
    case (kind)
      // Frame rising on a falling edge in lane 0
      0: begin
        lane0_source.push_item({1'b1, 1'b0, 2'($urandom), 1'b1, 2'($urandom)});
        repeat (5) begin
          lane0_source.push_item({1'b1, 1'b1, 2'($urandom), 1'b1, 2'($urandom)});
        end
        lane0_source.push_item({1'b1, 1'b1, 2'($urandom), 1'b0, 2'($urandom)});
        for (int k = 1; k < 12 * n_rb; k++) begin
          lane0_source.push_re(1'b0, 24'($urandom));
        end
        queue_random_symbol(n_rb, 2'b10);
      end
      // Frame falling after eleven edges in lane 1
      1: begin
        repeat (5) begin
          lane1_source.push_item({1'b1, 1'b1, 2'($urandom), 1'b1, 2'($urandom)});
        end
        lane1_source.push_item({1'b1, 1'b1, 2'($urandom), 1'b0, 2'($urandom)});
        for (int k = 1; k < 12 * n_rb; k++) begin
          lane1_source.push_re(1'b0, 24'($urandom));
        end
        queue_random_symbol(n_rb, 2'b01);
      end
      // Frame high for fourteen edges in lane 0
      2: begin
        lane0_source.push_re(1'b1, 24'($urandom));
        lane0_source.push_item({1'b1, 1'b1, 2'($urandom), 1'b1, 2'($urandom)});
        lane0_source.push_item({1'b1, 1'b0, 2'($urandom), 1'b0, 2'($urandom)});
        lane0_source.push_item({1'b1, 1'b0, 2'($urandom), 1'b0, 2'($urandom)});
        lane0_source.push_item({1'b1, 1'b0, 2'($urandom), 1'b0, 2'($urandom)});
        lane0_source.push_item({1'b1, 1'b0, 2'($urandom), 1'b0, 2'($urandom)});
        lane0_source.push_item({1'b1, 1'b0, 2'($urandom), 1'b0, 2'($urandom)});
        for (int k = 2; k < 12 * n_rb; k++) begin
          lane0_source.push_re(1'b0, 24'($urandom));
        end
        queue_random_symbol(n_rb, 2'b10);
      end
      // Symbol 1 six REs short in both lanes
      3: begin
        queue_random_symbol(n_rb - 1, 2'b11);
        for (int k = 0; k < 6; k++) begin
          lane0_source.push_re(1'b0, 24'($urandom));
          lane1_source.push_re(1'b0, 24'($urandom));
        end
      end
      // Lane 0 one RE short in symbol 1
      4: begin
        queue_random_symbol(n_rb, 2'b10);
        lane0_source.push_re(1'b1, 24'($urandom));
        for (int k = 2; k < 12 * n_rb; k++) begin
          lane0_source.push_re(1'b0, 24'($urandom));
        end
      end
      default: begin
        queue_random_symbol(n_rb, 2'b11);
      end
    endcase
    queue_idle(symbol_gap);
    queue_random_symbol(n_rb, 2'b11);
    queue_idle(symbol_gap);
  endtask

  task automatic lane_error_occasion_body(input int kind, input logic [6:0] required, input bit exact,
                                     input string what);
    bit wake;
    wake = 1'($urandom);
    program_empty(8, wake);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, " ARM"});
    queue_error_symbols(kind, 8);
    if (kind == 5) begin
      // Core clock stopped for 30 REs in symbol 1
      lane0_source.wait_cycles(arm_lead + 72 * 8 + symbol_gap + 100);
      core_running = 1'b0;
      lane0_source.wait_cycles(180);
      core_running = 1'b1;
    end
    finish_aborted(wake, required, exact, what);
  endtask

  // ESTIMATOR OVERRUN
  // Both lanes run at 300 ps, far faster than the 2712 ps specified, to stress the overrun path. With two RBs
  // and no gap, symbol 2 then arrives about 30 cycles before the estimator releases symbol 0's half (at 600 ps
  // the estimator still keeps up). The core still pops faster than the lanes push, so no FIFO overflows and
  // the overrun must be the only cause in ERRORS.
  localparam int OVERRUN_LANE_PERIOD_PS = 300;

  task automatic overrun_occasion_body();
    bit wake;
    wake = 1'($urandom);
    program_empty(2, wake);
    lane0_source.period_ps = OVERRUN_LANE_PERIOD_PS;
    lane1_source.period_ps = OVERRUN_LANE_PERIOD_PS;
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "estimator overrun ARM");
    queue_idle(arm_lead);
    for (int s = 0; s < 3; s++) begin
      queue_random_symbol(2, 2'b11);
    end
    queue_idle(symbol_gap);
    finish_aborted(wake, 7'h40, 1'b1, "estimator overrun with lanes at 300 ps");
    lane0_source.period_ps = 2712;
    lane1_source.period_ps = 2712;
  endtask

  // LONG GAPS BETWEEN SYMBOLS
  // REs between symbols are discarded however many there are. 600 REs pass the 512 values of a 9-bit RE count.
  localparam int LONG_GAP_LANE_CYCLES = 3600;

  task automatic long_gap_occasion(input string name);
    int gap;
    gap = symbol_gap;
    symbol_gap = LONG_GAP_LANE_CYCLES;
    run_case(name, 0);
    symbol_gap = gap;
  endtask

  // NEW OCCASION WHILE THE ESTIMATOR READS
  // Each try aborts an occasion at symbol 1's first RE and arms the next as soon as busy falls, so that the new
  // occasion starts while symbol 0 is being estimated. The lane lead grows by one lane cycle a try, which moves
  // the estimation against the APB clock and with it the read that the start meets, near the symbol's last pilot.
  localparam int REARM_GAP_LANE_CYCLES = 23;
  localparam int REARM_TRIES = 4;

  task automatic rearm_sweep(input string name);
    string  what;
    bit     ok;
    taken_t item;
    load_case(name, ok);
    if (!ok) begin
      return;
    end
    program_case(0);
    for (int lead = 0; lead < REARM_TRIES; lead++) begin
      what = $sformatf("%s, lead %0d, aborted at symbol 1", name, lead);
      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, " ARM"});
      queue_idle(arm_lead + lead);
      queue_case_symbol(0, 2'b11);
      lane0_source.push_idle(REARM_GAP_LANE_CYCLES);
      lane0_source.push_re(1'b1, 24'($urandom));
      wait_result(item, ok, 20000, what);
      if (!ok) begin
        return;
      end
      check_l1(item, aborted(case_dci[24]), what);
      wait_status(0, 1'b0, 100, ok);
      check(ok, $sformatf("%s: STATUS.busy still set", what));
      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, ", ARM at once"});
      what = $sformatf("%s, lead %0d, armed at once after the abort", name, lead);
      lanes_drained();
      queue_case_lanes();
      wait_result(item, ok, 40000 + 600 * case_n_rb, what);
      if (!ok) begin
        return;
      end
      check_l1(item, case_result, what);
      wait_idle(what);
      check_result_register(case_result, case_result.detected ? case_candidate : -1, what);
      apb_expect(FREQUENCY_OUT_ADDRESS, 32'(case_frequency), 32'hFFFF, {what, " FREQUENCY_OUT"});
      apb_expect(ERRORS_ADDRESS, 32'h1 << OUT_OF_STEP, '1, {what, " ERRORS from the aborted occasion"});
      apb_write(ERRORS_ADDRESS, 32'h7F, 1'b0, {what, " ERRORS clear"});
      lanes_drained();
    end
  endtask

  task automatic test_lane_errors();
    overrun_occasion_body();
    lane_error_occasion(0, 7'h04, 1'b0, "frame rising on a falling edge in lane 0");
    lane_error_occasion(1, 7'h08, 1'b0, "frame falling after eleven edges in lane 1");
    lane_error_occasion(2, 7'h04, 1'b0, "frame high for fourteen edges in lane 0");
    lane_error_occasion(3, 7'h10, 1'b1, "symbol 1 six REs short");
    lane_error_occasion(4, 7'h20, 1'b0, "lane 0 one RE short, lanes out of step");
    lane_error_occasion(5, 7'h03, 1'b0, "FIFO overflow with the core clock stopped");
    run_empty(8, "after the lane errors");
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after a clean occasion");
    run_case(chosen_case("al4_non_interleaved"), 0);
    long_gap_occasion(chosen_case("al4_non_interleaved"));
    rearm_sweep(chosen_case("al4_non_interleaved"));
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS at the end");
  endtask

  // ARM CHECK OF RELEASE 1.1
  // The bench keeps the value that each read-write register must hold, from the writes it saw taken since the
  // last APB reset, so that a refused arm can be shown to change none of them.
  localparam int REFUSED_WAIT_CYCLES = 6;        // APB cycles after a refused arm before the registers are read
  localparam int CORE_RESET_HOLD_CYCLES = 1500;  // long enough for a refused arm to be checked inside the reset

  logic [31:0] shadow_value[0:31];
  logic [11:0] shadow_addresses[$];
  int          refused_arms;
  int          accepted_arms;
  bit          refusal_occasion;    // what the next refused arm must find busy
  bit          refusal_handshake;

  function automatic logic [31:0] shadow_mask(input logic [11:0] address);
    return address == FIR_COEF_ADDRESS ? 32'h0000_0FFF : writable_mask(address);
  endfunction

  function automatic void shadow_reset();
    shadow_addresses = '{CORESET_ADDRESS, POSITION_ADDRESS, DMRS_ID_ADDRESS, SCRAMBLING_ADDRESS, PS_RNTI_ADDRESS,
                         DCI_ADDRESS, TIMING_ADDRESS, FREQUENCY_ADDRESS, DEMOD_ADDRESS, FIR_COEF_ADDRESS};
    for (int c = 0; c < 8; c++) begin
      shadow_addresses.push_back(cand_address(c));
    end
    foreach (shadow_value[i]) begin
      shadow_value[i] = 32'h0;
    end
  endfunction

  function automatic void shadow_take(input logic [11:0] address, input logic [31:0] value);
    shadow_value[address[6:2]] = value & shadow_mask(address);
  endfunction

  // program_case clears the candidates first, then writes every configuration register of the case
  function automatic void shadow_load_case();
    for (int c = 0; c < 8; c++) begin
      shadow_take(cand_address(c), 32'h2);
    end
    for (int i = 0; i < case_write_count; i++) begin
      shadow_take(case_writes[i][43:32], case_writes[i][31:0]);
    end
  endfunction

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] value, input string what);
    bit legal;
    legal = value_in_range(address, value);
    apb_write(address, value, !legal, what);
    if (legal) begin
      shadow_take(address, value);
    end
  endtask

  function automatic logic [6:0] held_refusal(input bit occasion, input bit handshake);
    logic [31:0] candidates[8];
    logic [11:0] address;
    for (int c = 0; c < 8; c++) begin
      address = cand_address(c);
      candidates[c] = shadow_value[address[6:2]];
    end
    return arm_refusal(shadow_value[CORESET_ADDRESS[6:2]], shadow_value[DCI_ADDRESS[6:2]], candidates, occasion,
                       handshake);
  endfunction

  task automatic check_shadow_body(input string what);
    foreach (shadow_addresses[i]) begin
      apb_expect(shadow_addresses[i], shadow_value[shadow_addresses[i][6:2]], shadow_mask(shadow_addresses[i]),
                 {what, ", register kept"});
    end
  endtask

  // A refused arm changes no register, starts no occasion and gives no L1 result
  task automatic refuse_arm_body(input string what);
    logic [31:0] status;
    logic [31:0] after;
    logic [31:0] errors;
    logic [31:0] frequency_out;
    logic [31:0] cycles;
    logic [31:0] result;
    logic [6:0]  cause;
    cause = held_refusal(refusal_occasion, refusal_handshake);
    check(cause[REFUSED] === 1'b1, $sformatf("%s: by the bench's arm rules this arm is taken", what));
    apb_read(STATUS_ADDRESS, status, 1'b0, {what, ", STATUS before"});
    check(status[0] === (refusal_occasion | refusal_handshake),
          $sformatf("%s: STATUS %08h before the arm, expected busy %0d", what, status,
                    refusal_occasion | refusal_handshake));
    apb_read(ERRORS_ADDRESS, errors, 1'b0, {what, ", ERRORS before"});
    apb_read(FREQUENCY_OUT_ADDRESS, frequency_out, 1'b0, {what, ", FREQUENCY_OUT before"});
    apb_read(CANDIDATE_CYCLES_ADDRESS, cycles, 1'b0, {what, ", CANDIDATE_CYCLES before"});

    // RESULT is read ahead only while its valid bit is clear, since a read clears it
    if (status[1] === 1'b0) begin
      apb_read(RESULT_ADDRESS, result, 1'b0, {what, ", RESULT before"});
    end
    check(taken.size() == 0, $sformatf("%s: %0d L1 results before the arm", what, taken.size()));
    apb_write(CTRL_ADDRESS, 32'h1, 1'b1, {what, ", ARM"});
    refused_arms++;
    apb_expect(ARM_REFUSAL_ADDRESS, 32'(cause), '1, {what, ", ARM_REFUSAL"});
    apb_read(STATUS_ADDRESS, after, 1'b0, {what, ", STATUS after"});
    check(after === status, $sformatf("%s: STATUS %08h after the refused arm, %08h before", what, after, status));
    apb_idle(REFUSED_WAIT_CYCLES);
    check(taken.size() == 0, $sformatf("%s: %0d L1 results after the refused arm", what, taken.size()));
    apb_expect(STATUS_ADDRESS, status, '1, {what, ", STATUS later"});
    check_shadow(what);
    apb_expect(ERRORS_ADDRESS, errors, '1, {what, ", ERRORS kept"});
    apb_expect(FREQUENCY_OUT_ADDRESS, frequency_out, '1, {what, ", FREQUENCY_OUT kept"});
    apb_expect(CANDIDATE_CYCLES_ADDRESS, cycles, '1, {what, ", CANDIDATE_CYCLES kept"});
    if (status[1] === 1'b0) begin
      apb_expect(RESULT_ADDRESS, result, '1, {what, ", RESULT kept"});
    end
    apb_expect(ARM_REFUSAL_ADDRESS, 32'(cause), '1, {what, ", ARM_REFUSAL kept through reads"});

    // A design that takes the arm is stopped by a core reset, so that the tests after it still run
    if (after[0] === 1'b1 && status[0] === 1'b0) begin
      $display("[%s] %s: arm taken, occasion ended by a core reset", test_name, what);
      core_reset(MINIMUM_RESET_CYCLES);
      wait_idle({what, ", core reset after the arm"});
      core_wait(100);
      taken.delete();
      apb_read(RESULT_ADDRESS, result, 1'b0, {what, ", RESULT cleared after the taken arm"});
      apb_write(ERRORS_ADDRESS, 32'hFF, 1'b0, {what, ", ERRORS cleared after the taken arm"});
    end
  endtask

  // An accepted arm starts an occasion, which a core reset ends as an abort with no L1 result
  task automatic accept_and_abort_body(input string what);
    logic [31:0] status;
    logic [31:0] frequency;
    apb_read(FREQUENCY_OUT_ADDRESS, frequency, 1'b0, {what, ", FREQUENCY_OUT before the arm"});
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {what, ", ARM"});
    accepted_arms++;
    apb_read(STATUS_ADDRESS, status, 1'b0, {what, ", STATUS after the arm"});
    check(status[0] === 1'b1, $sformatf("%s: STATUS %08h after the arm, busy not set", what, status));
    apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, {what, ", ARM_REFUSAL after the accepted arm"});
    apb_idle(8);
    core_reset(MINIMUM_RESET_CYCLES);
    wait_idle({what, ", occasion ended by a core reset"});
    expect_abort(shadow_value[DCI_ADDRESS[6:2]][24], frequency[15:0], {what, ", occasion ended by a core reset"});
  endtask

  task automatic apb_reset_to_idle(input string what);
    strict_wait = 1'b0;
    @(negedge apb_clk);
    apb_reset(MINIMUM_RESET_CYCLES);
    apb.returned_at = $realtime;
    apb_expect(ID_ADDRESS, ID_VALUE, '1, {what, ", ID in the first cycle after APB reset"});
    strict_wait = 1'b1;
    wait_idle(what);
    shadow_reset();
  endtask

  function automatic logic [31:0] candidate_word(input int al, input int cce);
    return 32'(cce << 4) | (al == 4 ? 32'h2 : al == 8 ? 32'h4 : 32'h6) | 32'h1;
  endfunction

  function automatic logic [31:0] coreset_word(input int n_rb, input bit interleaved, input bit bundle6,
                                               input int r_index);
    return 32'(n_rb) | (32'(interleaved) << 8) | (32'(bundle6) << 9) | (32'(r_index) << 10)
           | (32'($urandom_range(0, 274)) << 16);
  endfunction

  // Random REs for an empty occasion armed just before, checked against case_result
  task automatic finish_empty(input int n_rb, input string what);
    bit     ok;
    taken_t item;
    queue_random_lanes(n_rb);
    wait_result(item, ok, 20000, what);
    if (ok) begin
      check_l1(item, case_result, what);
      check_result_register(case_result, -1, what);
      wait_idle(what);
    end
    lanes_drained();
  endtask

  task automatic test_arm_check();
    bit          ok;
    taken_t      item;
    string       name;
    string       what;
    int          entry;
    int          fit_al[8];
    int          fit_cce[8];
    int          fit_n_rb[8];
    int          short_n_rb[8];
    int          rows[14][4];
    string       enabled;

    // n_rb AT ITS RESET VALUE
    apb_reset_to_idle("APB reset ahead of the arm checks");
    check_shadow("reset values");
    apb_write(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL 0 with n_rb 0");
    apb_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0, "CTRL without the arm bit, n_rb 0");
    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after CTRL writes without the arm bit");

    // Lanes stream a whole CORESET across the refused arm, and no occasion takes it
    queue_random_lanes(2);
    refuse_arm("everything at its reset value, lanes streaming");
    lanes_drained();
    expect_no_result(200, "lanes after the refused arm");
    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after the lanes");
    apb_expect(ERRORS_ADDRESS, 32'h0, '1, "ERRORS after the lanes");

    shadow_write(POSITION_ADDRESS, 32'h0305_2010, "POSITION");
    shadow_write(DMRS_ID_ADDRESS, 32'h0000_1234, "DMRS_ID");
    shadow_write(SCRAMBLING_ADDRESS, 32'h5A3C_2B61, "SCRAMBLING");
    shadow_write(PS_RNTI_ADDRESS, 32'h0000_4D2E, "PS_RNTI");
    shadow_write(DCI_ADDRESS, 32'h0102_0714, "DCI");
    shadow_write(TIMING_ADDRESS, 32'h0000_0123, "TIMING");
    shadow_write(FREQUENCY_ADDRESS, 32'h0001_FF00, "FREQUENCY");
    shadow_write(DEMOD_ADDRESS, 32'h0000_000E, "DEMOD");
    shadow_write(FIR_COEF_ADDRESS, 32'h0000_0400, "FIR_COEF");
    refuse_arm("n_rb unset, no candidate");
    shadow_write(cand_address(0), candidate_word(4, 0), "AL 4 at CCE 0");
    refuse_arm("n_rb unset, AL 4 at CCE 0 enabled");
    shadow_write(CORESET_ADDRESS, coreset_word(8, 1'b0, 1'b0, 0), "CORESET of 8 RBs");
    accept_and_abort("AL 4 at CCE 0 once n_rb is written");

    // payload_size AT ITS RESET VALUE
    // With no candidate the arm runs an occasion that decodes nothing, and FREQUENCY_OUT is the case's
    apb_reset_to_idle("APB reset ahead of the payload_size checks");
    name = "smallest_al4";
    load_case(name, ok);
    if (ok) begin
      entry = -1;
      foreach (case_cand[c]) begin
        if (case_cand[c][0]) begin
          entry = c;
        end
      end
      for (int i = 0; i < case_write_count; i++) begin
        if (case_writes[i][43:32] != DCI_ADDRESS) begin
          shadow_write(case_writes[i][43:32], case_writes[i][31:0], {name, " configuration, DCI left at reset"});
        end
      end
      refuse_arm("payload_size unset, one candidate enabled");
      shadow_write(cand_address(entry), 32'h0, "candidate disabled");
      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with payload_size unset and no candidate");
      case_result = '{detected: 1'b0, wake: 1'b0, dormancy: 5'd0, error: 1'b0};
      queue_case_lanes();
      what = "occasion with payload_size unset and no candidate";
      wait_result(item, ok, 20000, what);
      if (ok) begin
        check_l1(item, case_result, what);
        wait_idle(what);
        wait_status(1, 1'b1, 100, ok);
        check(ok, $sformatf("%s: STATUS.result_valid never set", what));
        apb_expect(FREQUENCY_OUT_ADDRESS, 32'(case_frequency), 32'hFFFF, {what, ", FREQUENCY_OUT"});
      end
      lanes_drained();

      // The result stays waiting through a refused arm
      shadow_write(cand_address(entry), case_cand[entry], "candidate enabled again");
      refuse_arm("payload_size unset, one candidate enabled, a result waiting");
      check_result_register(case_result, -1, {what, ", read after a refused arm"});
    end

    // CANDIDATES AGAINST THE CORESET
    // Each entry in turn ends on the CORESET's last CCE, then the CORESET is narrowed by one CCE. The other entries
    // are disabled with fields that would not fit, and the CORESET sets bundle6 and R 6 without interleaving.
    fit_al = '{4, 8, 16, 4, 8, 4, 4, 16};
    fit_cce = '{0, 0, 0, 12, 8, 4, 8, 0};
    fit_n_rb = '{8, 16, 32, 32, 32, 16, 24, 32};
    short_n_rb = '{6, 14, 30, 30, 30, 14, 22, 2};
    shadow_write(DCI_ADDRESS, 32'h0103_0528, "DCI");
    for (int c = 0; c < 8; c++) begin
      shadow_write(cand_address(c), 32'h0000_00F6, "disabled AL 16 at CCE 15");
    end
    for (int c = 0; c < 8; c++) begin
      what = $sformatf("AL %0d at CCE %0d in entry %0d", fit_al[c], fit_cce[c], c);
      shadow_write(CORESET_ADDRESS, coreset_word(fit_n_rb[c], 1'b0, 1'b1, 2), $sformatf("CORESET of %0d RBs",
                                                                                       fit_n_rb[c]));
      shadow_write(cand_address(c), candidate_word(fit_al[c], fit_cce[c]), what);
      shadow_write(CORESET_ADDRESS, coreset_word(short_n_rb[c], 1'b0, 1'b1, 2),
                   $sformatf("CORESET narrowed to %0d RBs", short_n_rb[c]));
      refuse_arm($sformatf("%s, CORESET narrowed to %0d RBs", what, short_n_rb[c]));
      shadow_write(CORESET_ADDRESS, coreset_word(fit_n_rb[c], 1'b0, 1'b1, 2), "CORESET widened again");
      accept_and_abort($sformatf("%s, ending on the last CCE of %0d RBs", what, fit_n_rb[c]));
      shadow_write(cand_address(c), 32'h0000_00F6, "disabled AL 16 at CCE 15");
    end

    // A candidate written after a CORESET too small for it, and the CORESET with no candidate
    shadow_write(CORESET_ADDRESS, coreset_word(2, 1'b0, 1'b0, 0), "CORESET of 2 RBs");
    shadow_write(cand_address(3), candidate_word(4, 8), "AL 4 at CCE 8");
    refuse_arm("AL 4 at CCE 8 written after a CORESET of 2 RBs");
    shadow_write(cand_address(3), 32'h0000_00F6, "disabled AL 16 at CCE 15");
    accept_and_abort("CORESET of 2 RBs with every entry disabled");

    // Every entry enabled and inside a CORESET of 32 RBs, then entry 5 moved one AL 4 too far for 30 RBs
    shadow_write(CORESET_ADDRESS, coreset_word(32, 1'b0, 1'b0, 0), "CORESET of 32 RBs");
    for (int c = 0; c < 8; c++) begin
      shadow_write(cand_address(c), candidate_word(4, 4 * (c % 4)), "AL 4 inside 32 RBs");
    end
    accept_and_abort("eight AL 4 candidates inside 32 RBs");
    shadow_write(CORESET_ADDRESS, coreset_word(30, 1'b0, 1'b0, 0), "CORESET narrowed to 30 RBs");
    refuse_arm("eight AL 4 candidates, entries 3 and 7 past 30 RBs");
    for (int c = 0; c < 8; c++) begin
      shadow_write(cand_address(c), 32'h0000_00F6, "disabled AL 16 at CCE 15");
    end

    // INTERLEAVER COLUMNS
    // Rows of {n_rb, bundle6, R index, refused}, each with one AL 4 candidate that fits. Bundles are n_rb / 2 with
    // bundle6 set. A refused CORESET is then taken with the candidate disabled, since nothing uses the interleaver.
    rows = '{'{10, 1, 0, 1}, '{8, 1, 0, 0}, '{30, 1, 0, 1}, '{10, 0, 0, 0}, '{8, 0, 1, 1}, '{12, 0, 1, 0},
             '{8, 1, 1, 1}, '{18, 1, 1, 0}, '{8, 0, 2, 1}, '{12, 0, 2, 0}, '{18, 1, 2, 1}, '{8, 1, 2, 1},
             '{24, 1, 2, 0}, '{18, 0, 2, 0}};
    foreach (rows[i]) begin
      int bundles;
      int r_size;
      entry = i % 8;
      bundles = rows[i][1] ? rows[i][0] / 2 : rows[i][0];
      r_size = rows[i][2] == 0 ? 2 : rows[i][2] == 1 ? 3 : 6;
      what = $sformatf("interleaved CORESET of %0d RBs, %0d bundles, R %0d", rows[i][0], bundles, r_size);
      enabled = $sformatf("%s, AL 4 at CCE 0 in entry %0d", what, entry);
      shadow_write(cand_address(entry), candidate_word(4, 0), "AL 4 at CCE 0");
      shadow_write(CORESET_ADDRESS, coreset_word(rows[i][0], 1'b1, rows[i][1], rows[i][2]), what);
      if (rows[i][3]) begin
        refuse_arm(enabled);
        shadow_write(cand_address(entry), 32'h0000_00F6, "disabled AL 16 at CCE 15");
        accept_and_abort({what, ", no candidate"});
      end else begin
        accept_and_abort(enabled);
        shadow_write(cand_address(entry), 32'h0000_00F6, "disabled AL 16 at CCE 15");
      end
    end

    // Without interleaving neither bundle6 nor R is read
    shadow_write(cand_address(2), candidate_word(4, 0), "AL 4 at CCE 0");
    shadow_write(CORESET_ADDRESS, coreset_word(18, 1'b0, 1'b1, 2), "CORESET of 18 RBs, bundle6 set, R 6");
    accept_and_abort("CORESET of 18 RBs, not interleaved, bundle6 set, R 6");
    shadow_write(CORESET_ADDRESS, coreset_word(10, 1'b0, 1'b0, 1), "CORESET of 10 RBs, bundle6 clear, R 3");
    accept_and_abort("CORESET of 10 RBs, not interleaved, bundle6 clear, R 3");
    shadow_write(cand_address(2), 32'h0000_00F6, "disabled AL 16 at CCE 15");

    // APB RESET WITH THE CORE CLOCK STOPPED
    // The arm is refused while the handshake is pending and is not kept, and it is refused again after the
    // handshake until the configuration is mended
    core_running = 1'b0;
    strict_wait = 1'b0;
    @(negedge apb_clk);
    apb_reset(MINIMUM_RESET_CYCLES);
    apb.returned_at = $realtime;
    apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS after APB reset with the core clock stopped");
    strict_wait = 1'b1;
    shadow_reset();
    shadow_write(DCI_ADDRESS, 32'h0100_0014, "DCI while the reset handshake is pending");
    shadow_write(cand_address(4), candidate_word(4, 0), "AL 4 at CCE 0 while the reset handshake is pending");
    refusal_handshake = 1'b1;
    refuse_arm("n_rb unset, APB reset handshake pending");
    refusal_handshake = 1'b0;
    apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS with the core clock still stopped");
    core_running = 1'b1;
    wait_idle("APB reset handshake once the core clock runs");
    expect_no_result(200, "after the arm refused in the APB reset handshake");
    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after the arm refused in the APB reset handshake");
    refuse_arm("n_rb unset after the APB reset handshake");
    shadow_write(CORESET_ADDRESS, coreset_word(2, 1'b0, 1'b0, 0), "CORESET of 2 RBs");
    refuse_arm("AL 4 at CCE 0 past a CORESET of 2 RBs");
    shadow_write(cand_address(4), 32'h0000_0002, "candidate disabled");
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM once mended after the APB reset");
    case_result = '{detected: 1'b0, wake: 1'b1, dormancy: 5'd0, error: 1'b0};
    finish_empty(2, "occasion mended after the APB reset handshake");

    // CORE RESET
    // One bundle of 6 REGs with R 2, and an AL 4 that does not fit either
    shadow_write(CORESET_ADDRESS, coreset_word(2, 1'b1, 1'b1, 0), "CORESET of one bundle with R 2");
    shadow_write(cand_address(6), candidate_word(4, 0), "AL 4 at CCE 0");
    fork
      core_reset(CORE_RESET_HOLD_CYCLES);
      begin
        apb_idle(8);
        apb_expect(STATUS_ADDRESS, 32'h1, '1, "STATUS during a core reset");
        refusal_handshake = 1'b1;
        refuse_arm("one bundle with R 2 and AL 4 at CCE 0, during a core reset");
        refusal_handshake = 1'b0;
      end
    join
    wait_idle("core reset handshake");
    expect_no_result(200, "after the arm refused in the core reset");
    apb_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after the arm refused in the core reset");
    refuse_arm("one bundle with R 2 and AL 4 at CCE 0, after the core reset handshake");
    shadow_write(cand_address(6), 32'h0000_0002, "candidate disabled");
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with no candidate, one bundle with R 2");
    finish_empty(2, "occasion on one bundle with R 2 and no candidate");
    $display("[%s] %0d arms refused and checked, %0d taken and ended by a core reset", test_name, refused_arms,
             accepted_arms);
  endtask

  // Each case is first armed with its CORESET one CCE short, then mended in the next access and armed again
  task automatic test_arm_cases(input string defaults[$]);
    bit          ok;
    logic [31:0] coreset;
    choose_cases(defaults);
    foreach (case_list[i]) begin
      load_case(case_list[i], ok);
      if (!ok) begin
        continue;
      end
      program_case(0);
      shadow_reset();
      shadow_load_case();
      coreset = shadow_value[CORESET_ADDRESS[6:2]];
      shadow_write(CORESET_ADDRESS, coreset - 32'd2, {case_name, " CORESET narrowed by one CCE"});
      refuse_arm({case_name, ", CORESET narrowed by one CCE"});
      apb_write(CTRL_ADDRESS, 32'h1, 1'b1, {case_name, " ARM refused again"});
      shadow_write(CORESET_ADDRESS, coreset, {case_name, " CORESET mended"});
      apb_write(CTRL_ADDRESS, 32'h1, 1'b0, {case_name, " ARM in the access after the mending write"});
      apb_expect(ARM_REFUSAL_ADDRESS, 32'h0, '1, {case_name, " ARM_REFUSAL after the accepted arm"});
      complete_case(case_name);
    end

    // A candidate-free occasion after the decoded ones leaves CANDIDATE_CYCLES at 0
    for (int c = 0; c < 8; c++) begin
      apb_write(cand_address(c), 32'h2, 1'b0, "candidate disabled");
    end
    apb_write(CORESET_ADDRESS, 32'h2, 1'b0, "CORESET of 2 RBs");
    case_result = '{detected: 1'b0, wake: case_dci[24], dormancy: 5'd0, error: 1'b0};
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with no candidate after decoded occasions");
    finish_empty(2, "occasion with no candidate after decoded ones");
    apb_expect(CANDIDATE_CYCLES_ADDRESS, 32'h0, '1, "CANDIDATE_CYCLES after an occasion that decodes nothing");
  endtask

  // REFUSAL CAUSE OF RELEASE 2.1
  localparam int RANDOM_ARMS = 48;
  localparam int ARMS_PER_APB_RESET = 8;

  task automatic expect_refusal(input logic [6:0] expected, input string what);
    apb_expect(ARM_REFUSAL_ADDRESS, 32'(expected), '1, {what, ", ARM_REFUSAL"});
  endtask

  // program_empty through the shadow, so that refuse_arm can check every register
  task automatic shadow_empty(input int n_rb, input bit default_wake);
    shadow_write(CORESET_ADDRESS, 32'(n_rb) | 32'h200, "empty occasion CORESET");
    shadow_write(DCI_ADDRESS, 32'd20 | (32'(default_wake) << 24), "empty occasion DCI");
    for (int c = 0; c < 8; c++) begin
      shadow_write(cand_address(c), 32'h2, "empty occasion candidates");
    end
    case_result = '{detected: 1'b0, wake: default_wake, dormancy: 5'd0, error: 1'b0};
  endtask

  // An arm in the first transfer after an APB reset, with the reset handshake still pending
  task automatic arm_after_apb_reset(input string what);
    logic [31:0] unused;
    logic        error;
    int          status;
    strict_wait = 1'b0;
    @(negedge apb_clk);
    apb_reset(MINIMUM_RESET_CYCLES);
    apb.returned_at = $realtime;
    apb_access(1'b1, CTRL_ADDRESS, 32'h1, unused, error, status);
    strict_wait = 1'b1;
    shadow_reset();
    check(status == APB_DONE && error === 1'b1,
          $sformatf("%s: ARM in the first transfer after APB reset, status %0d pslverr %0d", what, status, error));
  endtask

  // A held configuration drawn at random: a new CORESET most times, and each entry rewritten with one chance in three
  task automatic random_configuration(input string what);
    logic [31:0] value;
    if ($urandom_range(0, 3) != 0) begin
      value = coreset_word($urandom_range(0, 1) ? 32 : 2 * $urandom_range(1, 16), 1'($urandom), 1'($urandom),
                           $urandom_range(0, 2));
      value[12] = 1'($urandom);
      shadow_write(CORESET_ADDRESS, value, {what, ", CORESET"});
    end
    for (int c = 0; c < 8; c++) begin
      if ($urandom_range(0, 2) == 0) begin
        value = legal_value(cand_address(c));
        value[0] = ($urandom_range(0, 2) == 0);
        shadow_write(cand_address(c), value, {what, ", candidate"});
      end
    end
  endtask

  task automatic test_arm_refusal();
    int          refused_before;
    int          accepted_before;
    logic [31:0] unused;
    logic [31:0] value;
    logic        error;
    int          status;
    bit          ok;
    bit          wake;
    taken_t      item;
    string       what;

    refused_before = refused_arms;
    accepted_before = accepted_arms;

    // RESET VALUE AND ACCESS
    apb_reset_to_idle("APB reset ahead of the refusal causes");
    expect_refusal(7'h00, "after APB reset");
    apb_write(ARM_REFUSAL_ADDRESS, 32'hFFFF_FFFF, 1'b1, "ARM_REFUSAL write of all ones");
    expect_refusal(7'h00, "after a write of all ones");

    // EACH RULE, DCI AT ITS RESET VALUE
    refuse_arm("causes at reset values");
    apb_write(ARM_REFUSAL_ADDRESS, 32'h0, 1'b1, "ARM_REFUSAL write of 0 with a cause held");
    expect_refusal(7'h09, "after a write of 0");
    shadow_write(cand_address(5), candidate_word(4, 0), "AL 4 at CCE 0");
    refuse_arm("n_rb 0 with AL 4 enabled");
    shadow_write(CORESET_ADDRESS, coreset_word(10, 1'b1, 1'b1, 0), "5 bundles with R 2");
    shadow_write(cand_address(5), candidate_word(8, 0), "AL 8 at CCE 0");
    refuse_arm("payload_size 0, AL 8 past 5 CCEs, 5 bundles with R 2");
    shadow_write(cand_address(5), candidate_word(4, 0), "AL 4 at CCE 0");
    refuse_arm("payload_size 0, 5 bundles with R 2");
    shadow_write(CORESET_ADDRESS, coreset_word(10, 1'b0, 1'b1, 0), "not interleaved, 10 RBs");
    refuse_arm("payload_size 0 alone");
    shadow_write(CORESET_ADDRESS, coreset_word(8, 1'b1, 1'b0, 1), "8 bundles of 3 REGs with R 3");
    shadow_write(DCI_ADDRESS, 32'h0000_0014, "DCI");
    refuse_arm("8 bundles with R 3");

    // TWO REFUSED ARMS IN A ROW
    shadow_write(cand_address(2), candidate_word(8, 8), "AL 8 at CCE 8 past 4 CCEs");
    refuse_arm("first of two, columns and outside");
    shadow_write(CORESET_ADDRESS, coreset_word(12, 1'b1, 1'b0, 1), "12 bundles with R 3, 6 CCEs");
    refuse_arm("second of two, outside only");

    // KEPT THROUGH OTHER ACCESSES
    // A read of CTRL carries random write data, so an arm bit may stand on the bus
    shadow_write(cand_address(2), 32'h2, "candidate disabled");
    shadow_write(CORESET_ADDRESS, coreset_word(10, 1'b1, 1'b1, 2), "5 bundles with R 6");
    repeat (8) begin
      apb_read(CTRL_ADDRESS, value, 1'b0, "CTRL read with a cause held");
    end
    apb_write(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL 0 with a cause held");
    apb_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0, "CTRL without the arm bit with a cause held");
    shadow_write(DEMOD_ADDRESS, 32'h0000_000B, "DEMOD with a cause held");
    shadow_write(DCI_ADDRESS, 32'h0000_000B, "DCI out of range with a cause held");
    apb_write(ARM_REFUSAL_ADDRESS, 32'h0, 1'b1, "ARM_REFUSAL write with a cause held");
    expect_refusal(7'h21, "other accesses with a cause held");

    // KEPT THROUGH CORE AND LANE RESETS
    core_reset(MINIMUM_RESET_CYCLES);
    expect_refusal(7'h21, "during the core reset handshake");
    wait_idle("core reset with a cause held");
    expect_refusal(7'h21, "after a core reset");
    lane_reset(0, MINIMUM_RESET_CYCLES);
    apb_idle(8);
    expect_refusal(7'h21, "after a lane 0 reset");
    lane_reset(1, MINIMUM_RESET_CYCLES);
    apb_idle(8);
    expect_refusal(7'h21, "after a lane 1 reset");
    refuse_arm("5 bundles with R 6, after the resets");

    // CORE RESET HANDSHAKE
    // The second arm after the handshake holds the configuration's cause alone
    fork
      core_reset(CORE_RESET_HOLD_CYCLES);
      begin
        apb_idle(8);
        refusal_handshake = 1'b1;
        refuse_arm("5 bundles with R 6, during a core reset");
        refusal_handshake = 1'b0;
      end
    join
    expect_refusal(7'h45, "core reset released");
    wait_idle("core reset handshake with a cause held");
    expect_refusal(7'h45, "core reset handshake ended");

    // The arm is the last transfer before the handshake ends, so its address and data stay on the bus
    fork
      core_reset(CORE_RESET_HOLD_CYCLES);
      begin
        apb_idle(8);
        apb_write(CTRL_ADDRESS, 32'h1, 1'b1, "ARM during a core reset, then no transfer");
      end
    join
    core_wait(200);
    expect_refusal(7'h45, "core reset handshake ended with no transfer after the arm");
    refuse_arm("5 bundles with R 6, after the core reset handshake");
    shadow_write(cand_address(5), 32'h2, "candidate disabled");
    fork
      core_reset(CORE_RESET_HOLD_CYCLES);
      begin
        apb_idle(8);
        refusal_handshake = 1'b1;
        refuse_arm("no candidate, during a core reset");
        refusal_handshake = 1'b0;
      end
    join
    wait_idle("core reset handshake, no candidate");
    expect_refusal(7'h05, "core reset handshake ended, no candidate");

    // APB RESET
    apb_reset_to_idle("APB reset with a cause held");
    expect_refusal(7'h00, "after an APB reset with a cause held");
    refuse_arm("n_rb 0 after the APB reset");
    arm_after_apb_reset("arm in the first transfer after an APB reset");
    expect_refusal(7'h0D, "arm in the first transfer after an APB reset");
    apb_idle(20);
    expect_refusal(7'h0D, "APB reset handshake ended");
    expect_no_result(200, "after the arm in the first transfer");

    // An arm that waits through an APB reset in its access phase is judged on the reset values
    shadow_write(CORESET_ADDRESS, coreset_word(2, 1'b0, 1'b0, 0), "CORESET of 2 RBs");
    shadow_write(cand_address(1), candidate_word(4, 0), "AL 4 at CCE 0");
    refuse_arm("AL 4 past 1 CCE, before an APB reset");
    apb.hold_in_reset = 1'b1;
    strict_wait = 1'b0;
    @(negedge apb_clk);
    fork
      apb_reset(MINIMUM_RESET_CYCLES);
      begin
        apb_idle(4);
        apb_access(1'b1, CTRL_ADDRESS, 32'h1, unused, error, status);
      end
    join
    apb.hold_in_reset = 1'b0;
    strict_wait = 1'b1;
    shadow_reset();
    check(status == APB_DONE && error === 1'b1,
          $sformatf("ARM held through an APB reset: status %0d pslverr %0d", status, error));
    expect_refusal(7'h0D, "arm held through an APB reset");
    wait_idle("APB reset with an arm held through it");
    expect_refusal(7'h0D, "APB reset handshake ended after the held arm");
    expect_no_result(200, "after the arm held through an APB reset");

    // OCCASION ACTIVE, THEN A GOOD ARM AS SOON AS BUSY FALLS
    wake = 1'($urandom);
    shadow_empty(2, wake);
    ready_mode = READY_LOW;
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM with l1_ready low");
    expect_refusal(7'h00, "after the accepted arm");
    refusal_occasion = 1'b1;
    refuse_arm("arm while the occasion waits for its lanes");
    queue_random_lanes(2);
    wait_l1_valid(20000, ok);
    check(ok, "l1_valid with l1_ready low");

    // The result reaches RESULT while L1 holds it, and refuse_arm reads RESULT only while it is empty
    wait_status(1, 1'b1, 100, ok);
    check(ok, "STATUS.result_valid while L1 holds the result");
    refuse_arm("arm while L1 holds the result");
    refusal_occasion = 1'b0;
    ready_mode = READY_HIGH;
    wait_result(item, ok, 1000, "result held at L1");
    if (ok) begin
      check_l1(item, case_result, "result held at L1");
    end
    wait_status(0, 1'b0, 100, ok);
    check(ok, "STATUS.busy still set after the held result");
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM in the access after busy fell");
    expect_refusal(7'h00, "ARM in the access after busy fell");
    check_result_register(case_result, -1, "result held at L1");
    lanes_drained();
    finish_empty(2, "occasion armed as soon as busy fell");
    expect_refusal(7'h00, "after the occasion armed as soon as busy fell");

    // APB RESET DURING AN OCCASION
    // L1 holds the aborted occasion's result, so the occasion stays active after the handshake
    wake = 1'($urandom);
    shadow_empty(2, wake);
    ready_mode = READY_LOW;
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0, "ARM ahead of an APB reset");
    apb_idle(40);
    arm_after_apb_reset("arm in the first transfer after an APB reset during an occasion");
    apb_idle(20);
    expect_refusal(7'h0F, "APB reset handshake ended during the occasion");
    refusal_occasion = 1'b1;
    refuse_arm("n_rb 0 while L1 holds the aborted occasion's result");
    refusal_occasion = 1'b0;
    apb_write(DCI_ADDRESS, 32'h0000_0014, 1'b1, "configuration write while L1 holds the aborted result");
    expect_refusal(7'h0B, "after a refused configuration write");
    ready_mode = READY_HIGH;
    wait_result(item, ok, 1000, "occasion aborted by an APB reset");
    if (ok) begin
      check_l1(item, aborted(wake), "occasion aborted by an APB reset");
    end
    wait_idle("occasion aborted by an APB reset");
    expect_refusal(7'h0B, "after the aborted occasion ended");
    refuse_arm("n_rb 0 once the aborted occasion ended");

    // RANDOM HELD CONFIGURATIONS
    // Every few arms an APB reset puts payload_size back at 0
    for (int i = 0; i < RANDOM_ARMS; i++) begin
      what = $sformatf("random configuration %0d", i);
      if (i % ARMS_PER_APB_RESET == 0) begin
        apb_reset_to_idle({what, ", APB reset"});
      end
      if (i % ARMS_PER_APB_RESET == ARMS_PER_APB_RESET / 2) begin
        shadow_write(DCI_ADDRESS, legal_value(DCI_ADDRESS), {what, ", DCI"});
      end
      random_configuration(what);
      if (held_refusal(1'b0, 1'b0) != 7'h00) begin
        refuse_arm(what);
      end else begin
        accept_and_abort(what);
      end
    end
    $display("[%s] %0d arms refused with their causes checked, %0d taken", test_name, refused_arms - refused_before,
             accepted_arms - accepted_before);
  endtask

  // SERVICES
  // The simulator copies a task into every caller, so each long task runs in one process and callers wait
  // for it; this keeps the build small
  // apb write, one copy run by its own process
  logic [11:0] apb_write_address;
  logic [31:0] apb_write_value;
  bit apb_write_expect_error;
  string apb_write_what;
  int apb_write_issued;
  int apb_write_done;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error, input string what);
    int ticket;
    apb_write_address = address;
    apb_write_value = value;
    apb_write_expect_error = expect_error;
    apb_write_what = what;
    apb_write_issued++;
    ticket = apb_write_issued;
    -> service_request;
    while (apb_write_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (apb_write_issued == apb_write_done) begin
        @(service_request);
      end
      apb_write_body(apb_write_address, apb_write_value, apb_write_expect_error, apb_write_what);
      apb_write_done++;
      -> service_done;
    end
  end

  // apb read, one copy run by its own process
  logic [11:0] apb_read_address;
  logic [31:0] apb_read_value;
  bit apb_read_expect_error;
  string apb_read_what;
  int apb_read_issued;
  int apb_read_done;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error, input string what);
    int ticket;
    apb_read_address = address;
    apb_read_expect_error = expect_error;
    apb_read_what = what;
    apb_read_issued++;
    ticket = apb_read_issued;
    -> service_request;
    while (apb_read_done != ticket) begin
      @(service_done);
    end
    value = apb_read_value;
  endtask

  initial begin
    forever begin
      while (apb_read_issued == apb_read_done) begin
        @(service_request);
      end
      apb_read_body(apb_read_address, apb_read_value, apb_read_expect_error, apb_read_what);
      apb_read_done++;
      -> service_done;
    end
  end

  // apb expect, one copy run by its own process
  logic [11:0] apb_expect_address;
  logic [31:0] apb_expect_expected;
  logic [31:0] apb_expect_mask;
  string apb_expect_what;
  int apb_expect_issued;
  int apb_expect_done;

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    int ticket;
    apb_expect_address = address;
    apb_expect_expected = expected;
    apb_expect_mask = mask;
    apb_expect_what = what;
    apb_expect_issued++;
    ticket = apb_expect_issued;
    -> service_request;
    while (apb_expect_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (apb_expect_issued == apb_expect_done) begin
        @(service_request);
      end
      apb_expect_body(apb_expect_address, apb_expect_expected, apb_expect_mask, apb_expect_what);
      apb_expect_done++;
      -> service_done;
    end
  end

  // load case, one copy run by its own process
  string load_case_name;
  bit load_case_ok;
  int load_case_issued;
  int load_case_done;

  task automatic load_case(input string name, output bit ok);
    int ticket;
    load_case_name = name;
    load_case_issued++;
    ticket = load_case_issued;
    -> service_request;
    while (load_case_done != ticket) begin
      @(service_done);
    end
    ok = load_case_ok;
  endtask

  initial begin
    forever begin
      while (load_case_issued == load_case_done) begin
        @(service_request);
      end
      load_case_body(load_case_name, load_case_ok);
      load_case_done++;
      -> service_done;
    end
  end

  // program case, one copy run by its own process
  int program_case_fir_junk;
  int program_case_issued;
  int program_case_done;

  task automatic program_case(input int fir_junk);
    int ticket;
    program_case_fir_junk = fir_junk;
    program_case_issued++;
    ticket = program_case_issued;
    -> service_request;
    while (program_case_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (program_case_issued == program_case_done) begin
        @(service_request);
      end
      program_case_body(program_case_fir_junk);
      program_case_done++;
      -> service_done;
    end
  end

  // queue case lanes, one copy run by its own process
  int queue_case_lanes_issued;
  int queue_case_lanes_done;

  task automatic queue_case_lanes();
    int ticket;
    queue_case_lanes_issued++;
    ticket = queue_case_lanes_issued;
    -> service_request;
    while (queue_case_lanes_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (queue_case_lanes_issued == queue_case_lanes_done) begin
        @(service_request);
      end
      queue_case_lanes_body();
      queue_case_lanes_done++;
      -> service_done;
    end
  end

  // queue case symbol, one copy run by its own process
  int queue_case_symbol_symbol;
  bit [1:0] queue_case_symbol_lanes;
  int queue_case_symbol_issued;
  int queue_case_symbol_done;

  task automatic queue_case_symbol(input int symbol, input bit [1:0] lanes);
    int ticket;
    queue_case_symbol_symbol = symbol;
    queue_case_symbol_lanes = lanes;
    queue_case_symbol_issued++;
    ticket = queue_case_symbol_issued;
    -> service_request;
    while (queue_case_symbol_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (queue_case_symbol_issued == queue_case_symbol_done) begin
        @(service_request);
      end
      queue_case_symbol_body(queue_case_symbol_symbol, queue_case_symbol_lanes);
      queue_case_symbol_done++;
      -> service_done;
    end
  end

  // queue random symbol, one copy run by its own process
  int queue_random_symbol_n_rb;
  bit [1:0] queue_random_symbol_lanes;
  int queue_random_symbol_issued;
  int queue_random_symbol_done;

  task automatic queue_random_symbol(input int n_rb, input bit [1:0] lanes);
    int ticket;
    queue_random_symbol_n_rb = n_rb;
    queue_random_symbol_lanes = lanes;
    queue_random_symbol_issued++;
    ticket = queue_random_symbol_issued;
    -> service_request;
    while (queue_random_symbol_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (queue_random_symbol_issued == queue_random_symbol_done) begin
        @(service_request);
      end
      queue_random_symbol_body(queue_random_symbol_n_rb, queue_random_symbol_lanes);
      queue_random_symbol_done++;
      -> service_done;
    end
  end

  // queue random lanes, one copy run by its own process
  int queue_random_lanes_n_rb;
  int queue_random_lanes_issued;
  int queue_random_lanes_done;

  task automatic queue_random_lanes(input int n_rb);
    int ticket;
    queue_random_lanes_n_rb = n_rb;
    queue_random_lanes_issued++;
    ticket = queue_random_lanes_issued;
    -> service_request;
    while (queue_random_lanes_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (queue_random_lanes_issued == queue_random_lanes_done) begin
        @(service_request);
      end
      queue_random_lanes_body(queue_random_lanes_n_rb);
      queue_random_lanes_done++;
      -> service_done;
    end
  end

  // program empty, one copy run by its own process
  int program_empty_n_rb;
  bit program_empty_default_wake;
  int program_empty_issued;
  int program_empty_done;

  task automatic program_empty(input int n_rb, input bit default_wake);
    int ticket;
    program_empty_n_rb = n_rb;
    program_empty_default_wake = default_wake;
    program_empty_issued++;
    ticket = program_empty_issued;
    -> service_request;
    while (program_empty_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (program_empty_issued == program_empty_done) begin
        @(service_request);
      end
      program_empty_body(program_empty_n_rb, program_empty_default_wake);
      program_empty_done++;
      -> service_done;
    end
  end

  // wait result, one copy run by its own process
  taken_t wait_result_item;
  bit wait_result_ok;
  int wait_result_timeout_cycles;
  string wait_result_what;
  int wait_result_issued;
  int wait_result_done;

  task automatic wait_result(output taken_t item, output bit ok, input int timeout_cycles, input string what);
    int ticket;
    wait_result_timeout_cycles = timeout_cycles;
    wait_result_what = what;
    wait_result_issued++;
    ticket = wait_result_issued;
    -> service_request;
    while (wait_result_done != ticket) begin
      @(service_done);
    end
    item = wait_result_item;
    ok = wait_result_ok;
  endtask

  initial begin
    forever begin
      while (wait_result_issued == wait_result_done) begin
        @(service_request);
      end
      wait_result_body(wait_result_item, wait_result_ok, wait_result_timeout_cycles, wait_result_what);
      wait_result_done++;
      -> service_done;
    end
  end

  // expect no result, one copy run by its own process
  int expect_no_result_cycles;
  string expect_no_result_what;
  int expect_no_result_issued;
  int expect_no_result_done;

  task automatic expect_no_result(input int cycles, input string what);
    int ticket;
    expect_no_result_cycles = cycles;
    expect_no_result_what = what;
    expect_no_result_issued++;
    ticket = expect_no_result_issued;
    -> service_request;
    while (expect_no_result_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (expect_no_result_issued == expect_no_result_done) begin
        @(service_request);
      end
      expect_no_result_body(expect_no_result_cycles, expect_no_result_what);
      expect_no_result_done++;
      -> service_done;
    end
  end

  // record latency, one copy run by its own process
  taken_t record_latency_item;
  string record_latency_what;
  int record_latency_issued;
  int record_latency_done;

  task automatic record_latency(input taken_t item, input string what);
    int ticket;
    record_latency_item = item;
    record_latency_what = what;
    record_latency_issued++;
    ticket = record_latency_issued;
    -> service_request;
    while (record_latency_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (record_latency_issued == record_latency_done) begin
        @(service_request);
      end
      record_latency_body(record_latency_item, record_latency_what);
      record_latency_done++;
      -> service_done;
    end
  end

  // wait status, one copy run by its own process
  int wait_status_bit_index;
  bit wait_status_level;
  int wait_status_timeout_cycles;
  bit wait_status_ok;
  int wait_status_issued;
  int wait_status_done;

  task automatic wait_status(input int bit_index, input bit level, input int timeout_cycles, output bit ok);
    int ticket;
    wait_status_bit_index = bit_index;
    wait_status_level = level;
    wait_status_timeout_cycles = timeout_cycles;
    wait_status_issued++;
    ticket = wait_status_issued;
    -> service_request;
    while (wait_status_done != ticket) begin
      @(service_done);
    end
    ok = wait_status_ok;
  endtask

  initial begin
    forever begin
      while (wait_status_issued == wait_status_done) begin
        @(service_request);
      end
      wait_status_body(wait_status_bit_index, wait_status_level, wait_status_timeout_cycles, wait_status_ok);
      wait_status_done++;
      -> service_done;
    end
  end

  // wait idle, one copy run by its own process
  string wait_idle_what;
  int wait_idle_issued;
  int wait_idle_done;

  task automatic wait_idle(input string what);
    int ticket;
    wait_idle_what = what;
    wait_idle_issued++;
    ticket = wait_idle_issued;
    -> service_request;
    while (wait_idle_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (wait_idle_issued == wait_idle_done) begin
        @(service_request);
      end
      wait_idle_body(wait_idle_what);
      wait_idle_done++;
      -> service_done;
    end
  end

  // check result register, one copy run by its own process
  l1_result_t check_result_register_expected;
  int check_result_register_candidate;
  string check_result_register_what;
  int check_result_register_issued;
  int check_result_register_done;

  task automatic check_result_register(input l1_result_t expected, input int candidate, input string what);
    int ticket;
    check_result_register_expected = expected;
    check_result_register_candidate = candidate;
    check_result_register_what = what;
    check_result_register_issued++;
    ticket = check_result_register_issued;
    -> service_request;
    while (check_result_register_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (check_result_register_issued == check_result_register_done) begin
        @(service_request);
      end
      check_result_register_body(check_result_register_expected, check_result_register_candidate, check_result_register_what);
      check_result_register_done++;
      -> service_done;
    end
  end

  // record candidate cycles, one copy run by its own process
  string record_candidate_cycles_what;
  int record_candidate_cycles_issued;
  int record_candidate_cycles_done;

  task automatic record_candidate_cycles(input string what);
    int ticket;
    record_candidate_cycles_what = what;
    record_candidate_cycles_issued++;
    ticket = record_candidate_cycles_issued;
    -> service_request;
    while (record_candidate_cycles_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (record_candidate_cycles_issued == record_candidate_cycles_done) begin
        @(service_request);
      end
      record_candidate_cycles_body(record_candidate_cycles_what);
      record_candidate_cycles_done++;
      -> service_done;
    end
  end

  // run case, one copy run by its own process
  string run_case_name;
  int run_case_fir_junk;
  int run_case_issued;
  int run_case_done;

  task automatic run_case(input string name, input int fir_junk);
    int ticket;
    run_case_name = name;
    run_case_fir_junk = fir_junk;
    run_case_issued++;
    ticket = run_case_issued;
    -> service_request;
    while (run_case_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (run_case_issued == run_case_done) begin
        @(service_request);
      end
      run_case_body(run_case_name, run_case_fir_junk);
      run_case_done++;
      -> service_done;
    end
  end

  // complete case, one copy run by its own process
  string complete_case_name;
  int complete_case_issued;
  int complete_case_done;

  task automatic complete_case(input string name);
    int ticket;
    complete_case_name = name;
    complete_case_issued++;
    ticket = complete_case_issued;
    -> service_request;
    while (complete_case_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (complete_case_issued == complete_case_done) begin
        @(service_request);
      end
      complete_case_body(complete_case_name);
      complete_case_done++;
      -> service_done;
    end
  end

  // run empty, one copy run by its own process
  int run_empty_n_rb;
  string run_empty_what;
  int run_empty_issued;
  int run_empty_done;

  task automatic run_empty(input int n_rb, input string what);
    int ticket;
    run_empty_n_rb = n_rb;
    run_empty_what = what;
    run_empty_issued++;
    ticket = run_empty_issued;
    -> service_request;
    while (run_empty_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (run_empty_issued == run_empty_done) begin
        @(service_request);
      end
      run_empty_body(run_empty_n_rb, run_empty_what);
      run_empty_done++;
      -> service_done;
    end
  end

  // recover and run, one copy run by its own process
  string recover_and_run_what;
  int recover_and_run_issued;
  int recover_and_run_done;

  task automatic recover_and_run(input string what);
    int ticket;
    recover_and_run_what = what;
    recover_and_run_issued++;
    ticket = recover_and_run_issued;
    -> service_request;
    while (recover_and_run_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (recover_and_run_issued == recover_and_run_done) begin
        @(service_request);
      end
      recover_and_run_body(recover_and_run_what);
      recover_and_run_done++;
      -> service_done;
    end
  end

  // range case, one copy run by its own process
  logic [11:0] range_case_address;
  logic [31:0] range_case_good;
  logic [31:0] range_case_bad;
  string range_case_what;
  int range_case_issued;
  int range_case_done;

  task automatic range_case(input logic [11:0] address, input logic [31:0] good, input logic [31:0] bad, input string what);
    int ticket;
    range_case_address = address;
    range_case_good = good;
    range_case_bad = bad;
    range_case_what = what;
    range_case_issued++;
    ticket = range_case_issued;
    -> service_request;
    while (range_case_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (range_case_issued == range_case_done) begin
        @(service_request);
      end
      range_case_body(range_case_address, range_case_good, range_case_bad, range_case_what);
      range_case_done++;
      -> service_done;
    end
  end

  // check errors, one copy run by its own process
  logic [6:0] check_errors_required;
  bit check_errors_exact;
  string check_errors_what;
  int check_errors_issued;
  int check_errors_done;

  task automatic check_errors(input logic [6:0] required, input bit exact, input string what);
    int ticket;
    check_errors_required = required;
    check_errors_exact = exact;
    check_errors_what = what;
    check_errors_issued++;
    ticket = check_errors_issued;
    -> service_request;
    while (check_errors_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (check_errors_issued == check_errors_done) begin
        @(service_request);
      end
      check_errors_body(check_errors_required, check_errors_exact, check_errors_what);
      check_errors_done++;
      -> service_done;
    end
  end

  // expect abort, one copy run by its own process
  bit expect_abort_default_wake;
  logic [15:0] expect_abort_frequency;
  string expect_abort_what;
  int expect_abort_issued;
  int expect_abort_done;

  task automatic expect_abort(input bit default_wake, input logic [15:0] frequency, input string what);
    int ticket;
    expect_abort_default_wake = default_wake;
    expect_abort_frequency = frequency;
    expect_abort_what = what;
    expect_abort_issued++;
    ticket = expect_abort_issued;
    -> service_request;
    while (expect_abort_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (expect_abort_issued == expect_abort_done) begin
        @(service_request);
      end
      expect_abort_body(expect_abort_default_wake, expect_abort_frequency, expect_abort_what);
      expect_abort_done++;
      -> service_done;
    end
  end

  // finish aborted, one copy run by its own process
  bit finish_aborted_default_wake;
  logic [6:0] finish_aborted_required;
  bit finish_aborted_exact;
  string finish_aborted_what;
  int finish_aborted_issued;
  int finish_aborted_done;

  task automatic finish_aborted(input bit default_wake, input logic [6:0] required, input bit exact, input string what);
    int ticket;
    finish_aborted_default_wake = default_wake;
    finish_aborted_required = required;
    finish_aborted_exact = exact;
    finish_aborted_what = what;
    finish_aborted_issued++;
    ticket = finish_aborted_issued;
    -> service_request;
    while (finish_aborted_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (finish_aborted_issued == finish_aborted_done) begin
        @(service_request);
      end
      finish_aborted_body(finish_aborted_default_wake, finish_aborted_required, finish_aborted_exact, finish_aborted_what);
      finish_aborted_done++;
      -> service_done;
    end
  end

  // start case, one copy run by its own process
  string start_case_name;
  bit start_case_ok;
  int start_case_issued;
  int start_case_done;

  task automatic start_case(input string name, output bit ok);
    int ticket;
    start_case_name = name;
    start_case_issued++;
    ticket = start_case_issued;
    -> service_request;
    while (start_case_done != ticket) begin
      @(service_done);
    end
    ok = start_case_ok;
  endtask

  initial begin
    forever begin
      while (start_case_issued == start_case_done) begin
        @(service_request);
      end
      start_case_body(start_case_name, start_case_ok);
      start_case_done++;
      -> service_done;
    end
  end

  // lane reset between symbols, one copy run by its own process
  string lane_reset_between_symbols_name;
  int lane_reset_between_symbols_lane;
  int lane_reset_between_symbols_symbol;
  bit lane_reset_between_symbols_stop_core;
  int lane_reset_between_symbols_issued;
  int lane_reset_between_symbols_done;

  task automatic lane_reset_between_symbols(input string name, input int lane, input int symbol, input bit stop_core);
    int ticket;
    lane_reset_between_symbols_name = name;
    lane_reset_between_symbols_lane = lane;
    lane_reset_between_symbols_symbol = symbol;
    lane_reset_between_symbols_stop_core = stop_core;
    lane_reset_between_symbols_issued++;
    ticket = lane_reset_between_symbols_issued;
    -> service_request;
    while (lane_reset_between_symbols_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (lane_reset_between_symbols_issued == lane_reset_between_symbols_done) begin
        @(service_request);
      end
      lane_reset_between_symbols_body(lane_reset_between_symbols_name, lane_reset_between_symbols_lane, lane_reset_between_symbols_symbol, lane_reset_between_symbols_stop_core);
      lane_reset_between_symbols_done++;
      -> service_done;
    end
  end

  // reset across result, one copy run by its own process
  bit reset_across_result_core_side;
  int reset_across_result_offset;
  int reset_across_result_issued;
  int reset_across_result_done;

  task automatic reset_across_result(input bit core_side, input int offset);
    int ticket;
    reset_across_result_core_side = core_side;
    reset_across_result_offset = offset;
    reset_across_result_issued++;
    ticket = reset_across_result_issued;
    -> service_request;
    while (reset_across_result_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (reset_across_result_issued == reset_across_result_done) begin
        @(service_request);
      end
      reset_across_result_body(reset_across_result_core_side, reset_across_result_offset);
      reset_across_result_done++;
      -> service_done;
    end
  end

  // lane error occasion, one copy run by its own process
  int lane_error_occasion_kind;
  logic [6:0] lane_error_occasion_required;
  bit lane_error_occasion_exact;
  string lane_error_occasion_what;
  int lane_error_occasion_issued;
  int lane_error_occasion_done;

  task automatic lane_error_occasion(input int kind, input logic [6:0] required, input bit exact, input string what);
    int ticket;
    lane_error_occasion_kind = kind;
    lane_error_occasion_required = required;
    lane_error_occasion_exact = exact;
    lane_error_occasion_what = what;
    lane_error_occasion_issued++;
    ticket = lane_error_occasion_issued;
    -> service_request;
    while (lane_error_occasion_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (lane_error_occasion_issued == lane_error_occasion_done) begin
        @(service_request);
      end
      lane_error_occasion_body(lane_error_occasion_kind, lane_error_occasion_required, lane_error_occasion_exact, lane_error_occasion_what);
      lane_error_occasion_done++;
      -> service_done;
    end
  end

  // queue error symbols, one copy run by its own process
  int queue_error_symbols_kind;
  int queue_error_symbols_n_rb;
  int queue_error_symbols_issued;
  int queue_error_symbols_done;

  task automatic queue_error_symbols(input int kind, input int n_rb);
    int ticket;
    queue_error_symbols_kind = kind;
    queue_error_symbols_n_rb = n_rb;
    queue_error_symbols_issued++;
    ticket = queue_error_symbols_issued;
    -> service_request;
    while (queue_error_symbols_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (queue_error_symbols_issued == queue_error_symbols_done) begin
        @(service_request);
      end
      queue_error_symbols_body(queue_error_symbols_kind, queue_error_symbols_n_rb);
      queue_error_symbols_done++;
      -> service_done;
    end
  end

  // apb reset across arm, one copy run by its own process
  int apb_reset_across_arm_offset;
  bit apb_reset_across_arm_stop_core;
  int apb_reset_across_arm_issued;
  int apb_reset_across_arm_done;

  task automatic apb_reset_across_arm(input int offset, input bit stop_core);
    int ticket;
    apb_reset_across_arm_offset = offset;
    apb_reset_across_arm_stop_core = stop_core;
    apb_reset_across_arm_issued++;
    ticket = apb_reset_across_arm_issued;
    -> service_request;
    while (apb_reset_across_arm_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (apb_reset_across_arm_issued == apb_reset_across_arm_done) begin
        @(service_request);
      end
      apb_reset_across_arm_body(apb_reset_across_arm_offset, apb_reset_across_arm_stop_core);
      apb_reset_across_arm_done++;
      -> service_done;
    end
  end

  // check shadow, one copy run by its own process
  string check_shadow_what;
  int check_shadow_issued;
  int check_shadow_done;

  task automatic check_shadow(input string what);
    int ticket;
    check_shadow_what = what;
    check_shadow_issued++;
    ticket = check_shadow_issued;
    -> service_request;
    while (check_shadow_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (check_shadow_issued == check_shadow_done) begin
        @(service_request);
      end
      check_shadow_body(check_shadow_what);
      check_shadow_done++;
      -> service_done;
    end
  end

  // refuse arm, one copy run by its own process
  string refuse_arm_what;
  int refuse_arm_issued;
  int refuse_arm_done;

  task automatic refuse_arm(input string what);
    int ticket;
    refuse_arm_what = what;
    refuse_arm_issued++;
    ticket = refuse_arm_issued;
    -> service_request;
    while (refuse_arm_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (refuse_arm_issued == refuse_arm_done) begin
        @(service_request);
      end
      refuse_arm_body(refuse_arm_what);
      refuse_arm_done++;
      -> service_done;
    end
  end

  // accept and abort, one copy run by its own process
  string accept_and_abort_what;
  int accept_and_abort_issued;
  int accept_and_abort_done;

  task automatic accept_and_abort(input string what);
    int ticket;
    accept_and_abort_what = what;
    accept_and_abort_issued++;
    ticket = accept_and_abort_issued;
    -> service_request;
    while (accept_and_abort_done != ticket) begin
      @(service_done);
    end
  endtask

  initial begin
    forever begin
      while (accept_and_abort_issued == accept_and_abort_done) begin
        @(service_request);
      end
      accept_and_abort_body(accept_and_abort_what);
      accept_and_abort_done++;
      -> service_done;
    end
  end

  // RUN SELECTION
  // +test=a,b,c runs the tests in turn, each with L1 taking results at once
  task automatic run_test();
    test_known = (test_list.size() > 0);
    foreach (test_list[i]) begin
      test_name = test_list[i];
      ready_mode = READY_HIGH;
      case (test_name)
        "registers":      test_registers();
        "al_plain": begin
          ready_mode = READY_RANDOM;
          // The scrambling cases run set, clear, set back to back, so that a change of c_init bit 19 alone must
          // reload the scrambling generators, in both directions
          test_cases('{"al4_non_interleaved", "al8_non_interleaved", "al16_non_interleaved", "dormancy0",
                       "dormancy5", "al16_repetition1", "al16_repetition3", "scrambling_bit19_set",
                       "scrambling_bit19_clear", "scrambling_bit19_set", "disabled_entries", "al4_k37", "al4_k85",
                       "al4_k105", "al4_k150", "non_interleaved_bundle6_clear"}, 0);
        end
        "al_interleaved": test_cases('{"al4_bundle3", "al4_bundle6", "al8_bundle3", "al8_bundle6", "al16_bundle3",
                                        "al16_bundle6", "al16_repetition0", "al16_repetition2", "al8_repetition1"},
                                     3);
        "al_interleaved_payloads": test_cases('{"no_dci", "full_scale", "al4_k69", "al4_k104", "al4_k125",
                                                 "al4_k163", "low_snr_path2"},
                                              3);
        "positions": begin
          test_cases('{"position0", "position1", "position2", "position3", "position4", "position5",
                       "position6", "position7", "other_rnti"}, 0);
          test_no_candidates();
        end
        "worst_case":         test_worst_case();
        "workload":           test_workload();
        "reset_core":         test_reset_core();
        "reset_lanes":        test_reset_lanes();
        "reset_apb":          test_reset_apb();
        "reset_sweep_arm":    test_reset_sweep_arm();
        "reset_sweep_result": test_reset_sweep_result();
        "reset_after_take":   test_reset_after_take();
        "reset_fifo":         test_reset_fifo();
        "reset_fifo_gap":     test_reset_fifo_gap();
        "lane_clock":         test_lane_clock();
        "lane_errors":        test_lane_errors();
        "arm_check":          test_arm_check();
        "arm_refusal":        test_arm_refusal();
        "arm_edges":          test_arm_cases('{"last_cce_al4", "smallest_al16"});
        "arm_smallest":       test_arm_cases('{"smallest_al4", "smallest_al8"});
        default:              test_known = 1'b0;
      endcase
      if (!test_known) begin
        return;
      end
    end
  endtask

  initial begin
    startup();
    run_test();
    check(taken.size() == 0, $sformatf("%0d L1 results left unclaimed", taken.size()));
    finish_run();
  end

endmodule
