source [file join [file dirname [info script]] timing.tcl]

# Latencies of a clock's registers and SRAM clock pins: {registers srams lost}, each a list of {latency name}
proc measure {clock} {
  set registers {}
  set srams {}
  set lost {}
  foreach sink [clock_sinks $clock] {
    lassign $sink pin edge
    set name [get_full_name $pin]
    if {[catch {latency $pin $clock $edge} time]} {
      lappend lost $name
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend srams [list $time $name]
    } else {
      lappend registers [list $time $name]
    }
  }
  list $registers $srams $lost
}

proc figures {pins} {
  format "%.1f / %.1f / %.1f ps (min / mean / max), %d pins" {*}[lrange [spread [lmap pin $pins { lindex $pin 0 }]] 0 2] [llength $pins]
}

# CORE TREE
set core_sinks [dict size $core_levels]
if {$core_buffers} {
  set depths [lsort -integer -unique [dict values $core_levels]]
  item pass "core_clk tree" "$core_buffers buffers and inverters, $core_gates clock gates, [lindex $depths 0] to [lindex $depths end] buffer levels to $core_sinks sinks"
} else {
  item fail "core_clk tree" "no buffer between core_clk and its $core_sinks sinks, so no clock tree"
}

# CORE REGISTERS AND SRAMS
lassign [measure core_clk] registers srams lost
if {[llength $lost]} {
  item fail "core_clk arrivals" "[llength $lost] clock pins without an arrival: [lrange $lost 0 4]"
}
if {![llength $registers]} {
  item fail "core_clk registers" "none found"
} else {
  item info "core_clk registers" [figures $registers]
  set register_mean [lindex [spread [lmap pin $registers { lindex $pin 0 }]] 1]
}

# SRAM clock pins hang on the register tree at most 40 ps before the registers' mean
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {![llength $srams] || ![llength $registers]} {
  item fail "core_clk srams" "[llength $srams] SRAM clock pins of $macro_count macros"
} else {
  lassign [lindex [lsort -real -index 0 $srams] 0] earliest earliest_name
  set early [expr {$register_mean - $earliest}]
  set side [expr {$early >= 0 ? [format "%.1f ps before" $early] : [format "%.1f ps after" [expr {-$early}]]}]
  item [expr {$early <= 40 && [llength $srams] == $macro_count ? "pass" : "fail"}] "core_clk srams" \
    [format "%s of %d macros; the earliest, %s, %s the registers' mean (at most 40 before)" [figures $srams] $macro_count $earliest_name $side]
}

# CORE INSERTION AND SKEW
# Registers and SRAM clock pins share the 80 ps budget
set together [lsort -real -index 0 [concat $registers $srams]]
if {[llength $together]} {
  lassign [spread [lmap pin $together { lindex $pin 0 }]] low mean high skew
  item [expr {$high <= 350 ? "pass" : "fail"}] "core_clk insertion" "[figures $together], registers and SRAMs (at most 350)"
  item [expr {$skew <= 80 ? "pass" : "fail"}] "core_clk skew" [format "%.1f ps from %s to %s (at most 80)" $skew [lindex $together 0 1] [lindex $together end 1]]
} else {
  item fail "core_clk insertion" "no clock pins"
  item fail "core_clk skew" "no clock pins"
}

# APB TREE
# Reported only: the APB tree has no target of its own
lassign [register_inputs apb_clk] apb_levels apb_buffers apb_gates
item info "apb_clk tree" "$apb_buffers buffers and inverters, $apb_gates clock gates, [dict size $apb_levels] sinks"
lassign [measure apb_clk] apb_registers apb_srams apb_lost
set apb_pins [concat $apb_registers $apb_srams]
if {[llength $apb_lost] || ![llength $apb_pins]} {
  item fail "apb_clk arrivals" "[llength $apb_pins] clock pins measured, [llength $apb_lost] without an arrival"
} else {
  set apb_pins [lsort -real -index 0 $apb_pins]
  lassign [spread [lmap pin $apb_pins { lindex $pin 0 }]] low mean high skew
  item info "apb_clk insertion" [figures $apb_pins]
  item info "apb_clk skew" [format "%.1f ps from %s to %s" $skew [lindex $apb_pins 0 1] [lindex $apb_pins end 1]]
}

finish
