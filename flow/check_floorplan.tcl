set top $::env(TOP)
set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/place/$top.odb"}]
read_db $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {name ok text} {
  puts "[expr {$ok ? "pass" : "fail"}] $name: $text"
  if {!$ok} { incr ::failures }
}
proc um {value} { expr {double($value) / $::dbu} }

# UTILIZATION
# Cells and macros over the core: 52% at the floorplan, and scan flops and placement buffers add up to five points
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100 * $cell_area / ($core_width * $core_height)}]
result utilization [expr {$utilization >= 51.5 && $utilization <= 57}] [format "%.1f%% of a %.1f x %.1f um core" $utilization $core_width $core_height]
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - 5) < 0.1}] [format "%.2f to 1" $aspect]

# MACROS
# One row flush with the north edge, R0 or MY, each pin edge (west for R0, east for MY) facing at least 14 um
result macros [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
set row [lsort -integer -index 0 [lmap inst $macros { list [[$inst getBBox] xMin] $inst }]]
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard_blockages [$blockage getBBox] }
}
for {set i 0} {$i < [llength $row]} {incr i} {
  set inst [lindex $row $i 1]
  set box [$inst getBBox]
  set name [$inst getName]
  set orientation [$inst getOrient]
  result "orientation $name" [expr {$orientation in {R0 MY}}] $orientation
  set below_edge [um [expr {[$core yMax] - [$box yMax]}]]
  result "north edge $name" [expr {$below_edge >= 0 && $below_edge < 0.05}] [format "%.3f um below the core edge" $below_edge]
  if {$orientation eq "R0"} {
    set facing [expr {$i == 0 ? [$core xMin] : [[[lindex $row $i-1 1] getBBox] xMax]}]
    set channel [list $facing [$box xMin]]
  } else {
    set facing [expr {$i == [llength $row] - 1 ? [$core xMax] : [[[lindex $row $i+1 1] getBBox] xMin]}]
    set channel [list [$box xMax] $facing]
  }
  set width [um [expr {[lindex $channel 1] - [lindex $channel 0]}]]
  set blocked 0
  foreach blockage $hard_blockages {
    if {[$blockage xMin] < [lindex $channel 1] && [$blockage xMax] > [lindex $channel 0] && [$blockage yMax] > [$box yMin]} { set blocked 1 }
  }
  result "pin channel $name" [expr {$width >= 14 && !$blocked}] [format "%.1f um%s" $width [expr {$blocked ? ", blocked" : ""}]]
}

# KEEP-OUTS
# No standard cell over a macro or a hard blockage
set keep_outs [concat $hard_blockages [lmap inst $macros { $inst getBBox }]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    if {[$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin] && [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin]} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] at [format "%.1f %.1f" [um [$box xMin]] [um [$box yMin]]]" }
      break
    }
  }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells over macros or hard blockages"

# PINS
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set first_macro [um [[[lindex $row 0 1] getBBox] xMin]]
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : "east"}]
  list $edge [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set lane_order {}
foreach lane {lane0 lane1} {
  lappend lane_order ${lane}_data\[0\] ${lane}_data\[1\] ${lane}_clk ${lane}_frame
}
set lane_places [lmap name $lane_order { pin_place $name }]
set lanes_ok [expr {[llength [lsearch -all -inline -not -glob $lane_places north*]] == 0}]
set xs [lmap place $lane_places { lindex $place 1 }]
set west_end [expr {min($first_macro, [um [$die xMax]] / 3)}]
set lanes_ok [expr {$lanes_ok && $xs eq [lsort -real $xs] && [tcl::mathfunc::max {*}$xs] < $west_end}]
result "lane pins" $lanes_ok "north edge, x from [format %.1f [lindex $xs 0]] to [format %.1f [lindex $xs end]] um, in order, west of [format %.1f $west_end] um"

# Capture flops within 10 um of their lane pins
set far {}
foreach name [lsearch -all -inline -regexp $lane_order {data|frame}] {
  set bterm [$block findBTerm $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach term [[$bterm getNet] getITerms] {
    if {[[$term getMTerm] getName] ne "D"} continue
    set box [[$term getInst] getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
    if {$distance > 10} { lappend far "[[$term getInst] getName] [format %.1f $distance] um" }
  }
}
result "capture flops" [expr {![llength $far]}] [expr {[llength $far] ? "far from their pins: [join $far {, }]" : "within 10 um of their lane pins"}]

foreach {group pattern side test} {
  L1 l1_* south {$x > $centre}
  APB apb_* south {$x < $centre}
  scan scan_* south {$x < $centre}
  core {core_clk core_rst_n} south {abs($x - $centre) < 5}
} {
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach p $pattern { if {[string match $p $name]} { set matched 1 } }
    if {!$matched} continue
    lassign [pin_place $name] edge x
    if {$edge ne $side || ![expr $test]} { lappend wrong $name }
  }
  result "$group pins" [expr {![llength $wrong]}] [expr {[llength $wrong] ? "misplaced: [join $wrong]" : "on the $side edge"}]
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
  }
}
set high [lsearch -all -inline -regexp [dict keys $pin_layers] {^M(8|9)$}]
result "routing layers" [expr {$top_layer eq "M7" && ![llength $high]}] "signals up to $top_layer, pins on [join [lsort [dict keys $pin_layers]]]"

# SCAN
# Every flop is a scan flop whose enable, like every clock gate's test enable, is scan_en through buffers alone

# The input port behind a net, its buffers and pairs of inverters, or nothing
proc source_port {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [expr {$inverted ? "" : [[lindex $ports 0] getName]}] }
    set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {$driver eq ""} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain {}
set loose {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} { lappend plain [$inst getName] }
  if {[regexp {^(SDF|ICG)} $master]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend loose [$inst getName] }
    if {[string match SDF* $master]} { incr scan_flops }
  }
}
result "scan flops" [expr {![llength $plain] && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
result "scan enables" [expr {![llength $loose]}] "[llength $loose] not on scan_en[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

puts "FLOORPLAN CHECK [expr {$failures ? "FAIL ($failures)" : "PASS"}] on $design"
if {$failures} { exit 1 }
