set stage_input $::env(BUILD_DIR)/place/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {value} { expr {double($value) / $::dbu} }
proc in_dbu {microns} { expr {round($microns * $::dbu)} }

proc utilization {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [[ord::get_db_block] getCoreArea]
  expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}
}
set utilization_before [utilization]

# KEEP-OUTS
# Macros with the rows' 2 um halo, the pin channels, any fence, and each lane's capture zone, the top 10 um of rows
# within 10 um of its pins, where the capture flops and their short clock branch sit
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
set keep_outs {}
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  lappend keep_outs [list [expr {$x0 - [in_dbu 2]}] [expr {$y0 - [in_dbu 2]}] [expr {$x1 + [in_dbu 2]}] $y1]
}
foreach blockage [$block getBlockages] {
  lappend keep_outs [corners [$blockage getBBox]]
  if {[$blockage isSoft]} { lappend channels [corners [$blockage getBBox]] }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend keep_outs [corners $box] }
}
foreach lane {lane0 lane1} {
  set xs {}
  foreach port [list ${lane}_data\[0\] ${lane}_data\[1\] ${lane}_clk ${lane}_frame] {
    lassign [corners [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] x0 y0 x1 y1
    lappend xs $x0 $x1
  }
  lappend keep_outs [list [expr {[tcl::mathfunc::min {*}$xs] - [in_dbu 10]}] [expr {[$core yMax] - [in_dbu 10]}] \
    [expr {[tcl::mathfunc::max {*}$xs] + [in_dbu 10]}] [$core yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# UNITS
# Only the registers keep their unit's instance path in the flat netlist
set units {
  u_apb_regs control
  u_occasion_control control
  u_pilot_estimator estimator
  u_polar_decoder decoder
  u_rate_recovery rate
  u_demodulator demodulator
  u_lane0 lanes
  u_lane1 lanes
  u_re_buffer buffer
  u_field_extract extraction
}

proc sequential {inst} { expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} }

# The arm check is combinational and unnamed, so it is taken as the cone in front of the refusal and error flops
set cone_front {}
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs\.(arm_refusal|apb_pslverr)} [$inst getName]]} { lappend cone_front [[$inst findITerm D] getNet] }
}
if {![llength $cone_front]} { error "no refusal or error flops in u_apb_regs" }
set arm_check [dict create]
set seen_nets [dict create]
while {[llength $cone_front]} {
  set next {}
  foreach net $cone_front {
    if {[dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [sequential [$driver getInst]]} continue
    set inst [$driver getInst]
    dict set arm_check [$inst getName] $inst
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend next [$term getNet] }
    }
  }
  set cone_front $next
}

# CLUSTER SITES
# Four clusters on a 12 by 10 um square around the APB registers, occasion control and arm check, where both releases'
# ECOs landed, then one at the centre of the logic of each tile of a 12 by 3 grid that holds at least 300 cells
set control_xs {}
set control_ys {}
set tile_columns 12
set tile_rows 3
set tile_width [expr {double([$core dx]) / $tile_columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set tile_count [dict create]
set tile_x [dict create]
set tile_y [dict create]
set tile_registers [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {[inside $x $y $channels]} continue
  lappend logic [list $x $y [$inst getName]]
  set tile [list [expr {int(($x - [$core xMin]) / $tile_width)}] [expr {int(($y - [$core yMin]) / $tile_height)}]]
  dict incr tile_count $tile
  dict incr tile_x $tile $x
  dict incr tile_y $tile $y
  set prefix [lindex [split [$inst getName] .] 0]
  if {[dict exists $units $prefix] && [sequential $inst]} {
    set unit [dict get $units $prefix]
    dict incr tile_registers [list $tile $unit]
    if {$unit eq "control"} {
      lappend control_xs $x
      lappend control_ys $y
    }
  }
  if {[dict exists $arm_check [$inst getName]]} {
    lappend control_xs $x
    lappend control_ys $y
  }
}
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
set control_x [median $control_xs]
set control_y [median $control_ys]
puts [format "spares: arm check of %d cells, control centre at %.1f %.1f um" [dict size $arm_check] [um $control_x] [um $control_y]]

set clusters {}
foreach dx {-6 6} {
  foreach dy {-5 5} {
    lappend clusters [list control [expr {$control_x + [in_dbu $dx]}] [expr {$control_y + [in_dbu $dy]}]]
  }
}
set control_clusters $clusters
for {set column 0} {$column < $tile_columns} {incr column} {
  for {set row 0} {$row < $tile_rows} {incr row} {
    set tile [list $column $row]
    if {![dict exists $tile_count $tile] || [dict get $tile_count $tile] < 300} continue
    set count [dict get $tile_count $tile]
    set x [expr {round(double([dict get $tile_x $tile]) / $count)}]
    set y [expr {round(double([dict get $tile_y $tile]) / $count)}]
    set near 0
    foreach cluster $control_clusters {
      if {abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2]) < $tile_width / 2} { set near 1 }
    }
    if {$near} continue
    set region logic
    set most 0
    foreach unit [lsort -unique [dict values $units]] {
      set key [list $tile $unit]
      if {[dict exists $tile_registers $key] && [dict get $tile_registers $key] > $most} {
        set most [dict get $tile_registers $key]
        set region $unit
      }
    }
    lappend clusters [list $region $x $y]
  }
}

# SPARE CELLS
# A few gates of the kinds that both ECOs used most, one scan flop (two near the control registers) and the cluster's
# own tie cells
set mix {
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
}

set clock_net [[$block findBTerm core_clk] getNet]

set spares {}
set planned [dict create]
set index 0
foreach cluster $clusters {
  lassign $cluster region x y
  set prefix [format "spare_%02d_%s" $index $region]
  set cells $mix
  if {$region eq "control"} { dict incr cells SDFHx1_ASAP7_75t_R }

  # Two rows for the cluster, moved south out of any keep-out, since every keep-out reaches the north edge
  set width 0
  dict for {master count} $cells { incr width [expr {$count * [[$db findMaster $master] getWidth]}] }
  set half_width [expr {$width / 4 + [in_dbu 2]}]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach keep_out $keep_outs {
      lassign $keep_out x0 y0 x1 y1
      if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + [in_dbu 3] > $y0 && $y - [in_dbu 3] < $y1} {
        set y [expr {$y0 - [in_dbu 3]}]
      }
    }
  }
  set x [expr {[$core xMin] + round(double($x - $width / 4 - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]

  set low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tielox1_0]
  set high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] ${prefix}_tiehix1_0]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  [$low findITerm L] connect $low_net
  set members [list $low $high]
  dict for {master count} $cells {
    set code [string tolower [lindex [split $master _] 0]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${code}_$copy]
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        $term connect [expr {[[$term getMTerm] getSigType] eq "CLOCK" ? $clock_net : $low_net}]
      }
      lappend members $inst
    }
  }
  $low_net setDoNotTouch 1

  set column_x $x
  set row 0
  foreach inst $members {
    if {$row == 0 && $column_x - $x >= $width / 2} {
      set row 1
      set column_x $x
    }
    $inst setOrient R0
    $inst setLocation $column_x [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    dict set planned [$inst getName] [list $column_x [expr {$y + $row * $row_height}]]
    incr column_x [[$inst getMaster] getWidth]
    lappend spares $inst
  }
  incr index
}
global_connect

# LEGALIZATION
# Only the spares may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# REPORTS
set moved 0
set centres [dict create]
foreach inst $spares {
  lassign [$inst getLocation] x y
  lassign [dict get $planned [$inst getName]] planned_x planned_y
  set moved [expr {max($moved, abs($x - $planned_x) + abs($y - $planned_y))}]
  regexp {^(spare_[0-9]+_[a-z]+)_} [$inst getName] -> cluster
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  dict lappend centres $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set by_region [dict create]
dict for {cluster points} $centres {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  dict set centres $cluster [list $x $y]
  dict incr by_region [lindex [split $cluster _] 2]
  puts [format "spares: %s at %.1f %.1f um, %d cells" $cluster [um $x] [um $y] [llength $points]]
}

# Reach: every cell outside the pin channels must lie within 40 um of a cluster
set reach 0
set farthest ""
foreach cell $logic {
  lassign $cell x y name
  set nearest ""
  dict for {cluster centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest $name
  }
}

set utilization_after [utilization]
set standard_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} { incr standard_cells }
}
puts [format "spares: %d cells in %d clusters (%s), %.2f%% of %d standard cells" [llength $spares] [dict size $centres] \
  [join [lmap {region count} $by_region { string cat "$region $count" }] ", "] [expr {100.0 * [llength $spares] / $standard_cells}] $standard_cells]
puts [format "spares: moved at most %.2f um by legalization, every cell within %.1f um of a cluster (farthest %s)" [um $moved] [um $reach] $farthest]
puts [format "spares: utilization %.2f%% before, %.2f%% after" $utilization_before $utilization_after]
if {[um $reach] > 40} { error "[format %.1f [um $reach]] um from $farthest to the nearest spare cluster, over 40" }
if {$utilization_after > 57} { error "the spares take the utilization to [format %.2f $utilization_after]%, over the floorplan's 57%" }

write_db $build/spares/$top.odb
write_def $build/spares/$top.def
write_verilog $build/spares/$top.v
