// Bench for both lane receivers and the RE buffer: occasions, symbol words, the estimator port and buffer errors.
module tb_re_buffer;

  import wus_pkg::*;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CORE_HALF = 555.5;
  localparam realtime RE_TIME = 6.0 * 2712.0;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic core_reset_in = 1'b0;
  logic lane_reset_in = 1'b0;
  logic core_rst_n;
  logic lane0_rst_n;
  logic lane1_rst_n;

  initial begin
    #($urandom_range(11110) / 10.0);
    forever begin
      #(CORE_HALF);
      core_clk = ~core_clk;
    end
  end

  logic       lane0_clk;
  logic [1:0] lane0_data;
  logic       lane0_frame;
  logic       lane1_clk;
  logic [1:0] lane1_data;
  logic       lane1_frame;

  lane_driver #(.LANE(0)) u_lane0 (
    .lane_clk   (lane0_clk),
    .lane_data  (lane0_data),
    .lane_frame (lane0_frame)
  );

  lane_driver #(.LANE(1)) u_lane1 (
    .lane_clk   (lane1_clk),
    .lane_data  (lane1_data),
    .lane_frame (lane1_frame)
  );

  initial begin
    u_lane0.phase = $urandom_range(27120) / 10.0;
    u_lane1.phase = $urandom_range(27120) / 10.0;
  end

  wus_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_reset_in),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  wus_reset_sync u_lane0_reset (
    .clk       (lane0_clk),
    .rst_n_in  (lane_reset_in),
    .scan_mode (1'b0),
    .rst_n     (lane0_rst_n)
  );

  wus_reset_sync u_lane1_reset (
    .clk       (lane1_clk),
    .rst_n_in  (lane_reset_in),
    .scan_mode (1'b0),
    .rst_n     (lane1_rst_n)
  );

  // DEVICES
  logic        flush = 1'b0;
  logic        flushing [2];
  logic        re_valid [2];
  logic        re_first [2];
  logic [23:0] re_data [2];
  logic        re_pop [2];
  logic        overflow [2];
  logic        frame_error [2];

  lane_rx u_rx0 (
    .lane_clk    (lane0_clk),
    .lane_rst_n  (lane0_rst_n),
    .lane_data   (lane0_data),
    .lane_frame  (lane0_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .flush       (flush),
    .flushing    (flushing[0]),
    .re_valid    (re_valid[0]),
    .re_first    (re_first[0]),
    .re_data     (re_data[0]),
    .re_pop      (re_pop[0]),
    .overflow    (overflow[0]),
    .frame_error (frame_error[0])
  );

  lane_rx u_rx1 (
    .lane_clk    (lane1_clk),
    .lane_rst_n  (lane1_rst_n),
    .lane_data   (lane1_data),
    .lane_frame  (lane1_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .flush       (flush),
    .flushing    (flushing[1]),
    .re_valid    (re_valid[1]),
    .re_first    (re_first[1]),
    .re_data     (re_data[1]),
    .re_pop      (re_pop[1]),
    .overflow    (overflow[1]),
    .frame_error (frame_error[1])
  );

  config_t     cfg;
  logic        receive_start = 1'b0;
  logic        abort = 1'b0;
  logic        symbol_ready;
  logic [1:0]  symbol_index;
  logic        symbol_half;
  logic        half_release = 1'b0;
  logic        half_release_index = 1'b0;
  logic        lanes_out_of_step;
  logic        short_symbol;
  logic        overrun;
  logic        est_req = 1'b0;
  logic        est_we = 1'b0;
  logic [9:0]  est_addr = 10'd0;
  logic [63:0] est_wdata = 64'd0;
  logic [63:0] est_expect = 64'd0;
  bit          accepted;
  int          est_waits;
  logic        est_ready;
  logic        est_rvalid;
  logic [63:0] est_rdata;

  re_buffer u_buffer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cfg                (cfg),
    .receive_start      (receive_start),
    .abort              (abort),
    .lane0_valid        (re_valid[0]),
    .lane0_first        (re_first[0]),
    .lane0_data         (re_data[0]),
    .lane0_pop          (re_pop[0]),
    .lane1_valid        (re_valid[1]),
    .lane1_first        (re_first[1]),
    .lane1_data         (re_data[1]),
    .lane1_pop          (re_pop[1]),
    .symbol_ready       (symbol_ready),
    .symbol_index       (symbol_index),
    .symbol_half        (symbol_half),
    .half_release       (half_release),
    .half_release_index (half_release_index),
    .lanes_out_of_step  (lanes_out_of_step),
    .short_symbol       (short_symbol),
    .overrun            (overrun),
    .est_req            (est_req),
    .est_we             (est_we),
    .est_addr           (est_addr),
    .est_wdata          (est_wdata),
    .est_ready          (est_ready),
    .est_rvalid         (est_rvalid),
    .est_rdata          (est_rdata)
  );

  // MONITORS
  int    errors = 0;
  int    words_checked = 0;
  int    cycle = 0;
  string case_name = "reset";
  bit    running = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t [%s] %s", $realtime, case_name, message);
    end
  endfunction

  typedef struct {
    int          due;
    logic [63:0] data;
  } read_t;

  read_t reads [$];
  int    ready_count = 0;
  int    ready_symbol [$];
  int    ready_half [$];
  int    step_errors = 0;
  int    short_errors = 0;
  int    overrun_errors = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (running) begin
      if (re_pop[0] != (re_valid[0] && re_valid[1] && core_rst_n) || re_pop[1] != re_pop[0]) begin
        fail("pops not paired");
      end
      if (est_ready && !core_rst_n) begin
        fail("est_ready high during core reset");
      end
      if (est_ready && u_buffer.write_valid) begin
        fail("est_ready high in a lane write cycle");
      end
      if (est_req && est_ready && !est_we) begin
        reads.push_back('{due: cycle + 2, data: est_expect});
      end
      if (est_rvalid) begin
        if (reads.size() == 0) begin
          fail("est_rvalid without a read");
        end else begin
          if (reads[0].due != cycle) begin
            fail($sformatf("read data at cycle %0d, due at %0d", cycle, reads[0].due));
          end
          if (est_rdata !== reads[0].data) begin
            fail($sformatf("read %016h, expected %016h", est_rdata, reads[0].data));
          end
          words_checked++;
          void'(reads.pop_front());
        end
      end else if (reads.size() != 0 && reads[0].due == cycle) begin
        fail("read data missing");
      end
      if (symbol_ready) begin
        ready_count++;
        ready_symbol.push_back(int'(symbol_index));
        ready_half.push_back(int'(symbol_half));
      end
      step_errors += int'(lanes_out_of_step);
      short_errors += int'(short_symbol);
      overrun_errors += int'(overrun);
    end
  end

  // ESTIMATOR PORT
  // Inputs change on the falling edge, so that every process samples them alike
  task automatic est_access(input bit write, input int address, input logic [63:0] data);
    @(negedge core_clk);
    est_req = 1'b1;
    est_we = write;
    est_addr = 10'(address);
    est_wdata = data;
    est_expect = data;
    est_waits = 0;
    do begin
      @(posedge core_clk);
      accepted = est_ready;
      est_waits++;
    end while (!accepted);
    if ($urandom_range(3) == 0) begin
      @(negedge core_clk);
      est_req = 1'b0;
      repeat ($urandom_range(3)) @(posedge core_clk);
    end
  endtask

  task automatic est_idle();
    @(negedge core_clk);
    est_req = 1'b0;
    @(posedge core_clk);
    while (reads.size() != 0) begin
      @(posedge core_clk);
    end
  endtask

  function automatic logic [63:0] pattern(input int address);
    return {22'h2a5c3, 10'(address), 32'(address * 40503 + 17)};
  endfunction

  // OCCASION STEPS
  int occasion_base [2];
  int symbol_first [2][3];

  // First RE number of each symbol that lane LANE sent since the occasion began
  function automatic int first_of(input int lane, input int symbol);
    int found;
    int size;
    found = 0;
    size = lane == 0 ? u_lane0.sent.size() : u_lane1.sent.size();
    for (int i = occasion_base[lane]; i < size; i++) begin
      if (lane == 0 ? u_lane0.sent[i].symbol : u_lane1.sent[i].symbol) begin
        if (found == symbol) begin
          return i;
        end
        found++;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] expected_word(input int symbol, input int k);
    int first0;
    int first1;
    first0 = first_of(0, symbol);
    first1 = first_of(1, symbol);
    if (first0 < 0 || first1 < 0) begin
      return 64'hx;
    end
    return {16'b0, u_lane1.encode(first1 + k), u_lane0.encode(first0 + k)};
  endfunction

  typedef enum int {
    PULSE_FLUSH,
    PULSE_START,
    PULSE_ABORT,
    PULSE_RELEASE
  } pulse_t;

  task automatic set_pulse(input pulse_t which, input logic value);
    case (which)
      PULSE_FLUSH: flush = value;
      PULSE_START: receive_start = value;
      PULSE_ABORT: abort = value;
      default: half_release = value;
    endcase
  endtask

  task automatic pulse(input pulse_t which);
    @(negedge core_clk);
    set_pulse(which, 1'b1);
    @(negedge core_clk);
    set_pulse(which, 1'b0);
  endtask

  task automatic flush_lanes();
    pulse(PULSE_FLUSH);
    repeat (2) @(posedge core_clk);
    while (flushing[0] || flushing[1]) begin
      @(posedge core_clk);
    end
  endtask

  // Marks the words past the symbol's count, which no lane write may touch
  task automatic fill_unused(input int count);
    for (int h = 0; h < 2; h++) begin
      for (int k = count; k < 384; k++) begin
        est_access(1'b1, 384 * h + k, pattern(384 * h + k));
      end
    end
    est_idle();
  endtask

  task automatic check_unused(input int count);
    for (int h = 0; h < 2; h++) begin
      for (int k = count; k < 384; k++) begin
        est_access(1'b0, 384 * h + k, pattern(384 * h + k));
      end
    end
    est_idle();
  endtask

  // Reads a finished symbol, checks its words, writes and reads back two words, then releases its half
  task automatic estimate(input int symbol, input int count);
    int half;
    int address;
    half = symbol % 2;
    for (int k = 0; k < count; k++) begin
      est_access(1'b0, 384 * half + k, expected_word(symbol, k));
    end
    for (int j = 0; j < 2; j++) begin
      address = 384 * half + int'($urandom_range(count - 1));
      est_access(1'b1, address, pattern(address));
      est_access(1'b0, address, pattern(address));
    end
    est_idle();
    half_release_index = 1'(half);
    pulse(PULSE_RELEASE);
  endtask

  task automatic wait_ready(input int symbol, output bit seen);
    int guard;
    guard = 0;
    seen = 1'b0;
    while (ready_symbol.size() == 0 && guard < 40000) begin
      @(posedge core_clk);
      guard++;
    end
    if (ready_symbol.size() == 0) begin
      fail($sformatf("no symbol_ready for symbol %0d", symbol));
      return;
    end
    seen = 1'b1;
    if (ready_symbol[0] != symbol || ready_half[0] != symbol % 2) begin
      fail($sformatf("symbol_ready %0d half %0d, expected %0d", ready_symbol[0], ready_half[0], symbol));
    end
    void'(ready_symbol.pop_front());
    void'(ready_half.pop_front());
  endtask

  // One occasion: flush, receive_start, three symbols from both lanes with lane 1 late by SKEW REs
  task automatic occasion(input int n_rb, input int length, input int skew, input int hold_release);
    int  count;
    bit  seen;
    count = 12 * n_rb;
    cfg.n_rb = 6'(n_rb);
    step_errors = 0;
    short_errors = 0;
    overrun_errors = 0;
    if (count < 384) begin
      fill_unused(count);
    end
    flush_lanes();
    occasion_base[0] = u_lane0.sent.size();
    occasion_base[1] = u_lane1.sent.size();
    pulse(PULSE_START);
    fork
      begin
        u_lane0.symbol_length = length;
        u_lane0.symbols_requested = 3;
      end
      begin
        #(skew * RE_TIME);
        u_lane1.symbol_length = length;
        u_lane1.symbols_requested = 3;
      end
    join
    for (int s = 0; s < 3; s++) begin
      wait_ready(s, seen);
      if (!seen) begin
        return;
      end
      if (s == 0 && hold_release != 0) begin
        // half 0 is released a few cycles after symbol 2's first RE leaves lane 0, before the buffer sees it
        fork
          begin
            wait (first_of(0, 2) >= 0);
            repeat (hold_release) @(posedge core_clk);
            half_release_index = 1'b0;
            pulse(PULSE_RELEASE);
          end
        join_none
      end else begin
        estimate(s, count);
      end
    end
    wait (u_lane0.symbols_requested == 0 && u_lane0.symbol_left == 0);
    wait (u_lane1.symbols_requested == 0 && u_lane1.symbol_left == 0);
    repeat (50) @(posedge core_clk);
    if (ready_count != 3 * occasions_done + 3) begin
      fail($sformatf("%0d symbol_ready pulses in all, expected %0d", ready_count, 3 * occasions_done + 3));
    end
    occasions_done++;
    if (count < 384) begin
      check_unused(count);
    end
    if (step_errors != 0 || short_errors != 0 || overrun_errors != 0) begin
      fail("error pulse in a clean occasion");
    end
  endtask

  int occasions_done = 0;

  // An occasion that must end in exactly one error pulse of the kind given
  task automatic error_occasion(input int n_rb, input int length, input int gap1, input bit hold,
                                input int kind);
    int count;
    count = 12 * n_rb;
    cfg.n_rb = 6'(n_rb);
    step_errors = 0;
    short_errors = 0;
    overrun_errors = 0;
    flush_lanes();
    occasion_base[0] = u_lane0.sent.size();
    occasion_base[1] = u_lane1.sent.size();
    ready_symbol.delete();
    ready_half.delete();
    pulse(PULSE_START);
    u_lane1.gap_length = gap1;
    u_lane0.symbol_length = length;
    u_lane1.symbol_length = length;
    u_lane0.symbols_requested = 3;
    u_lane1.symbols_requested = 3;
    fork
      begin
        // releases each half at once unless HOLD keeps half 0
        for (int s = 0; s < 3; s++) begin
          while (ready_symbol.size() == 0 && !(u_lane0.symbols_requested == 0 && u_lane0.symbol_left == 0)) begin
            @(posedge core_clk);
          end
          if (ready_symbol.size() != 0) begin
            void'(ready_symbol.pop_front());
            void'(ready_half.pop_front());
            if (!(hold && s == 0)) begin
              half_release_index = 1'(s % 2);
              pulse(PULSE_RELEASE);
            end
          end
        end
      end
    join_none
    wait (u_lane0.symbols_requested == 0 && u_lane0.symbol_left == 0);
    wait (u_lane1.symbols_requested == 0 && u_lane1.symbol_left == 0);
    repeat (50) @(posedge core_clk);
    disable fork;
    u_lane1.gap_length = 2;
    if (kind == 0 && !(step_errors == 1 && short_errors == 0 && overrun_errors == 0)) begin
      fail($sformatf("lanes out of step: pulses %0d %0d %0d", step_errors, short_errors, overrun_errors));
    end
    if (kind == 1 && !(step_errors == 0 && short_errors == 1 && overrun_errors == 0)) begin
      fail($sformatf("short symbol: pulses %0d %0d %0d", step_errors, short_errors, overrun_errors));
    end
    if (kind == 2 && !(step_errors == 0 && short_errors == 0 && overrun_errors == 1)) begin
      fail($sformatf("overrun: pulses %0d %0d %0d", step_errors, short_errors, overrun_errors));
    end
    if (u_buffer.state != 0) begin
      fail("buffer still receiving after an error");
    end
    ready_symbol.delete();
    ready_half.delete();
    ready_count = 3 * occasions_done;
  endtask

  task automatic start_case(input string name);
    case_name = name;
    $display("%0t case %s", $realtime, name);
  endtask

  // CASES
  initial begin
    cfg = '0;
    cfg.n_rb = 6'd2;
    repeat (24) @(posedge lane0_clk);
    #1;
    lane_reset_in = 1'b1;
    core_reset_in = 1'b1;
    repeat (40) @(posedge lane0_clk);
    running = 1'b1;

    start_case("2 RBs, lanes in step");
    occasion(2, 24, 0, 0);

    start_case("4 RBs, lane 1 late by 9 REs");
    occasion(4, 48, 9, 0);

    start_case("32 RBs, lane 1 late by 15 REs");
    occasion(32, 384, 15, 0);

    start_case("2 RBs, long symbols");
    occasion(2, 31, 3, 0);

    start_case("2 RBs, half 0 released just in time");
    occasion(2, 24, 0, 1);

    start_case("lanes out of step");
    error_occasion(2, 24, 3, 1'b0, 0);

    start_case("short symbol");
    error_occasion(2, 20, 2, 1'b0, 1);

    start_case("overrun");
    error_occasion(2, 24, 2, 1'b1, 2);

    start_case("abort");
    cfg.n_rb = 6'd2;
    flush_lanes();
    pulse(PULSE_START);
    u_lane0.symbols_requested = 3;
    u_lane1.symbols_requested = 3;
    repeat (20) @(posedge core_clk);
    pulse(PULSE_ABORT);
    wait (u_lane0.symbols_requested == 0 && u_lane0.symbol_left == 0);
    wait (u_lane1.symbols_requested == 0 && u_lane1.symbol_left == 0);
    repeat (50) @(posedge core_clk);
    if (ready_symbol.size() != 0) begin
      fail("symbol_ready after an abort");
    end
    ready_symbol.delete();
    ready_half.delete();
    ready_count = 3 * occasions_done;

    start_case("core reset during an occasion");
    flush_lanes();
    pulse(PULSE_START);
    u_lane0.symbols_requested = 3;
    u_lane1.symbols_requested = 3;
    wait (ready_symbol.size() != 0);
    @(negedge core_clk);
    core_reset_in = 1'b0;
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    core_reset_in = 1'b1;
    ready_symbol.delete();
    ready_half.delete();
    @(posedge core_rst_n);
    est_access(1'b1, 700, pattern(700));
    if (est_waits != 1) begin
      fail("estimator write not taken in the first cycle after the core reset");
    end
    est_access(1'b0, 700, pattern(700));
    est_idle();
    wait (u_lane0.symbols_requested == 0 && u_lane0.symbol_left == 0);
    wait (u_lane1.symbols_requested == 0 && u_lane1.symbol_left == 0);
    repeat (50) @(posedge core_clk);
    if (ready_symbol.size() != 0) begin
      fail("symbol_ready after a core reset");
    end
    ready_symbol.delete();
    ready_half.delete();
    ready_count = 3 * occasions_done;

    start_case("after the errors");
    occasion(2, 24, 5, 0);

    start_case("end");
    if (overflow[0] || overflow[1] || frame_error[0] || frame_error[1]) begin
      fail("lane error flag set");
    end
    if (words_checked < 3000) begin
      fail($sformatf("only %0d words checked", words_checked));
    end
    $display("tb_re_buffer: %0d words checked, %0d errors", words_checked, errors);
    if (errors != 0) begin
      $fatal(1, "tb_re_buffer FAILED");
    end
    $display("tb_re_buffer PASSED");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "tb_re_buffer timed out");
  end

endmodule
