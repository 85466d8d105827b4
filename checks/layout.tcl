set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
set_thread_count $::env(CHECK_THREADS)

# RESULTS
# One line per item, read back by the driver: pass, fail or info, the item's name, a colon and the figures
set items [open $::env(CHECK_ITEMS) w]
proc item {status name text} {
  puts $::items "$status $name: $text"
  flush $::items
}
proc finish {} {
  puts $::items "end"
  close $::items
  stage end
}

# Stage times go to the log only
set started [clock seconds]
proc stage {name} {
  puts "stage $name after [expr {[clock seconds] - $::started}] s"
}

# LIBRARIES
# Timing sessions read one corner's views; the SRAMs have a single typical view, read at every corner
set corner $::env(CHECK_CORNER)
if {$corner ne ""} {
  set suffix [dict get {slow SS fast FF typical TT} $corner]
  foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
stage libraries
read_def $::env(CHECK_DEF)
stage layout
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$::env(CHECK_DEF) holds no design" }

# The reader accepts a file that lacks a section, so every section must be there and closed
set file [open $::env(CHECK_DEF)]
set text [read $file]
close $file
set broken {}
foreach section {COMPONENTS PINS NETS} {
  if {![regexp -line "^\\s*$section (\\d+) ;" $text -> declared] || ![regexp -line "^\\s*END $section\\s*$" $text]} {
    lappend broken "no whole $section section"
  }
}
if {![regexp {\nEND DESIGN\s*$} $text]} { lappend broken "no END DESIGN at its end" }
if {[regexp -line {^\s*COMPONENTS (\d+) ;} $text -> declared] && $declared != [llength [$block getInsts]]} {
  lappend broken "$declared components declared, [llength [$block getInsts]] read"
}
unset text
item [expr {[llength $broken] ? "fail" : "pass"}] layout [expr {[llength $broken] ? [join $broken "; "] : "every section whole, [llength [$block getInsts]] components"}]

set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# Fill, decap and tap cells carry no logic
proc physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}
