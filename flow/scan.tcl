set stage_input $::env(BUILD_DIR)/pdn/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every flop takes the scan flop of its edge, drive and flavour; scan_en drives the scan enables, and the chains are
# stitched by location after placement
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> edge drive flavour]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} { error "no scan flop for $name" }
  set instance_name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} { lappend connections [[$term getMTerm] getName] [$term getNet] }
  }
  $inst rename ${instance_name}.plain
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis ties the gates' test enables low; in shift every gate must pass the clock
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# Tie cells that fed only the test enables
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set net [$term getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

global_connect
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { error "[$inst getName] is still a plain flop" }
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en"
write_db $build/scan/$top.odb
