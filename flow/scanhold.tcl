set stage_input $::env(BUILD_DIR)/cts/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# SHIFT HOLD
# Sign-off's timer checks hold at the D pins in shift mode as well, where the reset inputs reach their
# synchronizers' first stages with no exception. This timer drops the D paths once scan_en is held high, so scan_en
# is left free here; it stays high through shift, so its own paths to the scan enables need no hold check.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -min

write_db $build/scanhold/$top.odb
