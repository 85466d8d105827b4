# RELEASE 2.1 ECO STAGES
# Synthesis of the patched RTL, which equivalence compares with the final netlist, and of the logic that the ECO adds
$(ECO)/synth/$(TOP).v: $(ECO)/synth/inputs.sha
	$(GATESYN) tools/synth.tcl $(ECO)/synth $(TOP) constraints/func.sdc $(ECO_RTL) > $(ECO)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO)/synth/synth.log; exit 1; }

$(ECO)/patch/refusal_eco.v: $(ECO)/patch/inputs.sha
	$(GATESYN) tools/synth.tcl $(ECO)/patch refusal_eco constraints/func.sdc \
	  $(ECO_SOURCES)/rtl/wus_pkg.sv $(ECO_SOURCES)/rtl/apb_arm_check.sv eco/refusal_eco.sv > $(ECO)/patch/synth.log 2>&1 \
	  || { tail -20 $(ECO)/patch/synth.log; exit 1; }

# The ECO on the released final database, and its GDS by the same writer
ECO_LAYOUT = BUILD_DIR=$(ECO) TOP=$(TOP) ECO_START=$(BUILD)/final/$(TOP).odb ECO_PATCH=$(ECO)/patch/cells.tcl ECO_THREADS=8 \
  $(LAYPNR) -exit -no_init -no_splash -threads 8
$(ECO)/final/$(TOP).odb: $(ECO)/final/inputs.sha
	$(ECO_LAYOUT) -log $(ECO)/final/eco.log flow/functional_eco.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(ECO)/final/eco.log | tail -20; exit 1; }

$(ECO)/final/$(TOP).gds: $(ECO)/final/$(TOP).odb tools/stream.tcl
	BUILD_DIR=$(ECO) TOP=$(TOP) $(LAYPNR) -exit -no_init -no_splash -threads 4 -log $(ECO)/final/stream.log tools/stream.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(ECO)/final/stream.log | tail -20; exit 1; }

# Reset check on the patched sources
xcheck-eco: $(ECO)/design.json
	XCHECK_PLUSARGS=+id=57555321 tools/xcheck.sh $(ECO)/xcheck $(ECO_SOURCES)
