# usage: gatesyn tools/synth.tcl OUT_DIR TOP SDC FILE..
lassign $argv out_dir top sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# Slow corner; the first flavour gives the flops and clock cells, the SRAM views come last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# CELLS
# Flops with Q output and asynchronous controls have no scan twin; scan flops and latches come later or never
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *SDF* *DHL* *DLL* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set clock_gate ICGx1_ASAP7_75t_L
unset_dont_use $clock_gate
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
# Registers keep their names, polarity and number so that the register-level checks pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $top {*}[concat {*}[lmap macro $macros { list -blackbox $macro }]] {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# One level of gating from the register enables
set_clock_gating -cells $clock_gate

# BUILD
synthesize
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_design_area > $out_dir/area.txt
