TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BUILD := build
export FLOW_HOME ?= /opt/orfs/flow

# build/ is usually a link to a scratch disk; without it the outputs go to a real folder
$(shell mkdir -p $$(readlink -m $(BUILD)))

.PHONY: synth floorplan place spares stitch cts scanhold groute route eco final layout equivalence early check picture layout-picture lock bench model units unit-decoder unit-rate unit-estimator unit-lanes unit-control test ci signoff clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).def
spares: $(BUILD)/spares/$(TOP).odb
stitch: $(BUILD)/stitch/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
scanhold: $(BUILD)/scanhold/$(TOP).odb
groute: $(BUILD)/groute/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).def
layout: $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds
check: $(BUILD)/check/floorplan.txt
equivalence: $(BUILD)/equivalence/pass

# Layout pictures of the placed and the routed design, for the documents and the run records
picture: $(BUILD)/place/$(TOP).def
	PICTURE_DEF=$< PICTURE_PNG=doc/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# The routed picture is cut to 1,000 pixels and 48 colours, about 80 KB, for the README. PICTURE_LAYOUT names the
# final DEF.
PICTURE_LAYOUT ?= $(BUILD)/final/$(TOP).def
layout-picture: $(PICTURE_LAYOUT)
	PICTURE_DEF=$< PICTURE_PNG=$(<D)/layout.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(<D)/layout.png -resize 1000x -colors 48 -define png:exclude-chunks=date,time PNG8:runs/layout.png

early: $(BUILD)/place/$(TOP).def
	signoff run signoff/wus.toml --early $< --out $(BUILD)/signoff/early

# Reference model cross-checks and the unit benches, each in its own build folder
model:
	python3 -m model.selftest

units: unit-decoder unit-rate unit-estimator unit-lanes unit-control

unit-decoder unit-rate unit-lanes:
	BUILD=$(BUILD)/units/$(@:unit-%=%) bash tests/units/$(@:unit-%=%)/run.sh

unit-estimator unit-control:
	mkdir -p $(BUILD)/units/$(@:unit-%=%)
	BUILD_DIR=$(abspath $(BUILD))/units/$(@:unit-%=%) bash tests/units/$(@:unit-%=%)/run.sh

# The test command: lock, design, bench, coverage and mutants by sign-off; the flow through placement and the spare
# cells with the equivalence proof of placement, the early sign-off run, and the floorplan check with its bad inputs;
# the bench in the four-state simulator, the model, the unit benches, the reset check with its bad input and the
# decoder gate proof. The three streams run side by side. The flow to GDS, the own checks on the final layout and the
# scan shift belong to 'make signoff'. Run as 'make -k test' so that every step runs when one fails.
test:
	$(MAKE) -k -j 3 -Otarget test-signoff test-flow test-benches

.PHONY: test-signoff test-flow test-benches
test-signoff: lock bench
test-flow: place spares equivalence early check check-test
test-benches: bench-four-state model units xcheck xcheck-test proof-decoder-gate

# Bench runs outside design.json's list, run in the four-state simulator only. reset_after_take sweeps a core reset
# over the 25 core cycles after the L1 handshake in each quarter of the APB period, about 300 occasions, which sign-off's
# gate-level runs of every bench run would take an estimated 70 minutes to repeat (2.5 times reset_sweep_arm).
BENCH_DIRECTED_RUNS = reset_after_take

lock:
	signoff lock

bench:
	signoff run signoff/wus.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/bench

ci:
	.ci/run

# SIGN-OFF
# A whole sign-off run on the final layout in both modes, then the project's own checks on that layout; every step
# runs, and the target fails if any of them does. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_THREADS ?= 14
signoff: layout
	@status=0; \
	signoff run signoff/wus.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks scan-shift xcheck || status=1; \
	exit $$status

# INPUT HASHES
# A stage runs again only when the content of its inputs changes: each stamp is rewritten only when its hash does.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc,$(TOP) $(RTL))
# The floorplan reads the pin table's rows; its heading names the layout that wrote it and moves no pin
PIN_ROWS = $(shell awk '/^=+ +=/ { rows = 1 } rows' doc/pins.rst | sha256sum)
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/floorplan.tcl constraints/func.sdc,pin rows $(PIN_ROWS))
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/pdn.tcl)
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/scan.tcl)
$(BUILD)/place/inputs.sha: $(BUILD)/scan/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/place.tcl constraints/func.sdc tools/tools.mk tools/checked_stage.tcl)
$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb
$(BUILD)/spares/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/spares.tcl)
$(BUILD)/spares/$(TOP).def: $(BUILD)/spares/$(TOP).odb
$(BUILD)/stitch/inputs.sha: $(BUILD)/spares/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/stitch.tcl constraints/func.sdc)
$(BUILD)/cts/inputs.sha: $(BUILD)/stitch/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/cts.tcl constraints/func.sdc)
$(BUILD)/scanhold/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/scanhold.tcl constraints/shift.sdc)
$(BUILD)/groute/inputs.sha: $(BUILD)/scanhold/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/groute.tcl constraints/func.sdc)
$(BUILD)/route/inputs.sha: $(BUILD)/groute/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/route.tcl)
$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/eco.tcl constraints/shift.sdc)
$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/final.tcl)
$(BUILD)/final/$(TOP).def: $(BUILD)/final/$(TOP).odb
$(BUILD)/check/inputs.sha: $(BUILD)/spares/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/check_floorplan.tcl)

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn scan place spares stitch cts scanhold groute route eco final check check-test equivalence)

include tools/tools.mk
include tools/handoff.mk
.PHONY: handoff handoff-test pins hold-report

# OWN CHECKS
# Utilization, core clock skew and the lane report on the routed layout, and their runs on bad inputs
CHECKS_DEF ?= $(BUILD)/final/$(TOP).def
CHECKS_REPORT ?= $(BUILD)/checks
.PHONY: own-checks own-checks-test
own-checks:
	@status=0; \
	for check in utilization clock_skew lane_report; do \
	  checks/$$check $(CHECKS_DEF) --report $(CHECKS_REPORT) || status=1; \
	done; \
	exit $$status

own-checks-test:
	bash tests/checks/run.sh $(BUILD)/checks-test

# The lane report's figures as a table for the integration notes
.PHONY: lane-table
LANE_TABLE ?= doc/lane_report.rst
lane-table: $(CHECKS_REPORT)/lane_report.txt
	@test $< -nt $(CHECKS_DEF) || { echo "$< is older than $(CHECKS_DEF): run make own-checks first"; exit 1; }
	checks/lane_table $< --def $(CHECKS_DEF) --table $(LANE_TABLE)

# INTEGRATION TABLES
# Clock insertion and scan chains of the final layout for the integration notes, after make own-checks and scan-shift
.PHONY: handoff-tables
handoff-tables:
	checks/handoff_tables --clock-report $(CHECKS_REPORT)/clock_skew.txt --scan-report $(SCAN_SHIFT_BUILD)/report.txt \
	  --def $(CHECKS_DEF) --netlist $(BUILD)/final/$(TOP).v --clock-table doc/clocks.rst --scan-table doc/scan_chains.rst

# SCAN SHIFT
# A shift through every scan chain of a gate-level netlist, and the same check on bad netlists made at test time
.PHONY: scan-shift scan-shift-test
scan-shift: NETLIST ?= $(BUILD)/final/$(TOP).v
scan-shift-test: NETLIST ?= $(BUILD)/stitch/$(TOP).v

SCAN_SHIFT_BUILD ?= $(BUILD)/scan-shift
scan-shift:
	@mkdir -p $(SCAN_SHIFT_BUILD)
	@status=0; \
	python3 tests/scan/scan_shift.py $(NETLIST) --build $(SCAN_SHIFT_BUILD)/run --sram-models $(wildcard rtl/models/*.sv) \
	  > $(SCAN_SHIFT_BUILD)/report.txt 2>&1 || status=1; \
	cat $(SCAN_SHIFT_BUILD)/report.txt; \
	exit $$status

scan-shift-test:
	python3 tests/scan/scan_shift_test.py --netlist $(NETLIST) --placed $(BUILD)/place/$(TOP).v \
	  --build $(BUILD)/scan-shift/test --sram-models $(wildcard rtl/models/*.sv)

# SPARE CELLS
# The floorplan check on bad copies of the spares database, each with one fault: a spare removed, an output loaded, an
# input left open, a flop's scan enable on scan_en, a spare in a lane capture zone, the east cluster removed and a
# spare not held
.PHONY: check-test spares-report spares-picture
check-test: $(BUILD)/spares/$(TOP).odb
	LAYOUT="$(LAYOUT)" bash tests/spares/bad_input.sh $(BUILD)/check-test $<

# The spares of a layout by cluster, region and cell, for the run records; SPARES_LAYOUT names its DEF
SPARES_LAYOUT ?= $(BUILD)/spares/$(TOP).def
spares-report: $(SPARES_LAYOUT)
	SPARES_LAYOUT=$< SPARES_TEXT=$(<D)/spares.txt openroad -no_init -exit flow/spares_report.tcl

spares-picture: $(BUILD)/spares/$(TOP).def
	PICTURE_DEF=$< PICTURE_PNG=$(<D)/spares.png PICTURE_HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
	convert $(<D)/spares.png -resize 1000x -colors 48 -define png:exclude-chunks=date,time PNG8:runs/spares.png

# RESET CHECK ON A BAD INPUT
# The four-state reset check must fail on a copy of the RTL with one output's reset removed
.PHONY: xcheck-test
xcheck-test:
	bash tests/xcheck/bad_input.sh $(BUILD)/xcheck-test

# DECODER GATE PROOF
# Every register behind the decoder's unit clock gate holds while the gate is closed, in about three minutes, which
# the test command runs. The same proof on four bad copies of the RTL takes about seven minutes and is run on its own.
.PHONY: proof-decoder-gate proof-decoder-gate-test
proof-decoder-gate:
	bash proofs/decoder_gate/run.sh $(BUILD)/proof/decoder_gate

proof-decoder-gate-test:
	bash proofs/decoder_gate/bad_input.sh $(BUILD)/proof/decoder_gate_test
