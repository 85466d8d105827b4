source /opt/signoff/sdc.tcl

# CLOCKS
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name lane0_clk -period $shift_period [get_ports lane0_clk]
create_clock -name lane1_clk -period $shift_period [get_ports lane1_clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks {lane0_clk lane1_clk}]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# Shift: the reset synchronizers are held inactive
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop and clock gate takes its test input
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# Every port is timed on its own domain's clock at half the shift period
set half_period [expr {0.50 * $shift_period}]
set core_outside [at_mean_arrival core_clk]
set lane0_outside [at_mean_arrival lane0_clk]
set lane1_outside [at_mean_arrival lane1_clk]
set apb_outside [at_mean_arrival apb_clk]

set core_inputs [get_ports {core_rst_n l1_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_outside -max $half_period $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports {l1_valid l1_detected l1_wake l1_dormancy* l1_error scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -max $half_period $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[5]}]
set_input_delay {*}$apb_outside -max $half_period $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[5]}]
set_output_delay {*}$apb_outside -max $half_period $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set lane0_inputs [get_ports {lane0_rst_n lane0_data* lane0_frame scan_in[6]}]
set_input_delay {*}$lane0_outside -max $half_period $lane0_inputs
set_input_delay {*}$lane0_outside -min 0 $lane0_inputs
set_output_delay {*}$lane0_outside -max $half_period [get_ports {scan_out[6]}]
set_output_delay {*}$lane0_outside -min 0 [get_ports {scan_out[6]}]

set lane1_inputs [get_ports {lane1_rst_n lane1_data* lane1_frame scan_in[7]}]
set_input_delay {*}$lane1_outside -max $half_period $lane1_inputs
set_input_delay {*}$lane1_outside -min 0 $lane1_inputs
set_output_delay {*}$lane1_outside -max $half_period [get_ports {scan_out[7]}]
set_output_delay {*}$lane1_outside -min 0 [get_ports {scan_out[7]}]

# The falling-edge capture flops take scan_in during shift, so the lane pins are not sampled and half a period leaves no setup time
set_false_path -setup -from [get_ports {lane0_data* lane0_frame}] -fall_to [get_clocks lane0_clk]
# Lane 1 capture flops, as above
set_false_path -setup -from [get_ports {lane1_data* lane1_frame}] -fall_to [get_clocks lane1_clk]

# CROSSINGS
# Functional paths between domains carry no shift data; they keep the bound of their synchronizers, at the shift period
set_max_delay $shift_period -from [get_clocks {lane0_clk lane1_clk}] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks {lane0_clk lane1_clk}] -to [get_clocks core_clk]
# Core to lanes, as above
set_max_delay $shift_period -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk}] -ignore_clock_latency
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk}]
# APB to core, as above
set_max_delay $shift_period -from [get_clocks apb_clk] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Core to APB, as above
set_max_delay $shift_period -from [get_clocks core_clk] -to [get_clocks apb_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
