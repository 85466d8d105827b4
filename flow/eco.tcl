set stage_input $::env(BUILD_DIR)/route/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# The routed wires with the platform's extraction rules; the technology file gives the cuts no resistance, so they
# take the platform's per-cut figures
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/$top.spef
read_spef -corner slow $build/eco/$top.spef
read_spef -corner fast $build/eco/$top.spef

# SHIFT MODE ON THE ROUTED WIRES
# The shift hold stage works on placement estimates, which read long nets slower than extraction does, so a port's
# path to a reset synchronizer can meet hold there and miss it here. As in that stage, scan_en is left free so that
# the D paths stay timed, and its tree's slew is judged too.
unset_case_analysis [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
report_worst_slack -min
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_design

# Hold margin: extraction here and in sign-off take the same rules, so 2 ps covers rounding and the delay calculator
repair_timing -hold -hold_margin 2

# LEGAL ROWS AND ROUTES
# Only new and resized cells move; the nets at the cells that changed are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
set rerouted 0
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: [llength $changed] cells new or resized, $rerouted nets routed again"
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $build/eco/violations.rpt -verbose 1

# REPORTS
estimate_parasitics -placement
report_worst_slack -min

write_db $build/eco/$top.odb
