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

# ADDER SUM ARCS
# The writer leaves out the adders' arcs from CON to SN, which the block's own timing adds after the arcs into CON,
# so the model's setup arcs were short wherever a path runs through an adder's carry to its sum. Before writing, the
# direct arcs to an edge of SN that are shorter than the way through CON take the late delay of the longest way. One
# assigned delay serves both edges of the input, so the opposite data edge becomes pessimistic.
proc edge_delays {from to transition} {
  set delays {}
  foreach edge [get_timing_edges -from $from -to $to] {
    set delay [get_property $edge delay_max_$transition]
    if {$delay > 0} { lappend delays $delay }
  }
  return $delays
}

set assignments {}
foreach carry [get_pins */CON] {
  set adder [get_cells -of_objects $carry]
  set sum [get_pins -of_objects $adder -filter "lib_pin_name == SN"]
  foreach input [get_pins -of_objects $adder -filter "direction == input"] {
    foreach {transition carry_transition} {rise fall fall rise} {
      set direct [edge_delays $input $sum $transition]
      set through [expr {[tcl::mathfunc::max 0 {*}[edge_delays $input $carry $carry_transition]] \
        + [tcl::mathfunc::max 0 {*}[edge_delays $carry $sum $transition]]}]
      if {![llength $direct] || $through <= [tcl::mathfunc::min {*}$direct]} continue
      lappend assignments [list $input $sum $transition [tcl::mathfunc::max $through {*}$direct]]
    }
  }
}
# Assigned only once all are read, because a read after an assignment recomputes the delays, which took over 30 minutes
foreach assignment $assignments {
  lassign $assignment input sum transition delay
  set_assigned_delay -cell -max -$transition -from $input -to $sum $delay
}
puts "[llength $assignments] adder arcs to SN given the delay through CON"

write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib

# BLOCK FIGURES
# The block's own timing, without the assigned delays
sta::remove_delay_slew_annotations
port_figures $handoff/compare/$corner.block
