set layout $::env(SPARES_LAYOUT)
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLUSTERS
# A spare counts as used once any output drives a cell outside its own cluster
set clusters [dict create]
set cells [dict create]
set masters {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_([0-9]+)_([a-z]+))_} [$inst getName] -> cluster index region]} continue
  set master [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] ""]
  lappend masters $master
  dict incr cells [list $region $master]
  set used 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    if {[llength [[$term getNet] getBTerms]]} { set used 1 }
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal] && ![string match ${cluster}_* [[$load getInst] getName]]} { set used 1 }
    }
  }
  lassign [$inst getLocation] x y
  dict update clusters $cluster entry {
    dict set entry region $region
    dict lappend entry xs $x
    dict lappend entry ys $y
    dict incr entry count
    dict incr entry used $used
    if {[string match SDF* $master]} { dict incr entry flops }
  }
}

set lines {}
lappend lines "Spare cells in $layout: [tcl::mathop::+ 0 {*}[lmap {name entry} $clusters { dict get $entry count }]] in [dict size $clusters] clusters"
lappend lines ""
lappend lines [format "%-22s %-12s %8s %8s %6s %6s %5s" cluster region "x (um)" "y (um)" cells flops used]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set entry [dict get $clusters $cluster]
  set xs [dict get $entry xs]
  set ys [dict get $entry ys]
  lappend lines [format "%-22s %-12s %8.1f %8.1f %6d %6d %5d" $cluster [dict get $entry region] \
    [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}] [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}] \
    [dict get $entry count] [expr {[dict exists $entry flops] ? [dict get $entry flops] : 0}] [dict get $entry used]]
}

# BY REGION AND CELL
set masters [lsort -unique $masters]
set regions [lsort -unique [lmap {name entry} $clusters { dict get $entry region }]]
lappend lines ""
lappend lines [format "%-12s %s %6s" region [join [lmap master $masters { format %8s $master }] ""] total]
foreach region [concat $regions total] {
  set row {}
  foreach master $masters {
    set count 0
    foreach {key value} $cells {
      if {[lindex $key 1] eq $master && ($region eq "total" || [lindex $key 0] eq $region)} { incr count $value }
    }
    lappend row $count
  }
  lappend lines [format "%-12s %s %6d" $region [join [lmap count $row { format %8d $count }] ""] [tcl::mathop::+ {*}$row]]
}

puts [join $lines "\n"]
if {[info exists ::env(SPARES_TEXT)]} {
  set text [open $::env(SPARES_TEXT) w]
  puts $text [join $lines "\n"]
  close $text
}
