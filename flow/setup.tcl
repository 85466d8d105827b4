set top $::env(TOP)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
set_thread_count 4

# LIBRARIES
# Slow corner for setup, fast for hold; the SRAMs have one view, read into both
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# CELLS
# As in synthesis: no flops without a scan twin, no scan flops or clock gates from repair, and not the platform's weakest cells
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *SDF* *DHL* *DLL* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN
if {[string match *.v $stage_input]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $stage_input
  link_design $top
} else {
  read_db $stage_input
}

# PARASITICS
source $platform/setRC.tcl
# Clock nets are estimated on M5, where the trunk runs, in place of the platform's mixed value
set_wire_rc -clock -layer M5
# The platform gives the supply layers no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

