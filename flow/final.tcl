set stage_input $::env(BUILD_DIR)/eco/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# FILL
# Every gap in the rows gets a filler cell of its neighbours' threshold voltage, so the wells, implants and rails run
# through; decap cells would need routing room
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog $build/final/$top.v
