source [file join [file dirname [info script]] views_common.tcl]
set netlist $::env(READ_NETLIST)

read_corner SS
read_cell_layouts
read_verilog $netlist
link_design $top

# CELLS
set block [ord::get_db_block]
set physical_only 0
set logic 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical_only
  } else {
    incr logic
  }
}
result cells [expr {$logic > 0 && $physical_only > 0 && $blocks == 8}] \
  "$logic logic cells, $physical_only fill and tap cells and $blocks SRAMs (8 expected) in $netlist"

verdict physical
