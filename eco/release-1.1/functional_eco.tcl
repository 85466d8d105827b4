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

set response_flop [lindex [dict get $registers u_apb_regs.apb_pslverr] 0]
set response_d [$response_flop findITerm D]
set outer [dict create]
dict set outer response_error [$response_d getNet]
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
# Patch nets that are not ports become new nets; the output takes over the response flop's D pin
set inner [dict create]
set output_net [odb::dbNet_create $block eco_arm_response_error]
dict set inner response_error_checked $output_net
set added {}
foreach cell $patch_cells {
  lassign $cell master_name name pins
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master eco_arm[string trim $name _]]
  lappend added $inst
  foreach {pin net_name} $pins {
    if {[dict exists $outer $net_name]} {
      set net [dict get $outer $net_name]
    } elseif {[dict exists $inner $net_name]} {
      set net [dict get $inner $net_name]
    } elseif {[lsearch -exact $patch_ports [list input $net_name]] >= 0} {
      error "eco: patch input $net_name has no net in the layout"
    } else {
      set net [odb::dbNet_create $block eco_arm_net[string trim $net_name _]]
      dict set inner $net_name $net
    }
    [$inst findITerm $pin] connect $net
  }
}
$response_d disconnect
$response_d connect $output_net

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
# A net at a new, moved or resized cell loses its wire and is routed again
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
report_checks -path_delay max -to [get_pins [$response_flop getName]/D] -format full_clock_expanded
report_checks -path_delay min -to [get_pins [$response_flop getName]/D] -format full_clock_expanded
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
} else {
  global_route -end_incremental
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
