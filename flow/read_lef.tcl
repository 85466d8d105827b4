source [file join [file dirname [info script]] views_common.tcl]
set lef $::env(READ_LEF)
set ports [port_bits [netlist_ports $::env(READ_NETLIST)]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef

# MACRO
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  result macro 0 "no macro $top in $lef"
} else {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  result macro [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0}] \
    [format "%s, class %s, %.3f x %.3f um" $top [$master getType] $width $height]

  # PINS
  # Every port of the netlist is a pin with a shape on a routing layer, and there is no other signal pin
  set shapeless {}
  set layers {}
  set signal_pins 0
  foreach bit $ports {
    set term [$master findMTerm $bit]
    set shapes 0
    if {$term ne "NULL"} {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            incr shapes
            dict set layers [$layer getName] 1
          }
        }
      }
    }
    if {$shapes} { incr signal_pins } else { lappend shapeless $bit }
  }
  set extra {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      set shapes 0
      set supply_layers {}
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          incr shapes
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
      dict set supplies [$term getName] [list [$term getSigType] $shapes [lsort [dict keys $supply_layers]]]
    } elseif {[$term getName] ni $ports} {
      lappend extra [$term getName]
    }
  }
  set text "$signal_pins of [llength $ports] netlist ports on [join [lsort [dict keys $layers]] {, }]"
  if {[llength $shapeless]} { append text ", without shapes: [join [lrange $shapeless 0 4] {, }]" }
  if {[llength $extra]} { append text ", not in the netlist: [join [lrange $extra 0 4] {, }]" }
  result "signal pins" [expr {![llength $shapeless] && ![llength $extra] && $signal_pins > 0}] $text

  set kinds [lsort -unique [lmap {name entry} $supplies { lindex $entry 0 }]]
  set empty [lmap {name entry} $supplies { expr {[lindex $entry 1] ? [continue] : $name} }]
  set text [lmap {name entry} $supplies {
    lassign $entry kind shapes layers
    format "%s (%s, %d shapes on %s)" $name $kind $shapes [join $layers {, }]
  }]
  result "supply pins" [expr {$kinds eq {GROUND POWER} && ![llength $empty]}] [join $text "; "]

  # OBSTRUCTIONS
  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} { dict incr blocked [[$box getTechLayer] getName] }
  }
  set text [lmap layer [lsort -dictionary [dict keys $blocked]] { format "%s %d" $layer [dict get $blocked $layer] }]
  result obstructions [expr {[dict size $blocked] > 0}] [join $text {, }]
}

verdict lef
