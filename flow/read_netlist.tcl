source [file join [file dirname [info script]] views_common.tcl]
set netlist $::env(READ_NETLIST)
set spef $::env(READ_SPEF)

read_corner $::env(CORNER)
read_cell_layouts
read_verilog $netlist
link_design $top
set cells [llength [get_cells *]]
result netlist [expr {$cells > 0}] "$cells cells in $netlist"

read_spef $spef

# ANNOTATION
# Only a driver whose net has no load may lack parasitics, since extraction skips such nets
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text]
set unannotated {}
set listing 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} { set listing 1; continue }
  if {[regexp {^Found} $line]} { set listing 0; continue }
  if {$listing && [string trim $line] ne ""} { lappend unannotated [string trim $line] }
}
if {[llength $counts] != 6} {
  result annotation 0 "no counts in the annotation report"
} else {
  lassign $counts - whole - - partial -
  set dangling 0
  set loaded {}
  foreach name $unannotated {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : "NULL"}]
    set loads 0
    if {$net ne "NULL" && [llength $net]} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $pin] && !$loads} { incr dangling } else { lappend loaded $name }
  }
  set text "$whole drivers without parasitics, $dangling of them with no load, $partial partly annotated"
  if {[llength $loaded]} { append text ", with loads: [join [lrange $loaded 0 4] {, }]" }
  result annotation [expr {$partial == 0 && [llength $unannotated] == $whole && ![llength $loaded]}] $text
}

verdict netlist
