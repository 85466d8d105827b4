set stage_input $::env(BUILD_DIR)/cts/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# SCAN ORDER
# With the trees built, the core and APB chains are put in the order of their tree's leaves, so that most hops join
# two flops under one leaf buffer and see one clock edge. Chains keep their flops, their head and the cell that takes
# their end; the lane chains keep their order.
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

# Depth-first numbering of each tree from its clock port, each level's branches taken west to east
set rank [dict create]
set number 0
foreach clock {core_clk apb_clk} {
  set stack [list [[$block findBTerm $clock] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set branches {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master] && ![string match ICG* $master]} continue
      lappend branches [list [[$inst getBBox] xMin] $inst]
    }
    foreach branch [lsort -integer -decreasing -index 0 $branches] {
      set inst [lindex $branch 1]
      dict set rank $inst [incr number]
      lappend stack [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    }
  }
}

proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set next ""
    set nets [list $net]
    while {[llength $nets] && $next eq ""} {
      set more {}
      foreach candidate $nets {
        foreach term [$candidate getITerms] {
          if {![$term isInputSignal]} continue
          if {[[$term getMTerm] getName] eq "SI"} { set next [$term getInst] }
          if {[repeater [$term getInst]]} { lappend more [[[$term getInst] findITerm Y] getNet] }
        }
      }
      set nets $more
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# The buffer input that takes a chain's end: back from the port through buffers that feed nothing else
proc chain_end_input {index} {
  set buffer [driver [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]]
  while 1 {
    set input [$buffer findITerm A]
    set source [driver [$input getNet]]
    if {$source eq "" || ![repeater $source] || [llength [[[$source findITerm Y] getNet] getITerms]] != 2} { return $input }
    set buffer $source
  }
}

proc first_stage {inst} { regexp {\.stage1(\[[0-9]+\])?(\$|$)} [$inst getName] }

set lengths [dict create]
set report [open $build/stitch/chains.txt r]
foreach line [split [string trim [read $report]] "\n"] { dict set lengths [lindex $line 1] [lindex $line 2] }
close $report

for {set index 0} {$index < 6} {incr index} {
  set flops [chain_flops $index]
  if {[llength $flops] != [dict get $lengths $index]} { error "chain $index traced to [llength $flops] flops, stitched with [dict get $lengths $index]" }
  set keyed {}
  foreach flop $flops {
    set leaf [driver [[$flop findITerm CLK] getNet]]
    if {![dict exists $rank $leaf]} { error "[$flop getName] hangs on no tree buffer or clock gate" }
    lappend keyed [list [dict get $rank $leaf] [[$flop getBBox] xMin] $flop]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  for {set last [expr {[llength $order] - 1}]} {[first_stage [lindex $order $last]]} {incr last -1} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set head [[[lindex $flops 0] findITerm SI] getNet]
  set end_input [chain_end_input $index]
  foreach flop $flops { [$flop findITerm SI] disconnect }
  $end_input disconnect
  set net $head
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $end_input connect $net
  puts "scan: chain $index in tree order, [llength $order] flops"
}

# Buffers that fed only scan inputs now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![repeater $inst] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {$removed} { puts "scan: $removed unloaded buffers removed" }
}

# SHIFT HOLD
# Sign-off's timer checks hold at the D pins in shift mode as well, where the reset inputs reach their
# synchronizers' first stages with no exception. This timer drops the D paths once scan_en is held high, so scan_en
# is left free here; it stays high through shift, so its own paths to the scan enables need no hold check.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -min
# Hold margin: on the routed layout of fec1355 the placement estimate read hold at scan inputs up to 9.9 ps better
# than extraction, where a scan hop's short wire lies across a leaf cluster's edge
unset_dont_use [get_lib_cells HB*xp67*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells HB*xp67*]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -min

write_db $build/scanhold/$top.odb
