# Herblay-WUS wake-up signal detector: the specification's limits for the flat block.

kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_128x64 = 1.5, fakeram7_64x256 = 1.5 }

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk"]
modes = ["func"]
period_ns = 2.712
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# CLOCKS, SCAN SHIFT AT 100 MHZ
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# LANE INPUTS: valid 450 ps either side of every edge of a 1,356 ps UI
[[timing.port]]
name = ["lane0_data*", "lane0_frame", "lane1_data*", "lane1_frame"]
modes = ["func"]
input_ns = [0.450, 0.906]
against = "pin"
both_edges = true

# L1 CONTROLLER
[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 45]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# SCAN PORTS, BOTH MODES
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# ALL OTHER PORTS DURING SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THE EIGHT SRAM MACROS (4 x 256x64, 1 x 128x64, 3 x 64x256)
[[goal]]
figure = "macro_area_um2"
min = 7838

# WAKE LATENCY AND CANDIDATE TIME AT DECODER_PES = 4, WORST RUN OF THE BENCH
[[goal]]
figure = "bench_max_wake_latency_cycles"
max = 17500

[[goal]]
figure = "bench_max_candidate_cycles"
max = 2100

# OUTLINE FROM RTL FREEZE: the frozen netlist at 52% starting utilization in the 5:1 strip, die 395.7 x 80.7 um
[[goal]]
figure = "die_area_um2"
max = 31942
