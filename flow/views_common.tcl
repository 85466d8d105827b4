set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
set_thread_count 4

# LIBRARIES
# One corner's cells; the SRAMs have one typical view, read at every corner
proc read_corner {corner} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty $::platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $::platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $::platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  }
  foreach macro $::macros {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
}

# The technology and the cells' layouts, for a design linked from a netlist
proc read_cell_layouts {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::macros {
    read_lef $::platform/lef/$macro.lef
  }
}

# RESULTS
# One line per item, and a verdict that the caller looks for as the last line
set failures 0
proc result {name ok text} {
  puts "[expr {$ok ? "pass" : "fail"}] $name: $text"
  if {!$ok} { incr ::failures }
}
proc verdict {view} {
  puts "READ BACK [expr {$::failures ? "FAIL" : "PASS"}] $view"
}

# NETLIST PORTS
# The port declarations of a netlist's top module: {name direction width} with width 0 for a single bit
proc netlist_ports {file} {
  set channel [open $file]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      lappend ports [list $name $direction [expr {$high eq "" ? 0 : abs($high - $low) + 1}]]
    } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Za-z_]\w*\s)} $line]} {
      break
    }
  }
  close $channel
  return $ports
}

# The bits of those ports, as the layout and the timing views name them
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction width
    if {$width == 0} {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    }
  }
  return $bits
}

# PORT FIGURES
# Setup and hold at inputs and clock-to-output at outputs, each against its clock at the clock port, with no port
# delay and no uncertainty, so that the block and its timing model give the same figures. Lane inputs are taken on
# both clock edges, and outputs drive the functional mode's load. Every functional port with a clock is compared;
# the two byte-address bits have no path.
set compared_load 4
set compared_ports {}
foreach {bus low high clock edges} {
  apb_psel - - apb_clk rise
  apb_penable - - apb_clk rise
  apb_pwrite - - apb_clk rise
  apb_paddr 2 11 apb_clk rise
  apb_pwdata 0 31 apb_clk rise
  apb_prdata 0 31 apb_clk rise
  apb_pready - - apb_clk rise
  apb_pslverr - - apb_clk rise
  l1_ready - - core_clk rise
  l1_valid - - core_clk rise
  l1_detected - - core_clk rise
  l1_wake - - core_clk rise
  l1_dormancy 0 4 core_clk rise
  l1_error - - core_clk rise
  lane0_data 0 1 lane0_clk both
  lane0_frame - - lane0_clk both
  lane1_data 0 1 lane1_clk both
  lane1_frame - - lane1_clk both
} {
  if {$low eq "-"} {
    lappend compared_ports [list $bus $clock $edges]
    continue
  }
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend compared_ports [list $bus\[$bit\] $clock $edges]
  }
}

# Launch and capture edge times, arrival and slack of the worst path that the arguments select
proc worst_path {args} {
  with_output_to_variable text { report_checks {*}$args -digits 3 -format full }
  set edges {}
  set arrival ""
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} { lappend edges $time }
    if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time] && $arrival eq ""} { set arrival $time }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> time]} { set slack $time }
  }
  if {[llength $edges] != 2 || $arrival eq "" || $slack eq ""} { error "no whole path for report_checks $args" }
  list {*}$edges $arrival $slack
}

proc port_figures {file} {
  set channel [open $file w]
  foreach clock [lsort -unique [lmap entry $::compared_ports { lindex $entry 1 }]] {
    puts $channel "clock $clock [get_property [get_clocks $clock] period]"
  }
  foreach entry $::compared_ports {
    lassign $entry port clock edges
    set object [get_ports $port]
    set_clock_uncertainty 0 [get_clocks $clock]
    if {[get_property $object direction] eq "output"} {
      set_load $::compared_load $object
      set_output_delay 0 -clock $clock $object
      foreach delay {max min} {
        lassign [worst_path -to $object -path_delay $delay] launch capture arrival
        puts $channel [format "figure %s clock-to-output %s %.3f" $port $delay [expr {$arrival - $launch}]]
      }
      continue
    }
    set_input_delay 0 -clock $clock $object
    if {$edges eq "both"} {
      set_input_delay 0 -clock $clock -clock_fall -add_delay $object
      set captures {rise fall}
    } else {
      set captures rise
    }
    foreach capture $captures {
      lassign [worst_path -from $object -${capture}_to [get_clocks $clock] -path_delay max] launch capture_time arrival slack
      puts $channel [format "figure %s setup-%s %.3f" $port $capture [expr {$capture_time - $launch - $slack}]]
      lassign [worst_path -from $object -${capture}_to [get_clocks $clock] -path_delay min] launch capture_time arrival slack
      puts $channel [format "figure %s hold-%s %.3f" $port $capture [expr {$launch - $capture_time - $slack}]]
    }
  }
  close $channel
}
