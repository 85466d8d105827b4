# HAND-OFF VIEWS
# Every view of the block from the final layout, each read back by the tool that uses it. HANDOFF_SOURCE names the
# build folder whose final/ holds the layout: build/ for release 2.0, build/eco21 for release 2.1.
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF := $(HANDOFF_SOURCE)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
FINAL := $(HANDOFF_SOURCE)/final/$(TOP)
VIEWS = BUILD_DIR=$(HANDOFF_SOURCE) TOP=$(TOP) HANDOFF_DIR=$(HANDOFF) $(LAYPNR) -exit -no_init -no_splash -threads 4
READ_BACK = LAYPNR=$(LAYPNR) tools/readback.sh

HANDOFF_VIEWS = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_physical.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.spef) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.lib) \
  $(HANDOFF_MODES:%=$(HANDOFF)/$(TOP)_%.sdc)
HANDOFF_READ = $(HANDOFF)/read/lef.txt $(HANDOFF)/read/physical.txt $(HANDOFF)/read/gds.txt \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/read/liberty_%.txt) $(HANDOFF_CORNERS:%=$(HANDOFF)/read/netlist_%.txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/read/constraints_$(mode)_%.txt))

handoff: $(HANDOFF_VIEWS) $(HANDOFF_READ) $(HANDOFF)/compare.txt pins

# LAYOUT VIEWS
# The GDS as the GDS stage wrote it. The SRAMs in it are empty abstracts.
$(HANDOFF)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(FINAL).odb tools/abstract.tcl
	@mkdir -p $(@D)
	$(VIEWS) -log $(HANDOFF)/abstract.log tools/abstract.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(HANDOFF)/abstract.log | tail -20; exit 1; }

# NETLISTS AND PARASITICS
$(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_physical.v $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.spef) &: \
    $(FINAL).odb flow/views.tcl flow/views_common.tcl
	@mkdir -p $(HANDOFF)
	$(VIEWS) -log $(HANDOFF)/views.log flow/views.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(HANDOFF)/views.log | tail -20; exit 1; }

# TIMING MODELS
# One session a corner, from the functional constraints without their driving cell
$(HANDOFF)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@
	@! grep -n "set_driving_cell" $@

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/compare/%.block: $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/func_model.sdc $(FINAL).odb \
    flow/timing_model.tcl flow/views_common.tcl
	@mkdir -p $(HANDOFF)/compare
	CORNER=$* $(VIEWS) -log $(HANDOFF)/timing_model_$*.log flow/timing_model.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(HANDOFF)/timing_model_$*.log | tail -20; exit 1; }

# CONSTRAINTS
# Each mode's constraints as the flow reads them after the tree, written out whole
$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF)/$(TOP)_SS.spef $(FINAL).odb flow/constraints_view.tcl flow/setup.tcl
	MODE=$* $(VIEWS) -log $(HANDOFF)/constraints_$*.log flow/constraints_view.tcl > /dev/null 2>&1 \
	  || { grep -E "ERROR|Error|error" $(HANDOFF)/constraints_$*.log | tail -20; exit 1; }

# READ-BACK
# Each reader's items and verdict. A failing reader stops the hand-off.
define read_back
	@mkdir -p $(HANDOFF)/read
	@$(READ_BACK) $(1) $(HANDOFF)/read/$(2).log TOP=$(TOP) $(3) > $(HANDOFF)/read/$(2).txt; status=$$?; \
	  cat $(HANDOFF)/read/$(2).txt; exit $$status
endef

READERS = flow/views_common.tcl tools/readback.sh

$(HANDOFF)/read/lef.txt: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v flow/read_lef.tcl $(READERS)
	$(call read_back,lef,lef,READ_LEF=$< READ_NETLIST=$(HANDOFF)/$(TOP).v)

$(HANDOFF)/read/physical.txt: $(HANDOFF)/$(TOP)_physical.v flow/read_physical.tcl $(READERS)
	$(call read_back,physical,physical,READ_NETLIST=$<)

$(HANDOFF)/read/liberty_%.txt $(HANDOFF)/compare/%.model: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/compare/%.block \
    $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/func_model.sdc flow/read_liberty.tcl $(READERS)
	@mkdir -p $(HANDOFF)/read/liberty_$*
	$(call read_back,liberty,liberty_$*,READ_LIBERTY=$< READ_LEF=$(HANDOFF)/$(TOP).lef READ_NETLIST=$(HANDOFF)/$(TOP).v \
	  READ_WORK=$(HANDOFF)/read/liberty_$* \
	  READ_DERATES=$(HANDOFF)/func_model.sdc BLOCK_FIGURES=$(HANDOFF)/compare/$*.block MODEL_FIGURES=$(HANDOFF)/compare/$*.model)

$(HANDOFF)/read/netlist_%.txt: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef flow/read_netlist.tcl $(READERS)
	$(call read_back,netlist,netlist_$*,CORNER=$* READ_NETLIST=$< READ_SPEF=$(HANDOFF)/$(TOP)_$*.spef)

# Each mode at each corner, since the modem applies them at all three
define read_constraints
$(HANDOFF)/read/constraints_$(1)_%.txt: $(HANDOFF)/$(TOP)_$(1).sdc $(HANDOFF)/$(TOP).v flow/read_constraints.tcl $(READERS)
	$$(call read_back,constraints,constraints_$(1)_$$*,CORNER=$$* READ_SDC=$$< READ_NETLIST=$(HANDOFF)/$(TOP).v)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call read_constraints,$(mode))))

$(HANDOFF)/read/gds.txt: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef checks/read_gds
	@mkdir -p $(@D)
	@checks/read_gds $< --lef $(HANDOFF)/$(TOP).lef > $@; status=$$?; cat $@; exit $$status

# MODEL AGAINST BLOCK
$(HANDOFF)/compare.txt: $(HANDOFF_CORNERS:%=$(HANDOFF)/compare/%.block) $(HANDOFF_CORNERS:%=$(HANDOFF)/compare/%.model) \
    checks/model_compare
	@checks/model_compare $(HANDOFF)/compare $(HANDOFF_CORNERS) > $@; status=$$?; cat $@; exit $$status

# PIN ORDER
# doc/pins.rst from the final layout, checked against the floorplan script's pin placement
PINS_TABLE ?= doc/pins.rst
pins: $(FINAL).def $(HANDOFF)/$(TOP)_func.sdc
	checks/pin_order $(FINAL).def --sdc $(HANDOFF)/$(TOP)_func.sdc --floorplan flow/floorplan.tcl --table $(PINS_TABLE)

# BAD INPUTS
# Each reader must fail on a damaged copy of its view
handoff-test: $(HANDOFF_READ)
	LAYPNR=$(LAYPNR) bash tests/handoff/bad_input.sh $(HANDOFF_SOURCE)/handoff-test $(HANDOFF) $(FINAL).def
