`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam realtime PERIOD = 10ns;
  localparam realtime STROBE = 1ns;  // scan_out sampled this long before each rising edge
  localparam realtime INPUT_DELAY = 0.1ns;  // scan_in changes just after each falling edge

  logic clock = 1'b1;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;
  string sample_file;
  int samples;

  wus_top dut (
    .core_clk(clock),
    .lane0_clk(clock),
    .lane1_clk(clock),
    .apb_clk(clock),
    .core_rst_n(1'b1),
    .lane0_rst_n(1'b1),
    .lane1_rst_n(1'b1),
    .apb_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane0_data(2'b00),
    .lane0_frame(1'b0),
    .lane1_data(2'b00),
    .lane1_frame(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h0000_0000),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .l1_ready(1'b0),
    .l1_valid(),
    .l1_detected(),
    .l1_wake(),
    .l1_dormancy(),
    .l1_error()
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +patterns=FILE +samples=FILE +cycles=N");
    end
    if (cycles < 1 || cycles >= MAX_CYCLES) begin
      $fatal(1, "cycles out of range: %0d", cycles);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    samples = $fopen(sample_file, "w");
    if (samples == 0) begin
      $fatal(1, "cannot write %s", sample_file);
    end

    // SHIFT
    // The clock starts high and pulses once before the first pattern bit. The latches of the clock gates open at
    // its falling edges, and a gate behind another gate sees a falling edge only after the pulse. Gated flops would
    // miss the first shifting edge otherwise.
    #1ns;
    clock = 1'b0;
    #1ns;
    clock = 1'b1;
    #1ns;
    clock = 1'b0;
    #(INPUT_DELAY);
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2 - STROBE - INPUT_DELAY);
      $fwrite(samples, "%b\n", scan_out);
      #(STROBE);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
      #(INPUT_DELAY);
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
    end

    $fclose(samples);
    $finish;
  end

endmodule
