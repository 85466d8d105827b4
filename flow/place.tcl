set stage_input $::env(BUILD_DIR)/scan/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
read_sdc constraints/func.sdc

# CONSTRAINTS
# Every endpoint must be timed. check_setup also lists endpoints that only a path delay bounds, such as the reset
# synchronizers' inputs, so each one it lists must show no path. Scan inputs are left out: the chains are stitched
# after this placement.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
set gaps {}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] eq "" || [regexp {unconstrained endpoint} $line]} continue
  set pin [string trim $line]
  if {[string match {*/SI} $pin]} continue
  if {[string match "  *" $line] && [llength [get_pins -quiet $pin]] == 1} {
    with_output_to_variable path_report { report_checks -to [get_pins $pin] -format end }
    if {![string match "*No paths found*" $path_report]} continue
  }
  lappend gaps $line
}
if {[llength $gaps]} { error "the constraints leave gaps:\n[join $gaps \n]" }

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros_seen {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { error "macro $name is turned to [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
  foreach other $macros_seen {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros_seen $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} { error "[$inst getName]/[[$term getMTerm] getName] has no supply" }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density 0.60

# LANE CAPTURE FLOPS
# Each lane pin's capture flops go under it, the rising-edge one in the top row and the falling-edge one in the next,
# before legalization, so that the lane's short capture tree sees matched wires
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]
foreach lane {lane0 lane1} {
  foreach port [list ${lane}_data\[0\] ${lane}_data\[1\] ${lane}_frame] {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach term [[[$block findBTerm $port] getNet] getITerms] {
      set flop [$term getInst]
      set master [[$flop getMaster] getName]
      if {[[$term getMTerm] getName] ne "D" || ![regexp {^SDF([HL])} $master -> edge]} continue
      set y [expr {[$core yMax] - ($edge eq "H" ? 1 : 2) * $row_height}]
      $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
    }
  }
}

# ELECTRICAL REPAIR
# Global placement leaves some long nets on weak drivers (one reached 255 ps of slew into the decoder's pointer
# table), so slew, capacitance and fanout are repaired before legalization; timing repair waits for the clock tree
estimate_parasitics -placement
repair_design

# Legal rows, so that keep-outs and taps can be judged on this database
detailed_placement

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_tns

write_db $build/place/$top.odb
write_def $build/place/$top.def
write_verilog $build/place/$top.v
