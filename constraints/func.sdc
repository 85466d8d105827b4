source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 1111
set lane_period 2712
set apb_period 5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane0_clk -period $lane_period [get_ports lane0_clk]
create_clock -name lane1_clk -period $lane_period [get_ports lane1_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {lane0_clk lane1_clk}]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# scan_mode is low in functional operation, so the reset synchronizers drive their domains
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional operation; shift paths are timed in their own mode
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the margin
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# LANE 0 AND LANE 1
# Centre-aligned DDR: each bit is valid 450 ps either side of every edge of the 1356 ps UI
foreach lane {lane0 lane1} {
  set lane_inputs [get_ports [list ${lane}_data* ${lane}_frame]]
  set_input_delay -clock ${lane}_clk -max 906 $lane_inputs
  set_input_delay -clock ${lane}_clk -min 450 $lane_inputs
  set_input_delay -clock ${lane}_clk -clock_fall -max 906 -add_delay $lane_inputs
  set_input_delay -clock ${lane}_clk -clock_fall -min 450 -add_delay $lane_inputs
}

# L1 CONTROLLER
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports l1_ready]
set_input_delay {*}$core_outside -min 0 [get_ports l1_ready]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports l1_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports l1_* -filter "direction == output"]

# APB
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN
# Chains 0 to 4 are core, chain 5 APB, chains 6 and 7 the lanes
set lane0_outside [at_mean_arrival lane0_clk]
set lane1_outside [at_mean_arrival lane1_clk]
set core_scan_ports [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_ports
set_input_delay {*}$core_outside -min 0 $core_scan_ports
set_input_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[5]}]
set_input_delay {*}$lane0_outside -max [expr {0.50 * $lane_period}] [get_ports {scan_in[6]}]
set_input_delay {*}$lane0_outside -min 0 [get_ports {scan_in[6]}]
set_input_delay {*}$lane1_outside -max [expr {0.50 * $lane_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$lane1_outside -min 0 [get_ports {scan_in[7]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$apb_outside -max [expr {0.50 * $apb_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[5]}]
set_output_delay {*}$lane0_outside -max [expr {0.50 * $lane_period}] [get_ports {scan_out[6]}]
set_output_delay {*}$lane0_outside -min 0 [get_ports {scan_out[6]}]
set_output_delay {*}$lane1_outside -max [expr {0.50 * $lane_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$lane1_outside -min 0 [get_ports {scan_out[7]}]

# RAW RESETS
# Each reset reaches only its domain's reset synchronizer, which takes it at any time
set_max_delay $core_period -from [get_ports core_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports core_rst_n]
# Reset synchronizer input, as above
set_max_delay $lane_period -from [get_ports {lane0_rst_n lane1_rst_n}] -ignore_clock_latency
set_false_path -hold -from [get_ports {lane0_rst_n lane1_rst_n}]
# Reset synchronizer input, as above
set_max_delay $apb_period -from [get_ports apb_rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports apb_rst_n]

# SYNCHRONIZERS
# First stages of the synchronizer wrappers in one domain; several bits in one wrapper carry a Gray pointer
proc first_stages {clock kind} {
  set found {}
  foreach register [all_registers -clock $clock -cells] {
    if {![regexp {\.stage1(\[[0-9]+\])?($|\$)} [get_full_name $register] -> index]} continue
    if {($kind eq "gray") == ($index ne "")} { lappend found $register }
  }
  return $found
}

# Each first stage samples another domain at any time, so only the delay to it is bounded, by its own period. The
# bounds start at the other clocks, so that the scan hop into a first stage keeps its own checks.
set to_core [get_clocks {lane0_clk lane1_clk apb_clk}]
set to_lanes [get_clocks {core_clk apb_clk}]
set to_apb [get_clocks {core_clk lane0_clk lane1_clk}]
set_max_delay $core_period -from $to_core -to [first_stages core_clk single] -ignore_clock_latency
set_false_path -hold -from $to_core -to [first_stages core_clk single]
# Gray write pointers, as above; the core period also bounds the skew between their bits
set_max_delay $core_period -from $to_core -to [first_stages core_clk gray] -ignore_clock_latency
set_false_path -hold -from $to_core -to [first_stages core_clk gray]
# Single-bit handshakes into the lanes, as above
set_max_delay $lane_period -from $to_lanes -to [concat [first_stages lane0_clk single] [first_stages lane1_clk single]] -ignore_clock_latency
set_false_path -hold -from $to_lanes -to [concat [first_stages lane0_clk single] [first_stages lane1_clk single]]
# Gray read pointers: bounded by the faster core period so that their bits arrive within one core cycle of each other
set_max_delay $core_period -from $to_lanes -to [concat [first_stages lane0_clk gray] [first_stages lane1_clk gray]] -ignore_clock_latency
set_false_path -hold -from $to_lanes -to [concat [first_stages lane0_clk gray] [first_stages lane1_clk gray]]
# The core's status word, the only crossing into APB: bounded by half the core period, so that two of its changes
# one core edge apart reach APB in their order with the core tree's skew and a capture window to spare
set_max_delay [expr {0.5 * $core_period}] -from $to_apb -to [first_stages apb_clk gray] -ignore_clock_latency
set_false_path -hold -from $to_apb -to [first_stages apb_clk gray]

# QUALIFIED CROSSINGS
# FIFO words are read through the core's multiplexer only after their Gray pointer has passed a synchronizer
set_max_delay $core_period -from [get_clocks {lane0_clk lane1_clk}] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks {lane0_clk lane1_clk}] -to [get_clocks core_clk]
# The configuration is copied only after the arm request has passed a synchronizer, while the APB side holds it
set_max_delay $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The result is held by the core until the APB side acknowledges it through a synchronizer
set_max_delay $apb_period -from [get_clocks core_clk] -to [get_clocks apb_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
