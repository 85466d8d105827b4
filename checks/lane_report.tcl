source [file join [file dirname [info script]] timing.tcl]

# Setup is judged at the slow corner, hold at the slow and fast ones; the rest is reported
set judged [dict get {slow {setup hold} fast {hold} typical {}} $corner]

proc slack {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { return "" }
  get_property [lindex $ends 0] slack
}

foreach lane {lane0 lane1} {
  set clock ${lane}_clk

  # REGISTERS OF THE LANE CLOCK
  set registers {}
  foreach sink [clock_sinks $clock] {
    lassign $sink pin edge
    dict set registers [[sta::sta_to_db_pin $pin] getInst] [list $pin $edge]
  }

  # CAPTURE FLOPS
  # A capture flop's data input is reached from its lane pin through buffers alone
  set captures {}
  set wrong {}
  foreach port [list ${lane}_data\[0\] ${lane}_data\[1\] ${lane}_frame] {
    lassign [register_inputs $port 0] levels
    set found {rise {} fall {}}
    dict for {term level} $levels {
      set inst [$term getInst]
      if {![dict exists $registers $inst]} {
        lappend wrong "$port reaches [$inst getName], not a register of $clock"
        continue
      }
      lassign [dict get $registers $inst] clock_pin edge
      dict lappend found $edge [list $term $clock_pin]
    }
    foreach edge {rise fall} {
      set flops [dict get $found $edge]
      if {[llength $flops] != 1} {
        lappend wrong "$port reaches [llength $flops] $edge-edge flops"
        continue
      }
      lappend captures [list $port $edge {*}[lindex $flops 0]]
    }
  }
  if {[llength $wrong]} {
    item fail "$lane capture flops" [join $wrong "; "]
  } else {
    item pass "$lane capture flops" "one rising-edge and one falling-edge flop on each of ${lane}_data\[0\], ${lane}_data\[1\] and ${lane}_frame"
  }

  # SLACK
  foreach capture $captures {
    lassign $capture port edge term clock_pin
    set flop [get_full_name [$clock_pin instance]]
    set data_pin ""
    foreach pin [get_pins -of_objects [$clock_pin instance]] {
      if {[sta::sta_to_db_pin $pin] eq $term} { set data_pin $pin }
    }
    foreach {check delay} {setup max hold min} {
      set value [slack [get_ports $port] $data_pin $delay]
      set name "$port $edge $check"
      if {![string is double -strict $value] || abs($value) > 1e6} {
        item fail $name "no constrained path to $flop"
      } elseif {$check ni $judged} {
        item info $name [format "%.1f ps at %s" $value $flop]
      } else {
        item [expr {$value >= 0 ? "pass" : "fail"}] $name [format "%.1f ps at %s" $value $flop]
      }
    }
  }

  # CAPTURE TREE
  lassign [register_inputs $clock] clock_levels
  set times {}
  set direct {}
  set depths {}
  foreach capture $captures {
    lassign $capture port edge term clock_pin
    set clock_term [sta::sta_to_db_pin $clock_pin]
    set depth [expr {[dict exists $clock_levels $clock_term] ? [dict get $clock_levels $clock_term] : 0}]
    if {$depth == 0} { lappend direct [[$term getInst] getName] }
    lappend depths $depth
    lappend times [latency $clock_pin $clock $edge]
  }
  if {[llength $captures] != 6} {
    item fail "$lane tree" "[llength $captures] of the six capture flops found"
  } elseif {[llength $direct]} {
    item fail "$lane tree" "[llength $direct] capture flops hang on the pin's net without a buffer, so no capture tree"
  } else {
    set depths [lsort -integer -unique $depths]
    item pass "$lane tree" "[join $depths " to "] buffer [expr {$depths eq "1" ? "level" : "levels"}] from $clock to the six capture flops"
  }
  if {[llength $times]} {
    lassign [spread $times] low mean high width
    item [expr {$high <= 150 ? "pass" : "fail"}] "$lane insertion" \
      [format "%.1f / %.1f / %.1f ps (min / mean / max) at the capture flops (at most 150)" $low $mean $high]
    item [expr {$width <= 20 && [llength $times] == 6 ? "pass" : "fail"}] "$lane spread" \
      [format "%.1f ps over %d capture flops (at most 20)" $width [llength $times]]
  } else {
    item fail "$lane insertion" "no capture flops"
    item fail "$lane spread" "no capture flops"
  }
}

finish
