# Skyros-MCG hand-off views from the final database and the sign-off extraction

VIEWS_DIR ?= $(FLOW_BUILD)/../views
VIEWS_WORK = $(FLOW_BUILD)/views
VIEWS_THREADS ?= 1
SIGNOFF_OUT ?= build/signoff/skyros_mcg
VIEW_MODES = func shift capture bist
VIEW_CORNERS = SS TT FF

VIEWS_ENV = $(FLOW_ENV) FLOW_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	VIEWS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics VIEWS_SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing
VIEWS_RUN = $(VIEWS_ENV) $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_SOURCES = flow/views_settings.tcl flow/flow_settings.tcl

VIEW_PAIRS = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode).,$(VIEW_CORNERS)))
VIEW_SDC = $(foreach pair,$(VIEW_PAIRS),$(VIEWS_DIR)/sdc/skyros_mcg.$(pair).sdc)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/skyros_mcg.$(corner).spef)
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/skyros_mcg.$(corner).lib)
VIEW_READBACK = $(foreach pair,$(VIEW_PAIRS),$(VIEWS_WORK)/readback.$(pair).tsv)
KIT_SEQUENTIAL = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_2*.lib)
VIEW_SEQUENTIAL = $(addprefix $(VIEWS_WORK)/liberty/,$(notdir $(KIT_SEQUENTIAL)))

.PHONY: handoff-views views-readback

handoff-views: $(VIEWS_DIR)/gds/skyros_mcg.gds $(VIEWS_DIR)/lef/skyros_mcg.lef $(VIEW_SDC) $(VIEW_SPEF) \
	$(VIEW_LIBERTY) views-readback
	ls -l $(VIEWS_DIR)/*

# Filled layout, streamed by the final stage with the kit's cells
$(VIEWS_DIR)/gds/skyros_mcg.gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Netlists with and without supply pins, and the LEF abstract
$(VIEWS_DIR)/lef/skyros_mcg.lef: $(FLOW_BUILD)/6_final.odb flow/views.tcl $(VIEWS_SOURCES)
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_RUN) -log $(VIEWS_WORK)/views.log flow/views.tcl

# Run-time copies of the kit's sequential libraries without the clock gates' when conditions
$(VIEWS_WORK)/liberty/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Standalone constraints for each mode and corner, resolved on the routed block with the sign-off extraction
$(VIEWS_DIR)/sdc/skyros_mcg.%.sdc: $(FLOW_BUILD)/6_final.odb $(VIEW_SEQUENTIAL) flow/views_sdc.tcl $(VIEWS_SOURCES) \
		$(wildcard constraints/*.sdc) $(SIGNOFF_OUT)/parasitics/SS.spef
	mkdir -p $(VIEWS_WORK)
	VIEWS_MODE=$(word 1,$(subst ., ,$*)) VIEWS_CORNER=$(word 2,$(subst ., ,$*)) \
		$(VIEWS_RUN) -log $(VIEWS_WORK)/sdc.$*.log flow/views_sdc.tcl

# Sign-off extraction for each corner. The kit has one rule set, so the three files are the same.
$(VIEWS_DIR)/spef/skyros_mcg.%.spef: $(SIGNOFF_OUT)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

$(SIGNOFF_OUT)/parasitics/%.spef:
	@echo "No sign-off extraction $@: the views take their parasitics from a sign-off run" && exit 1

# Functional Liberty abstract of the block at each corner, one session each
$(VIEWS_DIR)/lib/skyros_mcg.%.lib: $(VIEWS_DIR)/sdc/skyros_mcg.func.%.sdc flow/views_liberty.tcl
	VIEWS_CORNER=$* $(VIEWS_RUN) -log $(VIEWS_WORK)/liberty.$*.log flow/views_liberty.tcl

# Time each standalone file again in a fresh session and compare with the sign-off timing of its mode and corner
$(VIEWS_WORK)/readback.%.tsv: $(VIEWS_DIR)/sdc/skyros_mcg.%.sdc flow/views_readback.tcl
	VIEWS_MODE=$(word 1,$(subst ., ,$*)) VIEWS_CORNER=$(word 2,$(subst ., ,$*)) \
		$(VIEWS_RUN) -log $(VIEWS_WORK)/readback.$*.log flow/views_readback.tcl

views-readback: $(VIEW_READBACK)
	@printf "mode\tcorner\tside\tWNS\tsign-off\tTNS\tsign-off\tendpoints\tsign-off\tWNS diff ps\tTNS diff ps\tverdict\n"
	@cat $(VIEW_READBACK)
	@! grep -q FAIL $(VIEW_READBACK)

# BIST through the TAP on the final netlist, with good macros and with one stuck bit
BIST_NETLIST ?= $(FLOW_BUILD)/6_final.v
BIST_WORK ?= build/checks/bist_netlist
BIST_ENV = BIST_NETLIST=$(BIST_NETLIST) BIST_WORK=$(BIST_WORK) FLOW_HOME=$(FLOW_HOME)

.PHONY: check-bist-netlist check-bist-netlist-bad

check-bist-netlist: $(FLOW_BUILD)/6_final.odb
	$(BIST_ENV) tests/bist_netlist/run.sh good

check-bist-netlist-bad: $(FLOW_BUILD)/6_final.odb
	$(BIST_ENV) tests/bist_netlist/run.sh bad
