TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BUILD := build
export FLOW_HOME ?= /opt/orfs/flow

# build/ is usually a link to a scratch disk; without it the outputs go to a real folder
$(shell mkdir -p $$(readlink -m $(BUILD)))

.PHONY: synth floorplan place equivalence early check ci cts route finish signoff clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).def
check: $(BUILD)/check/floorplan.txt
equivalence: $(BUILD)/equivalence/pass

early: $(BUILD)/place/$(TOP).def
	signoff run signoff/wus.toml --early $<

ci:
	.ci/run

# LATER STAGES
cts route finish signoff:
	@echo "make $@: this stage is not in the flow yet" >&2
	@exit 1

# INPUT HASHES
# A stage runs again only when the content of its inputs changes: each stamp is rewritten only when its hash does.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call hash_inputs,$(RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc,$(TOP) $(RTL))
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/floorplan.tcl constraints/func.sdc)
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/pdn.tcl)
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/scan.tcl)
$(BUILD)/place/inputs.sha: $(BUILD)/scan/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/setup.tcl flow/place.tcl constraints/func.sdc tools/tools.mk tools/checked_stage.tcl)
$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb
$(BUILD)/check/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call hash_inputs,$< flow/check_floorplan.tcl)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/check $(BUILD)/equivalence

include tools/tools.mk
