set stage_input $::env(BUILD_DIR)/scanhold/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/groute/congestion.rpt -verbose

# TIMING REPAIR
# Repairs on global routes, with the routes of the cells that move brought up to date at the end
estimate_parasitics -global_routing
global_route -start_incremental
# scan_en and scan_mode are constant in this mode, and the repair would leave their trees' slew alone
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*xp67*]
repair_timing -hold -hold_margin 3
set_dont_use [get_lib_cells HB*xp67*]
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute/congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
report_clock_skew
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/groute/$top.odb
