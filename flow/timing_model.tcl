source [file join [file dirname [info script]] views_common.tcl]
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# One corner a session, because with several loaded the fast model takes the slow clock-to-output
read_corner $corner
read_db $build/final/$top.odb
read_spef $handoff/${top}_$corner.spef

# CONSTRAINTS
# The functional mode without the ports' driving cell, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $handoff/func_model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib

# BLOCK FIGURES
port_figures $handoff/compare/$corner.block
