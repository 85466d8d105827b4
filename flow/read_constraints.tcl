source [file join [file dirname [info script]] views_common.tcl]
set netlist $::env(READ_NETLIST)
set sdc $::env(READ_SDC)

read_corner $::env(CORNER)
read_cell_layouts
read_verilog $netlist
link_design $top
read_sdc $sdc

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
result clocks [expr {[llength $clocks] > 0}] "[join $clocks {, }] from $sdc"

verdict constraints
