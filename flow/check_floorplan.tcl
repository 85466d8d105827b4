set top $::env(TOP)
set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/spares/$top.odb"}]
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
# Cells and macros over the core: 52% at the floorplan, and scan flops, placement buffers and spare cells add up to
# five points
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
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} { lappend plain [$inst getName] }
  if {[regexp {^(SDF|ICG)} $master]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend loose [$inst getName] }
    if {[string match SDF* $master]} { incr scan_flops }
  }
}
result "scan flops" [expr {![llength $plain] && $scan_flops > 0}] "$scan_flops scan flops, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
result "scan enables" [expr {![llength $loose]}] "[llength $loose] not on scan_en[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

# SPARES
# Clusters for metal-only ECOs, each with the planned mix, four at the control registers with a second flop and the
# rest spread so that every cell outside the pin channels lies within 40 um of one
set spare_mix {
  INVx1_ASAP7_75t_R 3
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1
  AO221x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
}
set clusters [dict create]
set standard_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {^(spare_[0-9]+_[a-z]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  } else {
    lappend standard_cells $inst
  }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {cluster insts} $clusters { llength $insts }]]
set share [expr {100.0 * $spare_count / ($spare_count + [llength $standard_cells])}]
result "spare count" [expr {$share >= 0.5 && $share <= 1.0}] [format "%d cells in %d clusters, %.2f%% of the standard cells (0.5 to 1%%)" \
  $spare_count [dict size $clusters] $share]

set wrong_mix {}
set regions [dict create]
dict for {cluster insts} $clusters {
  set region [lindex [split $cluster _] 2]
  dict incr regions $region
  set expected $spare_mix
  if {$region eq "control"} { dict incr expected SDFHx1_ASAP7_75t_R }
  set found [dict create]
  foreach inst $insts { dict incr found [[$inst getMaster] getName] }
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$want != $have} { lappend wrong_mix "$cluster $have $master, $want planned" }
  }
}
result "spare mix" [expr {![llength $wrong_mix] && [dict size $clusters]}] \
  [expr {[llength $wrong_mix] ? [join [lrange $wrong_mix 0 4] "; "] : "every cluster as planned"}]
set region_counts [dict create control 0 decoder 0 estimator 0]
dict for {region count} $regions { dict set region_counts $region $count }
result "spare regions" [expr {[dict get $region_counts control] == 4 && [dict get $region_counts decoder] && [dict get $region_counts estimator]}] \
  [join [lmap {region count} $region_counts { string cat "$region $count" }] ", "]

# Reach, keep-outs and ties
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend channels [corners [$blockage getBBox]] }
}
set spare_keep_outs $channels
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend spare_keep_outs [corners $box] }
}
foreach name [lsearch -all -inline -regexp $lane_order {data|frame|clk}] {
  set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend spare_keep_outs [list [expr {[$pin xMin] - 10 * $dbu}] [expr {[$core yMax] - 10 * $dbu}] [expr {[$pin xMax] + 10 * $dbu}] [$core yMax]]
}
proc within {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

set centres {}
set intruders {}
dict for {cluster insts} $clusters {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[within [lindex $xs end] [lindex $ys end] $spare_keep_outs]} { lappend intruders [$inst getName] }
  }
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
result "spare keep-outs" [expr {![llength $intruders]}] [expr {[llength $intruders] ? \
  "[llength $intruders] in a pin channel, fence or lane capture zone: [lrange $intruders 0 4]" : "none in a pin channel, fence or lane capture zone"}]

set reach 0
set farthest ""
if {[llength $centres]} {
  foreach inst $standard_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[within $x $y $channels]} continue
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]]
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [$inst getName]
    }
  }
}
result "spare reach" [expr {[llength $centres] && [um $reach] <= 40}] [format "every cell outside the pin channels within %.1f um of a cluster (40 um), farthest %s" [um $reach] $farthest]

set clock_net [[$block findBTerm core_clk] getNet]
set floating {}
set loaded {}
set flop_faults {}
set touchable {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {![$inst isDoNotTouch]} { lappend touchable [$inst getName] }
    set master [[$inst getMaster] getName]
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      set net [$term getNet]
      if {[$term isOutputSignal]} {
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { lappend loaded "[$inst getName]/$pin" }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          if {![string match TIE* $master] || ![string match ${cluster}_* [[$load getInst] getName]]} { lappend loaded "[$inst getName]/$pin" }
        }
        if {[string match TIE* $master] && ![$net isDoNotTouch]} { lappend touchable [$net getName] }
        continue
      }
      if {![$term isInputSignal]} continue
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      set tie [expr {$driver eq "NULL" || ![string match ${cluster}_* [[$driver getInst] getName]] ? "" : [[[$driver getInst] getMaster] getName]}]
      if {$pin eq "CLK"} {
        if {$net ne $clock_net} { lappend flop_faults "[$inst getName]/CLK not on core_clk" }
        continue
      }
      if {$pin in {SE SI}} {
        if {![string match TIELO* $tie]} { lappend flop_faults "[$inst getName]/$pin not tied low" }
      } elseif {![string match TIE* $tie]} {
        lappend floating "[$inst getName]/$pin"
      }
    }
  }
}
result "spare inputs" [expr {![llength $floating]}] [expr {[llength $floating] ? \
  "[llength $floating] not on a tie cell of their cluster: [lrange $floating 0 4]" : "every input on a tie cell of its cluster"}]
result "spare outputs" [expr {![llength $loaded]}] [expr {[llength $loaded] ? \
  "[llength $loaded] loaded: [lrange $loaded 0 4]" : "no output loaded but the tie cells' own"}]
result "spare flops" [expr {![llength $flop_faults]}] [expr {[llength $flop_faults] ? \
  [join [lrange $flop_faults 0 4] "; "] : "clocked by core_clk, scan enable and scan input tied low"}]
result "spare dont_touch" [expr {![llength $touchable]}] [expr {[llength $touchable] ? \
  "[llength $touchable] cells or tie nets not held: [lrange $touchable 0 4]" : "every spare and tie net held"}]

puts "FLOORPLAN CHECK [expr {$failures ? "FAIL ($failures)" : "PASS"}] on $design"
if {$failures} { exit 1 }
