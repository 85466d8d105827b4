module wus_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 16;
  localparam int REPORT_LIMIT = 20;
  logic [31:0] id_value = 32'h5755_5331;    // +id=HEX for a release that reads another

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_CORESET = 12'h010;
  localparam logic [11:0] ADDR_PS_RNTI = 12'h020;
  localparam logic [11:0] ADDR_DCI = 12'h024;
  localparam logic [11:0] ADDR_CAND0 = 12'h040;
  localparam logic [11:0] ADDR_RESULT = 12'h060;

  // Payload 40, UE block at bit 3, two dormancy bits, default wake 1
  localparam logic [31:0] DCI_VALUE = 32'h0102_0328;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane0_clk = 1'b0;
  logic        lane0_rst_n = 1'b0;
  logic [1:0]  lane0_data = 2'b00;
  logic        lane0_frame = 1'b0;
  logic        lane1_clk = 1'b0;
  logic        lane1_rst_n = 1'b0;
  logic [1:0]  lane1_data = 2'b00;
  logic        lane1_frame = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        l1_valid;
  logic        l1_ready = 1'b0;
  logic        l1_detected;
  logic        l1_wake;
  logic [4:0]  l1_dormancy;
  logic        l1_error;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  wus_top u_dut (.*);

  // CLOCKS
  int lane0_phase;
  int lane1_phase;
  int apb_phase;

  // Each seed starts the other clocks at its own offsets from the core clock
  initial begin
    lane0_phase = $urandom_range(0, 2711);
    lane1_phase = $urandom_range(0, 2711);
    apb_phase = $urandom_range(0, 4999);
  end

  always begin
    #556 core_clk = 1'b1;
    #555 core_clk = 1'b0;
  end

  initial begin
    #1 #(lane0_phase);
    forever #1356 lane0_clk = !lane0_clk;
  end

  initial begin
    #1 #(lane1_phase);
    forever #1356 lane1_clk = !lane1_clk;
  end

  initial begin
    #1 #(apb_phase);
    forever #2500 apb_clk = !apb_clk;
  end

  // RESETS
  logic core_checking = 1'b0;
  logic apb_checking = 1'b0;
  logic lane0_released = 1'b0;
  logic lane1_released = 1'b0;

  // Every reset is held exactly its minimum length, then checking starts two cycles after release.
  // A longer core reset (+core_reset_cycles) releases the core after APB instead of first.
  int core_reset_cycles = RESET_CYCLES;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (core_reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    apb_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge lane0_clk);
    @(negedge lane0_clk);
    lane0_rst_n = 1'b1;
    lane0_released = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge lane1_clk);
    @(negedge lane1_clk);
    lane1_rst_n = 1'b1;
    lane1_released = 1'b1;
  end

  // FAILURE REPORTS
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // OUTPUT TRACES
  // Every checked output folds into a digest, so that runs from different start states can be compared
  logic [31:0] core_digest = 32'h811C_9DC5;
  logic [31:0] apb_digest = 32'h811C_9DC5;

  function automatic logic [31:0] fold(input logic [31:0] digest, input logic [31:0] word);
    return (digest ^ word) * 32'h0100_0193;
  endfunction

  // CORE OUTPUTS
  int   core_cycles = 0;
  logic armed = 1'b0;
  logic result_seen = 1'b0;

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
      if ($isunknown(l1_valid)) fail($sformatf("l1_valid is %b", l1_valid));
      if ($isunknown(l1_detected)) fail($sformatf("l1_detected is %b", l1_detected));
      if ($isunknown(l1_wake)) fail($sformatf("l1_wake is %b", l1_wake));
      if ($isunknown(l1_dormancy)) fail($sformatf("l1_dormancy is %b", l1_dormancy));
      if ($isunknown(l1_error)) fail($sformatf("l1_error is %b", l1_error));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (!armed && (l1_valid === 1'b1)) fail("l1_valid high before any occasion");
      if (armed && (l1_valid === 1'b1)) result_seen = 1'b1;
      core_digest = fold(core_digest, {15'b0, scan_out, l1_valid, l1_detected, l1_wake, l1_dormancy, l1_error});
    end
  end

  // L1 takes nothing until the first result, so that a stale l1_valid would stay visible
  always @(negedge core_clk) begin
    if (result_seen) begin
      l1_ready <= 1'($urandom_range(0, 1));
    end
  end

  // APB OUTPUTS
  int   apb_cycles = 0;
  int   reads = 0;
  logic read_done = 1'b0;

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      apb_cycles++;
      if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if (read_done && $isunknown(apb_prdata)) fail($sformatf("apb_prdata is %h", apb_prdata));
      apb_digest = fold(apb_digest, {30'b0, apb_pready, apb_pslverr});
      if (read_done) apb_digest = fold(apb_digest, apb_prdata);
    end
  end

  // APB TRANSFERS
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error);
    int waits;

    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'h0;

    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while ((apb_pready !== 1'b1) && (waits < WAIT_LIMIT)) begin
      @(negedge apb_clk);
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no response to the transfer at %h", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);

    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!write) begin
      reads++;
      read_done = 1'b1;
      if ($isunknown(read_data)) fail($sformatf("read of %h returned %h", address, read_data));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'h0, data, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic        error;
    transfer(1'b1, address, data, unused, error);
    if (error !== expect_error) fail($sformatf("write of %h to %h: pslverr %b", data, address, error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== value) fail($sformatf("read of %h returned %h, expected %h under %h", address, data, value, mask));
  endtask

  // LANE 0 FRAME ERROR
  // The frame rises for a falling-edge sample, which the lane flags as a frame error
  task automatic lane0_frame_error();
    @(negedge lane0_clk);
    @(posedge lane0_clk);
    #678 lane0_frame = 1'b1;
    repeat (2) @(posedge lane0_clk);
    #678 lane0_frame = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] data;
  int          polls;

  initial begin
    void'($value$plusargs("id=%h", id_value));
    wait (core_checking && apb_checking && lane0_released && lane1_released);
    repeat (4) @(negedge apb_clk);

    // Reads after reset
    expect_read(ADDR_ID, 32'hFFFF_FFFF, id_value);
    read(ADDR_STATUS, data);
    expect_read(ADDR_RESULT, 32'h0000_0001, 32'h0);
    expect_read(ADDR_ERRORS, 32'h0000_007F, 32'h0);

    // Both sides clear their handshakes after reset before the block is idle
    polls = 0;
    do begin
      read(ADDR_STATUS, data);
      polls++;
    end while ((data[0] !== 1'b0) && (polls < 50));
    if (data[0] !== 1'b0) fail("STATUS stays busy after reset");

    // Every register holds its reset value (FIR_COEF reads the last tap, which resets to 0)
    for (int address = 'h000; address <= 'h064; address += 4) begin
      // ARM_REFUSAL exists from release 2.1 on, whose ID ends in 0x21 or above
      if (((address == 'h03C) && (id_value[7:0] < 8'h21)) || ((address > 'h05C) && (address < 'h060))) continue;
      expect_read(12'(address), 32'hFFFF_FFFF, (address == 'h000) ? id_value : 32'h0);
    end

    // Configuration
    write(ADDR_CORESET, 32'h0000_0008, 1'b0);
    expect_read(ADDR_CORESET, 32'hFFFF_FFFF, 32'h0000_0008);
    write(ADDR_CORESET, 32'h0000_0003, 1'b1);
    write(ADDR_DCI, DCI_VALUE, 1'b0);
    write(ADDR_PS_RNTI, 32'h0000_1234, 1'b0);
    write(ADDR_CAND0, 32'h0000_0003, 1'b0);

    // Arm, then a lane error aborts the occasion
    armed = 1'b1;
    write(ADDR_CTRL, 32'h0000_0001, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001);
    write(ADDR_CORESET, 32'h0000_0008, 1'b1);
    repeat (80) @(negedge apb_clk);
    lane0_frame_error();

    polls = 0;
    while (!result_seen && (polls < 2000)) begin
      @(negedge core_clk);
      polls++;
    end
    if (!result_seen) begin
      fail("no L1 result after the lane error");
    end else if ({l1_detected, l1_wake, l1_dormancy, l1_error} !== {1'b0, 1'b1, 5'b0, 1'b1}) begin
      fail($sformatf("aborted occasion gave detected %b wake %b dormancy %b error %b", l1_detected, l1_wake, l1_dormancy, l1_error));
    end

    // The result reaches APB, and reading it clears valid
    polls = 0;
    do begin
      read(ADDR_RESULT, data);
      polls++;
    end while ((data[0] !== 1'b1) && (polls < 20));
    if ((data & 32'h0000_0FFF) !== 32'h0000_0805) fail($sformatf("RESULT reads %h after the abort", data));
    expect_read(ADDR_RESULT, 32'h0000_0001, 32'h0);
    expect_read(ADDR_ERRORS, 32'h0000_007F, 32'h0000_0004);
    write(ADDR_ERRORS, 32'h0000_007F, 1'b0);
    expect_read(ADDR_ERRORS, 32'h0000_007F, 32'h0);
    read(ADDR_STATUS, data);

    repeat (250) @(negedge apb_clk);
    finish_run();
  end

  // END OF RUN
  task automatic finish_run();
    if (core_cycles < 300) fail($sformatf("only %0d core cycles checked", core_cycles));
    if (apb_cycles < 300) fail($sformatf("only %0d APB cycles checked", apb_cycles));
    $display("checked %0d core cycles, %0d APB cycles, %0d reads", core_cycles, apb_cycles, reads);
    $display("trace %h %h", core_digest, apb_digest);
    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d failures", failures);
    $fatal(1, "unknown or wrong outputs after reset");
  endtask

  // A hung handshake must end the run as a failure
  initial begin
    #20us;
    fail("run did not finish");
    finish_run();
  end

endmodule
