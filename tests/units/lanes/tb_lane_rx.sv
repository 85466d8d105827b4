// Bench for one lane receiver: DDR traffic, resets and flushes at every offset, overflow and frame errors.
module tb_lane_rx;

  timeunit 1ps;
  timeprecision 100fs;

  localparam realtime CORE_HALF = 555.5;
  localparam realtime CORE_PERIOD = 1111.0;
  localparam realtime LANE_PERIOD = 2712.0;
  localparam realtime PUSH_DELAY = 1.5 * LANE_PERIOD;   // last pair to FIFO write

  // CLOCKS AND RESETS
  logic        lane_clk;
  logic [1:0]  lane_data;
  logic        lane_frame;
  logic        core_clk = 1'b0;
  bit          core_running = 1'b1;
  logic        lane_reset_in = 1'b0;
  logic        core_reset_in = 1'b0;
  logic        lane_rst_n;
  logic        core_rst_n;

  // Stopping the core clock leaves it low
  initial begin
    #($urandom_range(11110) / 10.0);
    forever begin
      #(CORE_HALF);
      if (core_clk) begin
        core_clk = 1'b0;
      end else if (core_running) begin
        core_clk = 1'b1;
      end
    end
  end

  lane_driver #(.LANE(0)) u_driver (
    .lane_clk   (lane_clk),
    .lane_data  (lane_data),
    .lane_frame (lane_frame)
  );

  initial begin
    u_driver.phase = $urandom_range(27120) / 10.0;
  end

  wus_reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_n_in  (lane_reset_in),
    .scan_mode (1'b0),
    .rst_n     (lane_rst_n)
  );

  wus_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_reset_in),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  // DEVICE
  logic        flush = 1'b0;
  logic        flushing;
  logic        re_valid;
  logic        re_first;
  logic [23:0] re_data;
  logic        re_pop = 1'b0;
  logic        overflow;
  logic        frame_error;

  lane_rx dut (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .lane_data   (lane_data),
    .lane_frame  (lane_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .flush       (flush),
    .flushing    (flushing),
    .re_valid    (re_valid),
    .re_first    (re_first),
    .re_data     (re_data),
    .re_pop      (re_pop),
    .overflow    (overflow),
    .frame_error (frame_error)
  );

  // SCOREBOARD
  typedef enum int {
    JUMP_NONE,
    JUMP_FLUSH,
    JUMP_CORE_RESET,
    JUMP_DRAIN,
    JUMP_ANY
  } jump_t;

  jump_t   jump = JUMP_FLUSH;
  bit      flush_open = 1'b1;
  bit      flush_seen = 1'b0;
  realtime event_time = 0.0;
  realtime flush_end = 0.0;
  realtime core_release = 0.0;
  realtime drain_start = 0.0;
  int      last_number = -1;
  int      errors = 0;
  int      pops = 0;
  int      pop_percent = 100;
  bit      clean = 1'b1;
  bit      overflow_seen = 1'b0;
  bit      frame_error_seen = 1'b0;
  string   case_name = "power-up";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t [%s] %s", $realtime, case_name, message);
    end
  endfunction

  bit core_reset_open = 1'b0;

  always @(posedge core_rst_n) begin
    core_release = $realtime;
    core_reset_open = 1'b0;
  end

  // Flush end: the first edge that sees flushing low after it was seen high
  always @(posedge core_clk) begin
    if (flush_open) begin
      if (flushing) begin
        flush_seen = 1'b1;
      end else if (flush_seen) begin
        flush_open = 1'b0;
        flush_end = $realtime;
      end
    end
  end

  // Checks start once each reset has been held for 16 cycles of its own clock, the shortest reset allowed.
  // Until then the flags can still show power-up values from the lane flops and their synchronizers.
  bit checking = 1'b0;
  bit lane_reset_done = 1'b0;
  int lane_reset_cycles = 0;
  int core_reset_cycles = 0;

  always @(posedge lane_clk) begin
    lane_reset_cycles = lane_rst_n ? 0 : lane_reset_cycles + 1;
    if (lane_reset_cycles >= 16) begin
      lane_reset_done = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles >= 16 && lane_reset_done) begin
      checking = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!checking) begin
      re_pop <= 1'b0;
    end else begin
      consume();
    end
  end

  task automatic consume();
    // The first reset cycle still shows the registers from before it
    if (core_reset_cycles > 1 && re_valid) begin
      fail("re_valid during core reset");
    end
    if (overflow) begin
      overflow_seen = 1'b1;
    end
    if (frame_error) begin
      frame_error_seen = 1'b1;
    end
    if (clean && overflow) begin
      fail("overflow in clean traffic");
    end
    if (clean && frame_error) begin
      fail("frame error in clean traffic");
    end
    if (overflow && jump == JUMP_NONE) begin
      jump = JUMP_ANY;
    end
    if (re_valid && re_pop && core_rst_n) begin
      check_pop();
    end
    re_pop <= $urandom_range(99) < pop_percent;
  endtask

  function automatic void check_pop();
    int      number;
    bit      first;
    realtime start;
    realtime finish;
    pops++;
    number = u_driver.decode(re_data);
    if (number < 0 || number >= u_driver.sent.size()) begin
      fail($sformatf("RE %06h was never sent (%0d of %0d)", re_data, number, u_driver.sent.size()));
      return;
    end
    first = u_driver.sent[number].first;
    start = u_driver.sent[number].start;
    finish = u_driver.sent[number].finish;
    if (re_first != first) begin
      fail($sformatf("RE %0d first %0d, expected %0d", number, re_first, first));
    end
    case (jump)
      JUMP_NONE: begin
        if (number != last_number + 1) begin
          fail($sformatf("RE %0d after %0d", number, last_number));
        end
      end
      JUMP_FLUSH: begin
        if (flush_open) begin
          if (number != last_number + 1 || finish > event_time + 4.0 * LANE_PERIOD) begin
            fail($sformatf("RE %0d after %0d while flushing", number, last_number));
          end
        end else begin
          if (!first || start <= flush_end || number <= last_number) begin
            fail($sformatf("RE %0d (first %0d, start %0t) after a flush that ended at %0t", number,
                           first, start, flush_end));
          end
          for (int k = last_number + 1; k < number; k++) begin
            if (k >= 0 && u_driver.sent[k].first && u_driver.sent[k].start > flush_end + 4.0 * LANE_PERIOD) begin
              fail($sformatf("symbol start RE %0d lost after the flush", k));
            end
          end
          jump = JUMP_NONE;
        end
      end
      JUMP_CORE_RESET: begin
        if (core_reset_open) begin
          if (number != last_number + 1) begin
            fail($sformatf("RE %0d after %0d before the core reset", number, last_number));
          end
        end else if (number <= last_number || finish < core_release - 3.0 * CORE_PERIOD - 3.0 * LANE_PERIOD) begin
          fail($sformatf("RE %0d (finish %0t) after core reset release %0t", number, finish, core_release));
        end
        for (int k = last_number + 1; k < number; k++) begin
          if (k >= 0 && u_driver.sent[k].finish > core_release + 3.0 * LANE_PERIOD) begin
            fail($sformatf("RE %0d lost after the core reset", k));
          end
        end
        if (!core_reset_open) begin
          jump = JUMP_NONE;
        end
      end
      JUMP_DRAIN: begin
        if (number <= last_number || finish + PUSH_DELAY < drain_start) begin
          fail($sformatf("RE %0d (finish %0t) was in the FIFO when the core reset began at %0t", number, finish,
                         drain_start));
        end
        for (int k = last_number + 1; k < number; k++) begin
          if (k >= 0 && u_driver.sent[k].finish > core_release + 3.0 * LANE_PERIOD) begin
            fail($sformatf("RE %0d lost after the core reset", k));
          end
        end
        jump = JUMP_NONE;
      end
      default: begin
        // after an overflow, gaps are allowed until the next flush
        if (number <= last_number) begin
          fail($sformatf("RE %0d after %0d", number, last_number));
        end
      end
    endcase
    last_number = number;
  endfunction

  // STEPS
  function automatic void open_flush();
    jump = JUMP_FLUSH;
    flush_open = 1'b1;
    flush_seen = 1'b0;
    event_time = $realtime;
  endfunction

  task automatic lane_reset(input int cycles);
    @(posedge lane_clk);
    #1;
    lane_reset_in = 1'b0;
    open_flush();
    repeat (cycles) @(posedge lane_clk);
    #1;
    lane_reset_in = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #1;
    core_reset_in = 1'b0;
    core_reset_open = 1'b1;
    if (jump != JUMP_FLUSH) begin
      jump = JUMP_CORE_RESET;
    end
    repeat (cycles) @(posedge core_clk);
    #1;
    core_reset_in = 1'b1;
  endtask

  task automatic core_flush();
    @(posedge core_clk);
    #1;
    flush = 1'b1;
    open_flush();
    @(posedge core_clk);
    #1;
    flush = 1'b0;
  endtask

  task automatic wait_flush_end();
    int guard;
    guard = 0;
    while (flush_open && guard < 2000) begin
      @(posedge lane_clk);
      guard++;
    end
    if (flush_open) begin
      fail("flush never ended");
    end
  endtask

  task automatic wait_re_start(input int offset);
    int unsigned count;
    count = u_driver.re_starts;
    wait (u_driver.re_starts != count);
    repeat (offset) @(posedge lane_clk);
  endtask

  function automatic void request_symbols(input int count, input int length);
    u_driver.symbol_length = length;
    u_driver.symbols_requested = count;
  endfunction

  task automatic send_symbols(input int count, input int length);
    request_symbols(count, length);
    wait (u_driver.symbols_requested == 0 && u_driver.symbol_left == 0);
  endtask

  // With pops on, every RE but the last few in flight must have come out
  task automatic check_flowing();
    pop_percent = 100;
    repeat (80) @(posedge lane_clk);
    if (last_number < int'(u_driver.next_number) - 4) begin
      fail($sformatf("FIFO stalled: last RE out %0d, last sent %0d", last_number, u_driver.next_number - 1));
    end
  endtask

  task automatic settle();
    wait_flush_end();
    send_symbols(1, 24);
    check_flowing();
  endtask

  realtime core_edge = 0.0;

  always @(posedge core_clk) begin
    core_edge = $realtime;
  end

  function automatic int fifo_fill();
    return int'(5'(dut.u_fifo.write_binary - dut.u_fifo.read_binary));
  endfunction

  // Pops stop until the FIFO holds the given number of entries, and the core reset reaches the FIFO on the
  // last core edge before the given lane edge after the push that made that fill. The plan is made one push
  // early, so that the reset can be started three core cycles ahead.
  task automatic filled_core_reset(input int entries, input int lane_edge);
    realtime target;
    realtime first_edge;
    int      filled;
    int      count;

    case_name = $sformatf("core reset with %0d entries, lane edge %0d", entries, lane_edge);
    pop_percent = 0;
    do begin
      @(posedge lane_clk);
      #1;
    end while (fifo_fill() < entries - 1);
    target = $realtime - 1.0 + (6 + lane_edge) * LANE_PERIOD;
    first_edge = core_edge + ($ceil((target - core_edge) / CORE_PERIOD) - 1.0) * CORE_PERIOD;
    #(first_edge - 3.5 * CORE_PERIOD - $realtime);

    fork
      core_reset(16);
      begin
        @(negedge core_rst_n);
        filled = fifo_fill();
        @(posedge core_clk);
        drain_start = $realtime;
        jump = JUMP_DRAIN;
      end
    join
    if (filled != entries || drain_start - first_edge > 1.0 || first_edge - drain_start > 1.0) begin
      fail($sformatf("reset reached the FIFO at %0t with %0d entries, planned %0t", drain_start, filled,
                     first_edge));
    end

    // First RE after the release
    pop_percent = 100;
    count = pops;
    for (int guard = 0; guard < 40 && pops == count; guard++) begin
      @(posedge lane_clk);
    end
    if (pops == count) begin
      fail("no RE after the core reset");
    end

    if (overflow_seen) begin
      fail("overflow after the core reset");
    end
    if (frame_error_seen) begin
      fail("frame error after the core reset");
    end
    if (overflow_seen || frame_error_seen) begin
      core_flush();
      settle();
      overflow_seen = 1'b0;
      frame_error_seen = 1'b0;
    end
  endtask

  task automatic start_case(input string name);
    case_name = name;
    $display("%0t case %s", $realtime, name);
  endtask

  // CASES
  int flush_stops [6] = '{0, 6, 10, 13, 16, 20};

  initial begin
    // Both resets held from power-up, with random pointers and handshake state, and released together
    repeat (20) @(posedge lane_clk);
    #1;
    lane_reset_in = 1'b1;
    core_reset_in = 1'b1;
    repeat (40) @(posedge lane_clk);
    if (pops != 0) begin
      fail("REs came out of an empty FIFO after power-up");
    end
    settle();
    send_symbols(3, 24);
    check_flowing();

    start_case("traffic with stalls");
    pop_percent = 20;
    send_symbols(4, 48);
    check_flowing();

    start_case("core flush");
    for (int i = 0; i < 8; i++) begin
      pop_percent = 40 + 10 * (i % 4);
      wait_re_start(i % 6);
      repeat ($urandom_range(20)) @(posedge core_clk);
      core_flush();
      settle();
    end

    start_case("lane reset alone");
    for (int offset = 0; offset < 12; offset++) begin
      pop_percent = offset < 6 ? 100 : 50;
      request_symbols(1, 24);
      repeat (3) wait_re_start(0);
      wait_re_start(offset % 6);
      #($urandom_range(27120) / 10.0);
      lane_reset(16);
      settle();
    end

    start_case("core reset alone");
    for (int offset = 0; offset < 15; offset++) begin
      pop_percent = 100;
      u_driver.symbol_length = 48;
      u_driver.symbols_requested = 1;
      wait_re_start(2);
      repeat (offset) @(posedge core_clk);
      core_reset(16);
      wait (u_driver.symbols_requested == 0 && u_driver.symbol_left == 0);
      check_flowing();
    end

    // The lane keeps writing through a core reset with 9 to 16 entries in the FIFO, so the read pointer
    // must reach the lane's synchronizer one Gray count at a time. With 16 entries the reset must come
    // early enough for the lane to see the first step before its next push.
    start_case("core reset alone, FIFO filled");
    // The flags are checked after each reset instead, so that a false overflow is reported once
    clean = 1'b0;
    for (int round = 0; round < 16; round++) begin
      core_flush();
      settle();
      overflow_seen = 1'b0;
      frame_error_seen = 1'b0;
      for (int entries = 9; entries <= 16; entries++) begin
        for (int lane_edge = 1; lane_edge <= 6; lane_edge++) begin
          if (entries < 16 || lane_edge <= 3) begin
            filled_core_reset(entries, lane_edge);
          end
        end
      end
    end
    case_name = "core reset alone, FIFO filled";
    core_flush();
    settle();
    clean = 1'b1;

    start_case("resets together, asserted together");
    for (int offset = 0; offset < 6; offset++) begin
      request_symbols(1, 24);
      repeat (3) wait_re_start(0);
      wait_re_start(offset);
      fork
        lane_reset(16);
        core_reset(16);
      join
      settle();
    end

    start_case("resets together, released together");
    for (int offset = 0; offset < 6; offset++) begin
      request_symbols(1, 24);
      repeat (3) wait_re_start(0);
      wait_re_start(offset);
      fork
        lane_reset(16);
        begin
          #(16.0 * LANE_PERIOD - 18.0 * CORE_PERIOD);
          core_reset(16);
        end
      join
      settle();
    end

    start_case("lane reset with the core clock stopped");
    for (int variant = 0; variant < 14; variant++) begin
      pop_percent = 100;
      request_symbols(1, 24);
      repeat (3) wait_re_start(0);
      wait_re_start(variant % 6);
      if (variant >= 4 && variant < 10) begin
        // stopped part-way through a core flush, some with the acknowledge up and the pointers apart
        core_flush();
        repeat (flush_stops[variant - 4]) @(posedge core_clk);
      end else if (variant >= 10) begin
        // stopped part-way through the flush of an earlier lane reset
        lane_reset(16);
        repeat (variant * 3 - 30) @(posedge lane_clk);
      end
      #($urandom_range(11110) / 10.0);
      core_running = 1'b0;
      #5000;
      lane_reset(16);
      send_symbols(2, 24);
      #($urandom_range(11110) / 10.0);
      core_running = 1'b1;
      settle();
    end

    // The core clock stops in a chosen phase of a core flush: request pending, acknowledge up with the
    // request seen, and acknowledge up with the request already seen low
    start_case("lane reset with the core clock stopped in each flush phase");
    for (int phase = 0; phase < 3; phase++) begin
      pop_percent = 100;
      request_symbols(1, 24);
      repeat (3) wait_re_start(0);
      core_flush();
      case (phase)
        0: wait (dut.u_fifo.core_flush && !dut.u_fifo.flush_request_core);
        1: wait (dut.u_fifo.flush_ack && dut.u_fifo.flush_request_core);
        default: wait (dut.u_fifo.flush_ack && !dut.u_fifo.flush_request_core);
      endcase
      core_running = 1'b0;
      #5000;
      lane_reset(16);
      send_symbols(2, 24);
      #($urandom_range(11110) / 10.0);
      core_running = 1'b1;
      settle();
    end

    start_case("pop as the pointer reloads");
    for (int delay = 0; delay < 16; delay++) begin
      request_symbols(1, 24);
      wait_re_start(0);
      pop_percent = 0;
      repeat (8) wait_re_start(0);
      wait_re_start(delay % 6);
      fork
        lane_reset(16);
        begin
          @(posedge lane_clk);
          repeat (2 + delay / 2) @(posedge core_clk);
          #1;
          pop_percent = 100;
        end
      join
      settle();
    end

    start_case("overflow, pops stopped");
    clean = 1'b0;
    overflow_seen = 1'b0;
    pop_percent = 0;
    send_symbols(1, 40);
    repeat (20) @(posedge core_clk);
    if (!overflow_seen) begin
      fail("no overflow with the core side stopped");
    end
    check_flowing();
    core_flush();
    wait_flush_end();
    repeat (4) @(posedge core_clk);
    if (overflow) begin
      fail("overflow not cleared by a flush");
    end
    clean = 1'b1;
    settle();

    start_case("overflow, core clock stopped");
    clean = 1'b0;
    overflow_seen = 1'b0;
    core_running = 1'b0;
    send_symbols(1, 40);
    core_running = 1'b1;
    repeat (8) @(posedge core_clk);
    if (!overflow_seen) begin
      fail("no overflow with the core clock stopped");
    end
    check_flowing();
    core_flush();
    wait_flush_end();
    repeat (4) @(posedge core_clk);
    clean = 1'b1;
    settle();

    // Only the lane reset can clear the flags before the core reset ends, because the core reset holds the
    // flush acknowledge low
    start_case("lane flags, then both resets");
    for (int offset = 0; offset < 4; offset++) begin
      int samples;
      bit overflow_left;
      bit frame_error_left;

      clean = 1'b0;
      overflow_seen = 1'b0;
      frame_error_seen = 1'b0;
      pop_percent = 0;
      u_driver.fault = 2;
      send_symbols(1, 40);
      repeat (20) @(posedge core_clk);
      if (!overflow_seen || !frame_error_seen) begin
        fail($sformatf("flags before the resets: overflow %0d, frame error %0d", overflow_seen, frame_error_seen));
      end

      samples = 0;
      overflow_left = 1'b0;
      frame_error_left = 1'b0;
      fork
        core_reset(80);
        begin
          @(negedge core_rst_n);
          repeat (offset) @(posedge lane_clk);
          #($urandom_range(27120) / 10.0);
          lane_reset(16);
          @(posedge lane_rst_n);
          @(posedge core_clk);
          while (!core_rst_n) begin
            samples++;
            overflow_left |= overflow;
            frame_error_left |= frame_error;
            @(posedge core_clk);
          end
        end
      join
      if (samples == 0) begin
        fail("the core reset ended before the lane reset");
      end
      if (overflow_left) begin
        fail("overflow not cleared by a lane reset");
      end
      if (frame_error_left) begin
        fail("frame error not cleared by a lane reset");
      end

      pop_percent = 100;
      wait_flush_end();
      repeat (4) @(posedge core_clk);
      clean = 1'b1;
      settle();
    end

    for (int fault = 1; fault <= 4; fault++) begin
      start_case($sformatf("frame fault %0d", fault));
      clean = 1'b0;
      frame_error_seen = 1'b0;
      send_symbols(1, 24);
      if (fault == 4) begin
        u_driver.partial_cycles = 3;
      end else begin
        u_driver.fault = fault;
        u_driver.first_not_expected = fault == 1;
      end
      send_symbols(1, 24);
      repeat (20) @(posedge core_clk);
      if (fault != 4 && !frame_error_seen) begin
        fail("frame error not flagged");
      end
      if (fault == 4 && frame_error_seen) begin
        fail("a symbol start part-way through an RE flagged as a frame error");
      end
      check_flowing();
      core_flush();
      wait_flush_end();
      repeat (4) @(posedge core_clk);
      if (frame_error) begin
        fail("frame error not cleared by a flush");
      end
      clean = 1'b1;
      settle();
    end

    start_case("end");
    if (pops < 1000) begin
      fail($sformatf("only %0d REs checked", pops));
    end
    $display("tb_lane_rx: %0d REs checked, %0d errors", pops, errors);
    if (errors != 0) begin
      $fatal(1, "tb_lane_rx FAILED");
    end
    $display("tb_lane_rx PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_lane_rx timed out");
  end

endmodule
