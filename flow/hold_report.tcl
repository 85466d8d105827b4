read_db $::env(BUILD_DIR)/final/$::env(TOP).odb
set block [ord::get_db_block]

# HOLD CELLS BY ENDPOINT
# Each cell that hold repair inserted is followed through buffers and logic to the pins it delays, and counted once
# under the first class that those pins reach: SRAM data, SRAM address and control, scan input, functional input
proc endpoint_class {pin_name master} {
  if {[$master isBlock]} {
    if {[string match wd_in* $pin_name] || [string match w_mask_in* $pin_name]} { return 0 }
    return 1
  }
  if {$pin_name eq "SI"} { return 2 }
  return 3
}

set names {"SRAM data and mask inputs" "SRAM address and control inputs" "scan inputs" "functional inputs"}
set counts {0 0 0 0}
set mixed 0
set hold_cells 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr placed
  if {![string match hold* [$inst getName]]} continue
  incr hold_cells
  set classes {}
  set seen [dict create]
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        set master [$load getMaster]
        set pin_name [[$term getMTerm] getName]
        if {[$master isBlock] || [$master isSequential] || [string match SDF* [$master getName]]} {
          lappend classes [endpoint_class $pin_name $master]
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  set classes [lsort -unique -integer $classes]
  if {![llength $classes]} { error "hold cell [$inst getName] reaches no endpoint" }
  if {[llength $classes] > 1} { incr mixed }
  set first [lindex $classes 0]
  lset counts $first [expr {[lindex $counts $first] + 1}]
}

set report [open $::env(BUILD_DIR)/final/hold_cells.txt w]
foreach name $names count $counts {
  puts $report [format "%-34s %6d" $name $count]
}
puts $report [format "%-34s %6d (%d reach more than one class)" "hold cells" $hold_cells $mixed]
puts $report [format "%-34s %6d" "placed cells" $placed]
close $report
