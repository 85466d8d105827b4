set stage_input $::env(ECO_START)
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
file mkdir $::env(BUILD_DIR)/final

# PATCH NETLIST
# patch_ports and patch_cells: the synthesized logic that the changed RTL adds
source $::env(ECO_PATCH)
set start_cells [llength [$block getInsts]]

# NETS OF THE RELEASED LAYOUT
# Registers go by their RTL names. The flops have only an inverted output, which the patch takes as it is.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_apb_regs|u_apb_reset)\.([^$]+)\$} $name -> unit register]} {
    dict lappend registers $unit.$register $inst
  }
}
proc register_output {registers name} {
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [[[lindex [dict get $registers $name] 0] findITerm QN] getNet]
}

# An input port reaches the logic through its port buffer, or through the inverter that it drives
proc port_load_net {port master_pattern} {
  set net [[ord::get_db_block] findNet $port]
  set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  if {[llength $loads] != 1 || ![string match $master_pattern [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "eco: port $port does not drive a single $master_pattern"
  }
  return [[[lindex $loads 0] getInst] findITerm Y]
}

proc register_flop {registers name} {
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [lindex [dict get $registers $name] 0]
}

# The response flops' next states are the patch's inputs, and its outputs take over their D pins
set response_flops [list [register_flop $registers u_apb_regs.apb_pslverr]]
set outer [dict create]
dict set outer response_error [[[lindex $response_flops 0] findITerm D] getNet]
for {set bit 0} {$bit < 7} {incr bit} {
  set flop [register_flop $registers "u_apb_regs.apb_prdata\[$bit\]"]
  lappend response_flops $flop
  dict set outer read_word\[$bit\] [[$flop findITerm D] getNet]
}
set response_outputs [list response_error_mapped]
for {set bit 0} {$bit < 7} {incr bit} {
  lappend response_outputs read_word_patched\[$bit\]
}

# The new flops hang on the leaf of the APB tree that clocks the error flop; its buffers stay where they are
set clock_leaf [[[lindex $response_flops 0] findITerm CLK] getNet]
dict set outer apb_clk $clock_leaf
dict set outer apb_pslverr_n [register_output $registers u_apb_regs.apb_pslverr]
dict set outer apb_reset_stage_n [register_output $registers u_apb_reset.stage2]
dict set outer scan_mode_n [[port_load_net scan_mode INV*] getNet]
dict set outer apb_pready_n [register_output $registers u_apb_regs.apb_pready]
foreach port {apb_psel apb_penable apb_pwrite} {
  dict set outer $port [[port_load_net $port BUF*] getNet]
}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set outer word_address\[$bit\] [[port_load_net apb_paddr\[[expr {$bit + 2}]\] BUF*] getNet]
}
dict set outer apb_pwdata_arm [[port_load_net apb_pwdata\[0\] BUF*] getNet]
foreach {bit register} {0 arm_req 1 u_arm_ack_sync.stage2 2 u_running_sync.stage2} {
  dict set outer occasion_n\[$bit\] [register_output $registers u_apb_regs.$register]
}
foreach {bit register} {0 apb_clear_req 1 u_apb_clear_ack_sync.stage2 2 u_core_clear_req_sync.stage2 3 core_clear_ack} {
  dict set outer handshake_n\[$bit\] [register_output $registers u_apb_regs.$register]
}
foreach cell $patch_cells {
  foreach {pin net_name} [lindex $cell 2] {
    if {[regexp {^settings_n\[(\d+)\]$} $net_name -> index]} {
      dict set outer $net_name [register_output $registers "u_apb_regs.settings\[$index\]"]
    }
  }
}

# GLOBAL ROUTE KEPT
# The released wires stay; nets whose pins change are routed again at the end
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# NEW CELLS AND NETS
# Patch nets that are not ports become new nets, and the outputs take over the response flops' D pins. The patch's
# flops keep their RTL names under u_apb_regs and become scan flops, as the scan stage makes every flop.
set inner [dict create]
foreach output $response_outputs {
  dict set inner $output [odb::dbNet_create $block eco_refusal_[string map {[ _ ] {}} $output]]
}
set scan_enable [[[lindex $response_flops 0] findITerm SE] getNet]
set added {}
set new_flops {}
foreach cell $patch_cells {
  lassign $cell master_name name pins
  if {[regexp {^DFFHQNx1_ASAP7_75t_(.*)$} $master_name -> flavour]} {
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
    # Bus bits are escaped in the database's names, as synthesis's flops are
    set register [string map {[ \\[ ] \\]} [regsub {\$.*} $name {}]]
    set inst [odb::dbInst_create $block $master u_apb_regs.$register\$_DFFE_PP_]
    lappend new_flops $inst
  } else {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master eco_refusal[string trim $name _]]
  }
  lappend added $inst
  foreach {pin net_name} $pins {
    if {[dict exists $outer $net_name]} {
      set net [dict get $outer $net_name]
    } elseif {[dict exists $inner $net_name]} {
      set net [dict get $inner $net_name]
    } elseif {[lsearch -exact $patch_ports [list input $net_name]] >= 0} {
      error "eco: patch input $net_name has no net in the layout"
    } else {
      set net [odb::dbNet_create $block eco_refusal_net[string trim $net_name _]]
      dict set inner $net_name $net
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach flop $response_flops output $response_outputs {
  set d [$flop findITerm D]
  $d disconnect
  $d connect [dict get $inner $output]
}

# SCAN
# The new flops join the APB chain at its end, ahead of the buffers to scan_out[5], in bit order
set net [[$block findBTerm "scan_out\[5\]"] getNet]
set first_buffer ""
while 1 {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set first_buffer [[$driver getInst] findITerm A]
  set net [$first_buffer getNet]
}
if {$first_buffer eq "" || $driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
  error "eco: scan_out\[5\] is not driven through buffers by a scan flop"
}
puts "eco: APB chain ended at [[$driver getInst] getName]"
set chain_net $net
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $chain_net
  set chain_net [[$flop findITerm QN] getNet]
}
$first_buffer disconnect
$first_buffer connect $chain_net
dict set outer scan_enable $scan_enable
dict set outer chain_end $net

# PLACEMENT
# Each new cell starts at the mean of the cells that it joins, taking only the driver of a released net, and this
# is repeated so that cells between new cells settle
proc pin_location {term} {
  set inst [$term getInst]
  lassign [$inst getLocation] x y
  return [list $x $y]
}
set outer_names [dict create]
foreach net [dict values $outer] {
  dict set outer_names [$net getName] 1
}
set start [dict create]
foreach inst $added {
  dict set start $inst {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set others [$net getITerms]
      if {[dict exists $outer_names [$net getName]]} {
        set others [lmap other $others { if {[$other isOutputSignal]} { set other } else continue }]
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $start $other_inst] && [dict get $start $other_inst] eq {}} continue
        if {[dict exists $start $other_inst]} {
          lassign [dict get $start $other_inst] x y
        } else {
          lassign [pin_location $other] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set start $inst [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
set xs {}
set ys {}
foreach inst $added {
  lassign [dict get $start $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend xs $x
  lappend ys $y
}

# Fill is cleared around each new cell, in a window that grows until the new cells fit; only they are legalized
set units [$block getDbUnitsPerMicron]
set released [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start $inst]} {
    dict set released [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}
proc clear_fill {centres margin} {
  set buckets [dict create]
  foreach centre $centres {
    lassign $centre cx cy
    dict lappend buckets [expr {$cx / $margin}],[expr {$cy / $margin}] $centre
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$x / $margin + $dx}],[expr {$y / $margin + $dy}]
        if {[dict exists $buckets $key]} {
          lappend near {*}[dict get $buckets $key]
        }
      }
    }
    foreach centre $near {
      lassign $centre cx cy
      if {abs($x - $cx) <= $margin && abs($y - $cy) <= $margin} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
proc legalize_new {released} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set status [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [list $status $message]
}
set centres [lmap inst $added { dict get $start $inst }]
set fill_removed 0
foreach margin_um {1 2 4 8} {
  incr fill_removed [clear_fill $centres [expr {round($margin_um * $units)}]]
  lassign [legalize_new $released] status message
  if {$status == 0} break
  puts "eco: legalization failed with fill cleared $margin_um um around each new cell: $message"
}
if {$status != 0} {
  error "eco: the new cells do not fit"
}
puts "eco: [llength $added] cells added, $fill_removed fill cells cleared within $margin_um um of them"

# ROUTES
# A net at a new, moved or resized cell loses its wire and is routed again, as does any net that repair left unwired
proc unwired_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend found $net }
  }
  return $found
}
proc reroute_changed {released} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[dict exists $released $name] && [dict get $released $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach net [unwired_nets] {
    dict set nets [$net getName] $net
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/final/violations.rpt -verbose 1
  return [dict keys $nets]
}
set_thread_count $::env(ECO_THREADS)
set rerouted [reroute_changed $released]
puts "eco: [llength $rerouted] nets routed again"

# TIMING ON EXTRACTED WIRES
# The same extraction as the release's last stage; repair acts only where a path misses, which on the released
# wires leaves only the patch's own paths
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final/routed.spef
read_spef -corner slow $::env(BUILD_DIR)/final/routed.spef
read_spef -corner fast $::env(BUILD_DIR)/final/routed.spef
report_worst_slack -max
report_worst_slack -min
foreach flop [concat $response_flops $new_flops] {
  report_checks -path_delay max -to [get_pins [$flop getName]/D] -format end
  report_checks -path_delay min -to [get_pins [$flop getName]/D] -format end
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_refusal*]] -group_path_count 3
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 2
set repaired [lmap inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]} continue
  set inst
}]
puts "eco: repair on extracted wires added [llength $repaired] cells"
if {[llength $repaired] > 0} {
  lassign [legalize_new $before_repair] status message
  if {$status != 0} {
    error "eco: repair cells do not fit: $message"
  }
  set rerouted [lsort -unique [concat $rerouted [reroute_changed $before_repair]]]
} elseif {[llength [unwired_nets]]} {
  # Hold repair can drop the wire of a net that it pads without adding a cell
  puts "eco: repair left [llength [unwired_nets]] nets unwired"
  set rerouted [lsort -unique [concat $rerouted [reroute_changed $before_repair]]]
} else {
  global_route -end_incremental
}
if {[llength [unwired_nets]]} {
  error "eco: [llength [unwired_nets]] nets have no wire, such as [[lindex [unwired_nets] 0] getName]"
}

# FILL AND VIEWS
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
set final_cells [llength [$block getInsts]]
puts "eco: cells $start_cells before, $final_cells after, [llength $rerouted] nets routed again"
set report [open $::env(BUILD_DIR)/final/eco.txt w]
puts $report "cells_added [expr {[llength $added] + [llength $repaired]}]"
puts $report "patch_cells [llength $added]"
puts $report "repair_cells [llength $repaired]"
puts $report "fill_cleared $fill_removed"
puts $report "nets_rerouted [llength $rerouted]"
close $report

write_db $::env(BUILD_DIR)/final/$top.odb
write_def $::env(BUILD_DIR)/final/$top.def
write_verilog $::env(BUILD_DIR)/final/$top.v
