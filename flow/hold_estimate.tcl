set stage_input $::env(BUILD_DIR)/final/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# HOLD ON ESTIMATES AGAINST EXTRACTION
# Hold slack at every register and SRAM input, first on placement estimates as the flow's repairs see it, then on
# the extracted wires of the final layout; the margins of the hold repairs come from the difference
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match SDF* [$master getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] ni {CLK clk}} {
      lappend pins [sta::db_to_sta_pin $term]
    }
  }
}

proc hold_slacks {pins} {
  set slacks [dict create]
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < 1e6} { dict set slacks [get_full_name $pin] $slack }
  }
  return $slacks
}

estimate_parasitics -placement
set estimated [hold_slacks $pins]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set extracted [hold_slacks $pins]

# Endpoints within 20 ps of a miss after extraction, by class: how much better the estimate read them
set report [open $::env(BUILD_DIR)/final/hold_estimate_$mode.txt w]
foreach class {sram scan data} {
  set count 0
  set worst ""
  dict for {name slack} $extracted {
    set is_sram [regexp {u_macro/} $name]
    set is_scan [string match */SI $name]
    if {($class eq "sram") != $is_sram || ($class eq "scan") != ($is_scan && !$is_sram)} continue
    if {$slack >= 20.0 || ![dict exists $estimated $name]} continue
    incr count
    set difference [expr {[dict get $estimated $name] - $slack}]
    if {$worst eq "" || $difference > $worst} { set worst $difference }
  }
  if {$count == 0} { error "no $class endpoint within 20 ps of a hold miss, so the comparison says nothing" }
  puts $report [format "%-5s %5d endpoints under 20 ps extracted; the estimate read them at most %.1f ps better" $class $count $worst]
}
close $report
