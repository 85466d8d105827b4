set stage_input $::env(BUILD_DIR)/groute/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_thread_count 8

# DETAILED ROUTE
detailed_route -output_drc $build/route/violations.rpt -verbose 1

write_db $build/route/$top.odb
