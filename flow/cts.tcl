set stage_input $::env(BUILD_DIR)/stitch/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
read_sdc constraints/func.sdc
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM is clocked through its own clock gate, enabled by its chip enable. The tree builder would put the gates
# and SRAMs on a macro tree of their own, clocked well before the registers, so the gates come off the tree here and
# are hung on it by hand after it is built. A gate that sits behind a unit's clock gate is hung below that gate again.
set sram_gates {}
set sram_roots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "[$inst getName] is not clocked through a clock gate"
  }
  set gate [$gate getInst]
  dict set sram_gates $inst $gate
  set source [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
    dict set sram_roots $inst [$source getInst]
  } else {
    dict set sram_roots $inst ""
  }
  [$gate findITerm CLK] disconnect
}

# LANE CAPTURE FLOPS
# Each lane's six capture flops and its scan lockup latch get a branch of their own straight from the clock pin,
# apart from the deserializer and FIFO tree, so that their insertion stays short and even
set capture_flops {}
foreach lane {lane0 lane1} {
  set flops {}
  foreach port [list ${lane}_data\[0\] ${lane}_data\[1\] ${lane}_frame] {
    set port_net [[$block findBTerm $port] getNet]
    set nets [list $port_net]
    foreach term [$port_net getITerms] {
      if {[string match BUF* [[[$term getInst] getMaster] getName]]} { lappend nets [[[$term getInst] findITerm Y] getNet] }
    }
    foreach net $nets {
      foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "D" && [string match SDF* [[[$term getInst] getMaster] getName]]} {
          lappend flops [$term getInst]
        }
      }
    }
  }
  if {[llength $flops] != 6} { error "$lane has [llength $flops] capture flops, not six" }
  lappend flops [$block findInst ${lane}_lockup]
  foreach flop $flops { [$flop findITerm CLK] disconnect }
  dict set capture_flops $lane $flops
}

# TREES
# LVT buffers throughout; the skew bound keeps room for the SRAM pins, which hang one level early
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 40

proc tree_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]}
}

proc output_net {inst} { [$inst findITerm Y] getNet }

proc distance {box_a box_b} {
  expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}
}

# SRAM CLOCK BRANCHES
# Each SRAM clock pin sits at the macro's north corner, some 45 um from the logic band, and its input is heavy. The
# SRAM's clock gate sits beside a tree buffer and drives the long wire into a pin buffer at the macro's corner, which
# drives the pin, so the whole branch switches only in cycles that access the SRAM. The tree buffer is chosen so that
# the pin sees the clock 20 ps before the registers' mean at the slow corner: the SRAMs' 50 ps hold is then met by
# the clock rather than by buffers at their inputs, inside the 40 ps that the skew budget allows. The tap is chosen
# for the pin's arrival alone, so the gate can sit far from its chip enable's driver. Its enable is checked after
# timing repair instead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals [lmap pin [all_registers -clock core_clk -clock_pins] { get_property $pin arrival_max_rise }]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$register_mean - 20.0}]

proc buffers_below {net} {
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal] || ![tree_buffer [$term getInst]]} continue
        lappend buffers [$term getInst]
        lappend next [output_net [$term getInst]]
      }
    }
    set nets $next
  }
  return $buffers
}

set free_buffers [buffers_below [[$block findBTerm core_clk] getNet]]

proc tap_arrival {inst} { get_property [get_pins [$inst getName]/Y] arrival_max_rise }

proc hang_gate {gate tap} {
  set input [$gate findITerm CLK]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [output_net $tap]
  set tap_box [$tap getBBox]
  $gate setLocation [$tap_box xMax] [$tap_box yMin]
  $gate setPlacementStatus PLACED
  estimate_parasitics -placement
}

set sram_index 0
dict for {inst gate} $sram_gates {
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ? [$macro_box xMin] - 3000 : [$macro_box xMax] + 500}]
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] sram_clock_pin_buffer_$sram_index]
  $pin_buffer setLocation $pin_x [expr {[$pin_box yMin] - 1000}]
  $pin_buffer setPlacementStatus PLACED
  set long_net [[$gate findITerm GCLK] getNet]
  set pin_net [odb::dbNet_create $block sram_clock_$sram_index]
  foreach net [list $long_net $pin_net] { $net setSigType CLOCK }
  [$inst findITerm clk] disconnect
  [$pin_buffer findITerm A] connect $long_net
  [$pin_buffer findITerm Y] connect $pin_net
  [$inst findITerm clk] connect $pin_net

  set enable_box [[[[[$gate findITerm ENA] getNet] getFirstOutput] getInst] getBBox]
  set unit_gate [dict get $sram_roots $inst]
  if {$unit_gate eq ""} {
    set tree_buffers $free_buffers
  } else {
    set tree_buffers [buffers_below [[$unit_gate findITerm GCLK] getNet]]
  }
  if {![llength $tree_buffers]} { error "no tree buffer below [$unit_gate getName]" }

  # The branch is taken as a fixed delay and a wire that grows with the square of its length. Its fixed part is
  # corrected from the measured arrival until the pin lies within 8 ps of the target, at most eight times, and the
  # tap that came nearest is kept.
  set fixed_delay 47.0
  set wire_delay 0.0017
  set tap ""
  set tried {}
  for {set round 0} {$round < 8} {incr round} {
    set best ""
    set best_error ""
    foreach candidate $tree_buffers {
      set span [expr {[distance [$candidate getBBox] $pin_box] / 1000.0}]
      set error [expr {abs([tap_arrival $candidate] + $fixed_delay + $wire_delay * $span * $span - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best ne $tap} {
      set tap $best
      hang_gate $gate $tap
    }
    set sram_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    dict set tried $tap [expr {abs($sram_arrival - $target)}]
    if {abs($sram_arrival - $target) < 8.0} break
    set span [expr {[distance [$tap getBBox] $pin_box] / 1000.0}]
    set fixed_delay [expr {$sram_arrival - [tap_arrival $tap] - $wire_delay * $span * $span}]
  }
  set nearest [lindex [lsort -real -stride 2 -index 1 $tried] 0]
  if {$nearest ne $tap} {
    set tap $nearest
    hang_gate $gate $tap
    set sram_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  }
  puts [format "clock: %s through %s from %s, %.1f ps against %.1f for the registers, enable %.1f um away" \
    [$inst getName] [$gate getName] [$tap getName] $sram_arrival $register_mean [expr {[distance [$gate getBBox] $enable_box] / 1000.0}]]
  if {$sram_arrival > $register_mean || $sram_arrival < $register_mean - 40.0} {
    error "[$inst getName] is clocked outside the 40 ps before the registers' mean"
  }
  incr sram_index
}

# Capture branches: one buffer a lane, centred on its flops and latch
foreach lane {lane0 lane1} {
  set flops [dict get $capture_flops $lane]
  set x 0
  set y 0
  foreach flop $flops {
    set box [$flop getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] ${lane}_capture_clock_buffer]
  $buffer setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${lane}_capture_clock]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$block findBTerm ${lane}_clk] getNet]
  [$buffer findITerm Y] connect $branch
  foreach flop $flops { [$flop findITerm CLK] connect $branch }
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets now count from the registers' mean clock arrival, so the constraints are read again
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# scan_en and scan_mode are constant in this mode, and the repair would leave their trees' slew alone
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 10

# Hold margin: on the routed layout of fec1355 the placement estimate read hold at most 2.9 ps better than extraction
# at register inputs, and worse at SRAM inputs, so 3 ps covers it. The platform's delay cells are let in for hold
# alone, since one of them stands for two or three buffers.
unset_dont_use [get_lib_cells HB*xp67*]
repair_timing -hold -hold_margin 3
set_dont_use [get_lib_cells HB*xp67*]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement

# Each SRAM gate's enable must keep 50 ps of setup at the slow corner, since its clock comes early
dict for {inst gate} $sram_gates {
  set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  puts [format "clock: enable of %s, setup slack %.1f ps" [$gate getName] $enable_slack]
  if {$enable_slack < 50.0} { error "[$gate getName] enable has $enable_slack ps of setup, under 50" }
}
report_clock_skew
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/cts/$top.odb
write_def $build/cts/$top.def
write_verilog $build/cts/$top.v
