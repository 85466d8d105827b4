set stage_input $::env(BUILD_DIR)/synth/$::env(TOP).v
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# Fixed at RTL freeze for the modem floorplan: 7,287 sites by 291 rows, the frozen netlist at 52%
set row_height 0.270
set site_width 0.054
set core_width [expr {7287 * $site_width}]
set core_height [expr {291 * $row_height}]
set margin 1.08
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $design_area / ($core_width * $core_height)}]
if {$utilization > 54.0} { error "the netlist fills [format %.1f $utilization]% of the fixed core" }
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, %.1f%% filled by %.0f um2 of cells and macros" $core_width $core_height $utilization $design_area]

# MACROS
# West to east in data-flow order along the north edge: instance pattern, orientation, gap to the next macro in um.
# All pins are on the west edge, so R0 faces west and MY east; each pin edge faces a channel.
set channel 15.12
set decoder_gap 45.36
set macro_row [list \
  {*u_re_buffer.g_macro*0*      R0 $channel} \
  {*u_re_buffer.g_macro*1*      R0 $channel} \
  {*u_re_buffer.g_macro*2*      R0 $channel} \
  {*u_cce_buffer.*               R0 $channel} \
  {*u_rate_recovery.*            R0 0} \
  {*u_polar_decoder.u_sums.*     MY $channel} \
  {*u_polar_decoder.u_bank_a.*   MY $decoder_gap} \
  {*u_polar_decoder.u_bank_b.*   R0 0}]

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_names [$inst getName] }
}
set row_width 0.0
set row_insts {}
foreach entry $macro_row {
  lassign [subst $entry] pattern orientation gap
  set found [lsearch -all -inline -glob $macro_names $pattern]
  if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] macros: $found" }
  set inst [$block findInst [lindex $found 0]]
  lappend row_insts [list $inst $orientation $gap]
  set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu + $gap}]
}
if {[llength $row_insts] != [llength $macro_names]} { error "the row places [llength $row_insts] of [llength $macro_names] macros" }

# The last macro sits at the east end of the core, flush with the north edge
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_start [expr {$core_right - $row_width}]
if {$row_start < $core_left + 20} { error "the macro row leaves only [expr {$row_start - $core_left}] um for the lanes" }
set x $row_start
foreach entry $row_insts {
  lassign $entry inst orientation gap
  set master [$inst getMaster]
  set y [expr {$core_top - double([$master getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  # Pins are put on their tracks, which can lift the macro past the core's edge: step down a track pitch at a time
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - 0.024}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  set x [expr {$x + double([$master getWidth]) / $dbu + $gap}]
}

# BLOCKAGES
# A gap under 14 um would hold rows without taps, so it is closed. Pin channels are kept for the SRAM pins' buffers: the
# placer would fill them with logic, and routing overflows at their mouths. A soft blockage keeps global placement out and
# lets later repair use them. The decoder's gap holds the processing elements and stays open.
set macros_placed [lsort -real -index 0 [lmap entry $row_insts {
  set box [[lindex $entry 0] getBBox]
  list [$box xMin] [$box xMax] [$box yMin]
}]]
foreach left [lrange $macros_placed 0 end-1] right [lrange $macros_placed 1 end] {
  lassign $left left_min left_max left_bottom
  lassign $right right_min right_max right_bottom
  set width [expr {double($right_min - $left_max) / $dbu}]
  if {$width <= 0 || $width >= $decoder_gap} continue
  set bottom [expr {max($left_bottom, $right_bottom)}]
  set blockage [odb::dbBlockage_create $block $left_max $bottom $right_min [$core yMax]]
  if {$width >= 14} { $blockage setSoft }
}

# ROWS AND TAPS
# Rows stop 2 um short of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# PINS
# Lanes in the west third of the north edge, west of the first macro, in the front end's order, 2 um apart so that each
# pin's capture flops fit under it
set lane_x [expr {$core_left + 10}]
set die_top [expr {$core_top + $margin}]
foreach lane {lane0 lane1} {
  foreach pin [list ${lane}_data\[0\] ${lane}_data\[1\] ${lane}_clk ${lane}_frame ${lane}_rst_n] {
    place_pin -pin_name $pin -layer M5 -location [list $lane_x $die_top] -force_to_die_boundary
    set lane_x [expr {$lane_x + 2.016}]
  }
}
if {$lane_x > min($row_start - 2, $core_left + $core_width / 3)} { error "the lane pins reach past the first macro" }

# L1 on the south edge's east half, APB and scan on its west half, the core clock and reset at its centre. The modem's
# floorplan has these pins where the first layout put them, so each is placed again at its position in the pin table
# (doc/pins.rst, generated from that layout), on M5 with the pin placer's shape.
set south_pins 0
set pin_table [open doc/pins.rst]
while {[gets $pin_table line] >= 0} {
  if {![regexp {^(\S+)\s+(input|output)\s+south\s+(M5)\s+([0-9.]+)\s+([0-9.]+)\s} $line -> pin direction layer x y]} continue
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.024 0.084}
  incr south_pins
}
close $pin_table
# Before the grid, every port of the netlist is a signal pin
set signal_pins [llength [get_ports *]]
if {$south_pins != $signal_pins - 10} { error "the pin table places $south_pins of [expr {$signal_pins - 10}] south pins" }

write_db $build/floorplan/$top.odb
