// MODEL TEMPLATES
// The kit's UDP models race in Verilator, where a flop behind a clock gate takes its neighbour's new value at the
// same edge. These update through nonblocking assignments, so every flop and latch samples its input before any
// output of that edge changes. The latches wake on data edges because a level-sensitive block would run as blocking
// logic.

`define RISING_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= !D; \
endmodule

`define FALLING_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(negedge CLK) QN <= !D; \
endmodule

`define RISING_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= SE ? !SI : !D; \
endmodule

`define FALLING_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(negedge CLK) QN <= SE ? !SI : !D; \
endmodule

`define HIGH_LATCH(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(posedge CLK or posedge D or negedge D) if (CLK) Q <= D; \
endmodule

`define LOW_LATCH(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(negedge CLK or posedge D or negedge D) if (!CLK) Q <= D; \
endmodule

`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(negedge CLK or posedge ENA or negedge ENA or posedge SE or negedge SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// PLAIN FLOPS
`RISING_FLOP(DFFHQNx1_ASAP7_75t_R)
`RISING_FLOP(DFFHQNx2_ASAP7_75t_R)
`RISING_FLOP(DFFHQNx3_ASAP7_75t_R)
`FALLING_FLOP(DFFLQNx1_ASAP7_75t_R)
`FALLING_FLOP(DFFLQNx2_ASAP7_75t_R)
`FALLING_FLOP(DFFLQNx3_ASAP7_75t_R)

// SCAN FLOPS
`RISING_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`RISING_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`RISING_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`RISING_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx1_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx2_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx3_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx4_ASAP7_75t_R)

// LATCHES
`HIGH_LATCH(DHLx1_ASAP7_75t_R)
`HIGH_LATCH(DHLx2_ASAP7_75t_R)
`HIGH_LATCH(DHLx3_ASAP7_75t_R)
`LOW_LATCH(DLLx1_ASAP7_75t_R)
`LOW_LATCH(DLLx2_ASAP7_75t_R)
`LOW_LATCH(DLLx3_ASAP7_75t_R)

// CLOCK GATES
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
