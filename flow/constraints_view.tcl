set stage_input $::env(BUILD_DIR)/final/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
read_spef $handoff/${top}_SS.spef

# The committed constraints after the tree, as the flow reads them: the port budgets then name the register whose
# clock arrival is nearest the mean at both corners, and the file needs neither the sign-off procedures nor this flow
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 $handoff/${top}_$mode.sdc

# The writer names the slow corner's library for the ports' driving cell: leave the cell alone, as the committed file
# does, so that the file serves every corner
set file [open $handoff/${top}_$mode.sdc]
set text [read $file]
close $file
set file [open $handoff/${top}_$mode.sdc w]
puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $file
