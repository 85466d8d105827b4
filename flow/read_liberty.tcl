source [file join [file dirname [info script]] views_common.tcl]
set liberty $::env(READ_LIBERTY)
set work $::env(READ_WORK)
set ports [netlist_ports $::env(READ_NETLIST)]

read_liberty $liberty
set cell [get_lib_cells -quiet */$top]
result cell [expr {[llength $cell] == 1}] "[llength $cell] cell named $top in $liberty"
if {[llength $cell] == 1} {
  report_lib_cell [get_full_name $cell]

  # WRAPPER
  # A module with the block's ports around one instance of the block, linked with its abstract and its model
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module ${top}_wrapper ([join [lmap port $ports { lindex $port 0 }] {, }]);"
  foreach port $ports {
    lassign $port name direction width
    puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $wrapper "  $top block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(READ_LEF)
  read_verilog $work/wrapper.v
  link_design ${top}_wrapper

  set bits [port_bits $ports]
  set missing [lmap bit $bits { expr {[llength [get_pins -quiet block/$bit]] ? [continue] : $bit} }]
  set text "[expr {[llength $bits] - [llength $missing]}] of [llength $bits] netlist ports linked"
  if {[llength $missing]} { append text ", missing: [join [lrange $missing 0 4] {, }]" }
  result pins [expr {![llength $missing] && [llength $bits]}] $text

  # MODEL FIGURES
  # The block's clocks on the wrapper's ports. They are propagated, as at the top once its tree is built: ideal clocks
  # would move the model's edges back by the latency of the block's own trees.
  set figures [open $::env(BLOCK_FIGURES)]
  foreach line [split [read $figures] "\n"] {
    if {[regexp {^clock (\S+) (\S+)$} $line -> clock period]} {
      create_clock -name $clock -period $period [get_ports $clock]
    }
  }
  close $figures
  set_propagated_clock [all_clocks]

  # The block's own derates, as the top applies them to the model's cell. Its delay arcs carry none, while its setup
  # and hold arcs already include them.
  set constraints [open $::env(READ_DERATES)]
  set derates 0
  foreach line [split [read $constraints] "\n"] {
    if {[regexp {^set_timing_derate -(early|late) -cell_delay [\d.]+$} [string trim $line]]} {
      eval $line
      incr derates
    }
  }
  close $constraints
  result derates [expr {$derates == 2}] \
    "$derates cell delay derates from $::env(READ_DERATES), an early and a late one expected"

  port_figures $::env(MODEL_FIGURES)
  set written [open $::env(MODEL_FIGURES)]
  set figures [regexp -all -line {^figure } [read $written]]
  close $written
  result figures [expr {$figures > 0}] "$figures figures of [llength $compared_ports] ports timed through the model"
}

verdict liberty
