source [file join [file dirname [info script]] views_common.tcl]
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
read_db $build/final/$top.odb

# NETLISTS
# With every cell for LVS, and without fill and taps for timing and simulation
write_verilog $handoff/${top}_physical.v
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff/$top.v

# PARASITICS
# The platform has one set of extraction rules, so the three corners get the same file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $handoff/${top}_$corner.spef
}
