GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
LAYOUT = BUILD_DIR=$(BUILD) TOP=$(TOP) $(LAYPNR) -exit -no_init -no_splash -threads 4

# SYNTHESIS
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(GATESYN) tools/synth.tcl $(BUILD)/synth $(TOP) constraints/func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "\[(FLOW-040|FLOW-042|SDC-002)\]" $(BUILD)/synth/synth.log || true

# LAYOUT STAGES
# Each stage's script is flow/STAGE.tcl and reads the previous stage's database
$(BUILD)/%/$(TOP).odb: $(BUILD)/%/inputs.sha
	$(LAYOUT) -log $(BUILD)/$*/$*.log flow/$*.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(BUILD)/$*/$*.log | tail -20; exit 1; }

# Placement reads the constraints and stops at anything that they name and the design lacks. Let pass: the SRAM views
# read into both corners, the fast RVT library's missing XOR arcs, check_setup's count of endpoints, which the stage
# itself sorts into unstitched scan inputs, path delays and real gaps, and the end checks' note that they time the
# first of the two corners.
PLACE_ALLOW = STA-1140,STA-1122,STA-9764,STA-1556
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	STAGE=place $(LAYOUT) --no-guess --allow $(PLACE_ALLOW) -log $(BUILD)/place/place.log tools/checked_stage.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error|^Check|run ends" $(BUILD)/place/place.log | tail -20; exit 1; }

# GDS
# The router's own writer, with the platform's layer table and cell layouts
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb tools/stream.tcl
	$(LAYOUT) -log $(BUILD)/final/stream.log tools/stream.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(BUILD)/final/stream.log | tail -20; exit 1; }

# FLOORPLAN AND SCAN CHECK
$(BUILD)/check/floorplan.txt: $(BUILD)/check/inputs.sha
	$(LAYOUT) -log $(BUILD)/check/check.log flow/check_floorplan.tcl > /dev/null 2>&1 \
	  || { cat $(BUILD)/check/check.log | grep -v "^\[INFO" | tail -40; exit 1; }
	@grep -v "^\[INFO" $(BUILD)/check/check.log | grep -E "^(pass|fail|FLOORPLAN)" | tee $@

# EQUIVALENCE
$(BUILD)/equivalence/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call hash_inputs,$< $(BUILD)/synth/$(TOP).v tools/eqcheck.sh)
$(BUILD)/equivalence/pass: $(BUILD)/equivalence/inputs.sha
	EQCHECK=$(EQCHECK) tools/eqcheck.sh $(BUILD) $(TOP)
	@touch $@

# RESET CHECK
# Four-state simulation from reset: no L1, APB or scan output may be unknown after each domain's reset
.PHONY: xcheck
xcheck:
	tools/xcheck.sh $(BUILD)/xcheck

# BENCH IN THE FOUR-STATE SIMULATOR
# Every run of design.json's bench and the directed runs (BENCH_DIRECTED_RUNS), from its file list, three at a time; a
# run passes only on its BENCH PASS line
.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BUILD)/bench-four-state
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(["--timescale 1ps/1ps"] + d["files"] + ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeram7_128x64.sv", "rtl/models/fakeram7_64x256.sv", "rtl/models/ICGx8DC_ASAP7_75t_L.sv"] + d["bench"]["files"]))' > $(BUILD)/bench-four-state/files.f
	@{ python3 -c 'import json; print("\n".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))'; \
	  for run in $(BENCH_DIRECTED_RUNS); do echo $$run; done; } \
	  | xargs -P 3 -I RUN sh -c 'poppy sim -f $(BUILD)/bench-four-state/files.f --top wus_tb --seed 1 +test=RUN +period_ns=1.111 > $(BUILD)/bench-four-state/RUN.log 2>&1; \
	    if tail -20 $(BUILD)/bench-four-state/RUN.log | grep -q "^BENCH PASS"; then echo "pass RUN"; else echo "FAIL RUN"; exit 1; fi'

# HOLD CELLS
# Hold repair's cells in the final layout, by the class of the pins that they delay
.PHONY: hold-report
hold-report: $(BUILD)/final/$(TOP).odb
	$(LAYOUT) -log $(BUILD)/final/hold_report.log flow/hold_report.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(BUILD)/final/hold_report.log | tail -20; exit 1; }
	@cat $(BUILD)/final/hold_cells.txt

# HOLD ON ESTIMATES
# Hold at every register and SRAM input on placement estimates against the extracted wires, by class, in one mode;
# SPEF names an extraction of the final layout (sign-off's build/signoff/wus/parasitics/SS.spef serves)
.PHONY: hold-estimate
hold-estimate: $(BUILD)/final/$(TOP).odb
	@test -f "$(SPEF)" || { echo "SPEF=$(SPEF) names no file"; exit 1; }
	MODE=$(MODE) SPEF=$(SPEF) $(LAYOUT) -log $(BUILD)/final/hold_estimate_$(MODE).log flow/hold_estimate.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(BUILD)/final/hold_estimate_$(MODE).log | tail -20; exit 1; }
	@cat $(BUILD)/final/hold_estimate_$(MODE).txt
