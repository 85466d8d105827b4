source [file join [file dirname [info script]] layout.tcl]

# CELLS AND MACROS
set cell_count 0
set cell_area 0.0
set tap_count 0
set tap_area 0.0
set left_out 0
set slvt 0
set macro_area 0.0
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr macro_masters [$master getName]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr tap_count
    set tap_area [expr {$tap_area + $area}]
  } elseif {[physical_only $master]} {
    incr left_out
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
item [expr {$cell_count ? "pass" : "fail"}] cells [format "%d standard cells of %.1f um2, and %d taps of %.1f um2; %d fill and decap cells left out" \
  $cell_count $cell_area $tap_count $tap_area $left_out]

set macro_count [tcl::mathop::+ 0 {*}[dict values $macro_masters]]
set listing [join [lmap {name count} $macro_masters { string cat "$count $name" }] ", "]
item [expr {$macro_count == 8 ? "pass" : "fail"}] macros [format "%d SRAMs of %.1f um2 (%s), 8 expected" $macro_count $macro_area $listing]

# CORE
# The core is the span of the placement rows
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
item [expr {$core_area > 0 ? "pass" : "fail"}] core [format "%.1f x %.1f um, %.1f um2" $core_width $core_height $core_area]

# UTILIZATION
# Standard cells with taps and the macros, over the core. It can only grow from the 52% at which the floorplan
# sized the core, so a lower figure means a core drawn too large or cells lost.
if {$core_area > 0} {
  set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  item [expr {$utilization >= 52 && $utilization < 100 ? "pass" : "fail"}] utilization \
    [format "%.1f%% of the core (from 52%% up to 100%%); %.1f%% without taps" $utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]]
} else {
  item fail utilization "no core rows"
}

# THRESHOLD VOLTAGE
if {$cell_count} {
  set share [expr {100.0 * $slvt / $cell_count}]
  item [expr {$share <= 32 ? "pass" : "fail"}] slvt [format "%d of %d standard cells (%.1f%%), at most 32%%" $slvt $cell_count $share]
} else {
  item fail slvt "no standard cells"
}

finish
