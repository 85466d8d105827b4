# usage: tclsh checks/pin_intent.tcl FLOORPLAN PORTS DIE_TOP CORE_LEFT CORE_RIGHT CORE_TOP ROW_START
# Runs the PINS section of the floorplan script against stand-ins for the placer's commands, which print what each
# pin was meant to get instead of placing it
lassign $argv floorplan ports_file die_top core_left core_right core_top row_start
set file [open $ports_file]
set ports [split [string trim [read $file]] "\n"]
close $file
set file [open $floorplan]
set script [read $file]
close $file
if {![regexp {\n# PINS\n(.*?)\nwrite_db } $script -> section]} {
  puts stderr "no PINS section ending before write_db in $floorplan"
  exit 1
}

# The floorplan's own figures, taken from the layout
set margin [expr {$die_top - $core_top}]
set core_width [expr {$core_right - $core_left}]

# STAND-INS
proc option {arguments name} {
  set at [lsearch -exact $arguments $name]
  expr {$at < 0 ? "" : [lindex $arguments $at+1]}
}

proc get_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $::ports $pattern]
    if {![llength $matched]} { error "get_ports $pattern matches no port" }
    lappend found {*}$matched
  }
  return $found
}

proc place_pin {args} {
  lassign [option $args -location] x y
  puts "fixed [option $args -pin_name] [option $args -layer] $x $y"
}

proc set_io_pin_constraint {args} {
  if {![regexp {^(top|bottom|left|right):([-\d.]+)-([-\d.]+)$} [option $args -region] -> side low high]} {
    error "unread region [option $args -region]"
  }
  set order [expr {"-order" in $args}]
  set index 0
  foreach pin [option $args -pin_names] {
    puts "region $pin $side $low $high [expr {$order ? $index : -1}]"
    incr index
  }
}

proc place_pins {args} {
  puts "layers [option $args -hor_layers] [option $args -ver_layers]"
}

eval $section
