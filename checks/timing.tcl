source [file join [file dirname [info script]] layout.tcl]

# TIMING VIEWS
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
set logic 0
dict for {name master} $masters {
  if {[physical_only $master]} continue
  incr logic
  if {![llength [get_lib_cells -quiet */$name]]} { lappend missing $name }
}
if {[llength $missing]} {
  item fail liberty "[llength $missing] masters have no $corner view: [lrange [lsort $missing] 0 9]"
} else {
  item pass liberty "$corner views for all $logic logic and macro masters in use"
}

# REGISTERS AND CLOCK NETWORKS
# Registers include the SRAMs and the lockup latches; anything else that a clock passes through is a buffer, an
# inverter or a gate
set register_masters {}
foreach cell [all_registers -cells] {
  dict set register_masters [get_property $cell ref_name] 1
}
set master_kinds {}
proc master_kind {master} {
  set name [$master getName]
  if {![dict exists $::master_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[dict exists $::register_masters $name]} {
      set kind register
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind buffer
    } else {
      set kind gate
    }
    dict set ::master_kinds $name $kind
  }
  dict get $::master_kinds $name
}

# Walks from a port to the register inputs that it reaches, through buffers and inverters and, with gates set, any
# other cell. Gives {levels buffers gates}: levels maps each register input (an odb terminal) to the buffers and
# inverters on its way, gates counts the other cells passed or, without gates set, met.
proc register_inputs {port {through_gates 1}} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list {} 0 0] }
  set levels {}
  set buffers 0
  set gates 0
  set seen {}
  set front [list [list [$bterm getNet] 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net level
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set kind [master_kind [$inst getMaster]]
        if {$kind eq "register"} {
          dict set levels $term $level
          continue
        }
        if {$kind eq "buffer"} { incr buffers } else { incr gates }
        if {$kind eq "gate" && !$through_gates} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {$level + ($kind eq "buffer")}]]
          }
        }
      }
    }
    set front $next
  }
  list $levels $buffers $gates
}

# PARASITICS
# Extraction needs every net routed; a placed layout gets the flow's estimate so that its figures can be read,
# and fails here
set nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$nets && !$unrouted} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(CHECK_WORK) $corner.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  item pass parasitics "extracted from the routing of all $nets nets"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  item fail parasitics "$unrouted of $nets nets have no routing, so nothing can be extracted; the figures below use a placement estimate"
}

stage parasitics

# CONSTRAINTS
lassign [register_inputs core_clk] core_levels core_buffers core_gates
set ::clock_tree_built [expr {$core_buffers > 0}]
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
stage constraints

# The clock pins of a clock's registers, each with its active edge at the clock's source
proc clock_sinks {clock} {
  set found {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      lappend found [list $pin $edge]
    }
  }
  return $found
}

# CLOCK LATENCY
# The latency of a register's active edge at its clock pin, midway between the early and late arrivals, so that
# the symmetric derate drops out. Edge is rise or fall at the clock's source.
proc latency {pin clock edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set clock_object [lindex [get_clocks $clock] 0]
  set edge_time [sta::time_sta_ui [lindex [$clock_object waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name source rise_early rise_late fall_early fall_late]} continue
    if {$name ne $clock || $source ne $mark} continue
    # Through a non-inverting tree the pin moves as the source did
    set order [expr {$edge eq "rise" ? {rise fall} : {fall rise}}]
    foreach transition $order {
      set early [set ${transition}_early]
      set late [set ${transition}_late]
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2 - $edge_time}]
      }
    }
  }
  error "no $edge arrival of $clock at [get_full_name $pin]"
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}
