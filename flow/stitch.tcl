set stage_input $::env(BUILD_DIR)/spares/$::env(TOP).odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
read_sdc constraints/func.sdc

# DOMAINS
# Chains 0 to 4 take the core registers in five bands from west to east, chain 5 the APB registers, chains 6 and 7
# the lanes. Spare flops stay out of the chains.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domain_flops [dict create]
set seen [dict create]
foreach clock {core_clk apb_clk lane0_clk lane1_clk} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[dict exists $seen [$inst getName]]} { error "[$inst getName] is clocked by two domains" }
    dict set seen [$inst getName] $clock
    lappend flops $inst
  }
  dict set domain_flops $clock $flops
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]] && ![string match spare_* [$inst getName]]} {
    error "[$inst getName] is in no clock domain"
  }
}

# ORDER
# Snake through the rows of a band: each row west to east, the next east to west
proc snake {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend keyed [list $y $x $inst]
  }
  set ordered {}
  set row_keys {}
  foreach entry [lsort -integer -index 0 $keyed] { dict lappend row_keys [lindex $entry 0] $entry }
  set forward 1
  foreach {y entries} $row_keys {
    set row [lsort -integer -index 1 $entries]
    if {!$forward} { set row [lreverse $row] }
    foreach entry $row { lappend ordered [lindex $entry 2] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc by_x {flops} {
  set keyed [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

set core_flops [by_x [dict get $domain_flops core_clk]]
set core_chains 5
set band [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [snake [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
}
lappend chains [snake [dict get $domain_flops apb_clk]]

# A synchronizer's first stage must feed nothing but its second stage and the next scan flop, so it neither ends a
# chain, whose end leaves the block, nor stands before a lockup latch
proc first_stage {inst} { regexp {\.stage1(\[[0-9]+\])?(\$|$)} [$inst getName] }
proc last_not_first_stage {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} break
  }
  if {$index < 0} { error "a chain holds only first stages" }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}
set checked {}

# A lane chain runs through the deserializer and FIFO registers, then a lockup latch that is open while the lane
# clock is low, the falling-edge capture flops and last the rising-edge ones. The latch keeps the first falling-edge
# flop from taking the bit that its rising-edge neighbour has just taken, and both scan ports meet rising-edge flops.
foreach lane {lane0 lane1} {
  set falling {}
  set capture {}
  set rest {}
  set capture_nets {}
  foreach port [list ${lane}_data\[0\] ${lane}_data\[1\] ${lane}_frame] {
    lappend capture_nets [[$block findBTerm $port] getNet]
  }
  foreach inst [dict get $domain_flops ${lane}_clk] {
    set data_net [[$inst findITerm D] getNet]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } elseif {$data_net in $capture_nets} {
      lappend capture $inst
    } else {
      lappend rest $inst
    }
  }
  if {[llength $falling] != 3 || [llength $capture] != 3} {
    error "$lane: expected three falling-edge and three rising-edge capture flops, found [llength $falling] and [llength $capture]"
  }
  set falling [by_x $falling]
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] ${lane}_lockup]
  $lockup setLocation {*}[[lindex $falling 0] getLocation]
  $lockup setPlacementStatus PLACED
  [$lockup findITerm CLK] connect [[$block findBTerm ${lane}_clk] getNet]
  lappend chains [concat [last_not_first_stage [snake $rest]] [list $lockup] $falling [by_x $capture]]
}

foreach chain $chains { lappend checked [last_not_first_stage $chain] }
set chains $checked

# STITCHING
# The scan flops have only QN, so each chain inverts at every flop; the lockup latches do not invert
proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan_out]
    $term connect $net
  }
  return $net
}

set report [open $::env(BUILD_DIR)/stitch/chains.txt w]
set index 0
foreach chain $chains {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $net
  }
  foreach inst $chain {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      [$inst findITerm D] connect $net
      set net [odb::dbNet_create $block [$inst getName]_out]
      [$inst findITerm Q] connect $net
      continue
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { error "[$inst getName]/SI is already connected" }
    $scan_input connect $net
    set net [output_net $inst]
  }

  # The scan output buffer left by synthesis takes the chain's end in place of its tie cell
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set buffer ""
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} { set buffer [$term getInst] }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} { error "scan_out\[$index\] has no output buffer" }
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "scan: chain $index, [llength $chain] flops"
  incr index
}
close $report

# PORT BUFFERS
# Every input and output gets a buffer at its pin; the clock ports get theirs from the tree. scan_en and scan_mode
# are held by case analysis, which buffer_ports skips, so theirs are inserted by name.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# LEGAL ROWS
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $build/stitch/$top.odb
write_def $build/stitch/$top.def
write_verilog $build/stitch/$top.v
