set stage_input $::env(BUILD_DIR)/stitch/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
read_sdc constraints/func.sdc
estimate_parasitics -placement

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers. Their clock
# pins come off the tree here and go back on it after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend sram_clocks $inst [$clock_pin getNet]
  $clock_pin disconnect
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

# Each SRAM gets a strong buffer of its own beside the nearest buffer two levels above the register leaves, fed from
# that buffer's input. It drives the long wire to the macro's pin itself and so sees the clock about when the
# registers do, a stage ahead of them less its wire.
set sram_index 0
foreach {inst root} $sram_clocks {
  set pin_box [[$inst findITerm clk] getBBox]
  set leaf_drivers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        if {![tree_buffer $load]} continue
        set output [[$load findITerm Y] getNet]
        set feeds_buffers 0
        set feeds_registers 0
        foreach sink [$output getITerms] {
          if {![$sink isInputSignal]} continue
          if {[tree_buffer [$sink getInst]]} { set feeds_buffers 1 }
          if {[string match SDF* [[[$sink getInst] getMaster] getName]]} { set feeds_registers 1 }
        }
        if {$feeds_buffers} { lappend next $output }
        if {$feeds_registers} { lappend leaf_drivers $load }
      }
    }
    set nets $next
  }
  set parents {}
  foreach driver $leaf_drivers {
    foreach term [[[$driver findITerm A] getNet] getITerms] {
      if {[$term isOutputSignal] && [tree_buffer [$term getInst]] && [$term getInst] ni $parents} { lappend parents [$term getInst] }
    }
  }
  set source $root
  set place [list [$pin_box xMin] [$pin_box yMin]]
  set best ""
  foreach parent $parents {
    set box [$parent getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set source [[$parent findITerm A] getNet]
      set place [list [$box xMax] [$box yMin]]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_buffer_$sram_index]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clock_$sram_index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch
  [$inst findITerm clk] connect $branch
  puts "clock: [$inst getName] from [$source getName]"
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
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/cts/$top.odb
write_def $build/cts/$top.def
write_verilog $build/cts/$top.v
