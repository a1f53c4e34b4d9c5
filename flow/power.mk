# Skyros-MCG power baseline at the workload

POWER_BUILD ?= build
POWER_RELEASE ?= df90f92
POWER_OUT ?= build/power
POWER_LEVELS ?= skyros_mcg skyros_mcg_eco1
POWER_DATABASE_skyros_mcg = $(POWER_BUILD)/flow/6_final.odb
POWER_DATABASE_skyros_mcg_eco1 = $(POWER_BUILD)/eco1/6_final.odb
OPENROAD ?= openroad
PYTHON_EXE ?= python3
VERILATOR ?= verilator

POWER_SOURCE = $(POWER_OUT)/src
POWER_SIM = $(POWER_OUT)/sim
POWER_CYCLES = $(POWER_SIM)/memory_cycles.txt

.PHONY: power-baseline power-baseline-bad
.PRECIOUS: $(POWER_OUT)/%/clock_leaves.tsv

# Baseline tables of every level
power-baseline: $(foreach level,$(POWER_LEVELS),$(POWER_OUT)/$(level)/baseline.rst)

# Export the release's sources, which the signed-off workload ran on
$(POWER_SOURCE)/design.json:
	rm -rf $(POWER_SOURCE)
	mkdir -p $(POWER_SOURCE)
	git archive $(POWER_RELEASE) rtl tb macros design.json | tar -x -C $(POWER_SOURCE)

# Run the workload on the release's RTL with the memory port probe
$(POWER_CYCLES): $(POWER_SOURCE)/design.json tests/power/memory_probe.sv
	mkdir -p $(POWER_SIM)
	tests/scan_shift/cell_models.sh $(POWER_SIM)/cells.v
	@echo "Building the workload bench on the RTL of $(POWER_RELEASE)"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -O2 -j 2 --build-jobs 2 --top-module skyros_mcg_tb \
		--Mdir $(POWER_SIM) -o bench -I$(POWER_SOURCE)/tb -I$(POWER_SOURCE)/rtl $(POWER_SIM)/cells.v \
		$(POWER_SOURCE)/macros/*.v \
		$(addprefix $(POWER_SOURCE)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(POWER_SOURCE)/design.json'))['files']))")) \
		$(POWER_SOURCE)/tb/skyros_mcg_tb.sv tests/power/memory_probe.sv > $(POWER_SIM)/build.log 2>&1 \
		|| { tail -20 $(POWER_SIM)/build.log; exit 1; }
	@echo "Running test=workload seed=1"
	$(POWER_SIM)/bench +verilator+seed+1 +test=workload +seed=1 \
		+period_ns=$(shell $(PYTHON_EXE) -c "import json; print([c['period_ns'] for c in json.load(open('$(POWER_SOURCE)/design.json'))['clocks'] if c['port'] == 'clk'][0])") \
		+memory_cycles=$@.tmp > $(POWER_SIM)/run.log 2>&1 || { tail -20 $(POWER_SIM)/run.log; exit 1; }
	grep -qx "BENCH PASS" $(POWER_SIM)/run.log || { tail -20 $(POWER_SIM)/run.log; exit 1; }
	mv $@.tmp $@

# Trace the clock network of a level's final database
$(POWER_OUT)/%/clock_leaves.tsv: flow/power_tree.tcl
	mkdir -p $(POWER_OUT)/$*
	POWER_DATABASE=$(POWER_DATABASE_$*) POWER_TREE_DIR=$(POWER_OUT)/$* \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 -log $(POWER_OUT)/$*/tree.log flow/power_tree.tcl > /dev/null
	grep -q "^TREE DONE" $(POWER_OUT)/$*/tree.log || { tail -5 $(POWER_OUT)/$*/tree.log; exit 1; }

# Tables of a level from its sign-off run
$(POWER_OUT)/%/baseline.rst: $(POWER_OUT)/%/clock_leaves.tsv $(POWER_CYCLES) flow/power_baseline.py
	$(PYTHON_EXE) flow/power_baseline.py --build $(POWER_BUILD) --level $* --limits signoff/$*.limits.toml \
		--sources $(POWER_SOURCE) --cycles $(POWER_CYCLES) --tree $(POWER_OUT)/$* --out $(POWER_OUT)/$*

# Each step must stop on a damaged input: a report without its power section, an activity line that is not
# understood, a cycle file cut short, a database that does not exist
POWER_BAD = $(POWER_OUT)/bad
POWER_BAD_RUN = $(POWER_BAD)/build/signoff/skyros_mcg

power-baseline-bad: $(POWER_OUT)/skyros_mcg/baseline.rst
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD_RUN)/activity $(POWER_BAD_RUN)/power
	ln -s $(abspath $(POWER_BUILD))/signoff/skyros_mcg/power/instances.tsv $(POWER_BAD_RUN)/power/
	for file in $(abspath $(POWER_BUILD))/signoff/skyros_mcg/power/macro*.lib; do ln -s $$file $(POWER_BAD_RUN)/power/; done
	$(PYTHON_EXE) -c "import json, sys; data = json.load(open(sys.argv[1])); del data['checks']['power']; \
		json.dump(data, open(sys.argv[2], 'w'))" $(POWER_BUILD)/signoff/skyros_mcg/report.json $(POWER_BAD_RUN)/report.json
	ln -s $(abspath $(POWER_BUILD))/signoff/skyros_mcg/activity/activity.tcl $(POWER_BAD_RUN)/activity/
	@echo "Damage 1: report.json without its power section"
	! $(PYTHON_EXE) flow/power_baseline.py --build $(POWER_BAD)/build --level skyros_mcg \
		--limits signoff/skyros_mcg.limits.toml --sources $(POWER_SOURCE) --cycles $(POWER_CYCLES) \
		--tree $(POWER_OUT)/skyros_mcg --out $(POWER_BAD)/out 2> $(POWER_BAD)/report.err
	grep "no power section" $(POWER_BAD)/report.err
	@echo "Damage 2: an activity line that is not understood"
	cp $(POWER_BUILD)/signoff/skyros_mcg/report.json $(POWER_BAD_RUN)/report.json
	rm $(POWER_BAD_RUN)/activity/activity.tcl
	sed '1000s/.*/set "::so::activity(u_meter.stray)" {0.5e+09}/' $(POWER_BUILD)/signoff/skyros_mcg/activity/activity.tcl \
		> $(POWER_BAD_RUN)/activity/activity.tcl
	! $(PYTHON_EXE) flow/power_baseline.py --build $(POWER_BAD)/build --level skyros_mcg \
		--limits signoff/skyros_mcg.limits.toml --sources $(POWER_SOURCE) --cycles $(POWER_CYCLES) \
		--tree $(POWER_OUT)/skyros_mcg --out $(POWER_BAD)/out 2> $(POWER_BAD)/activity.err
	grep "activity.tcl:1000: line not understood" $(POWER_BAD)/activity.err
	@echo "Damage 3: a cycle file cut inside a line"
	ln -sf $(abspath $(POWER_BUILD))/signoff/skyros_mcg/activity/activity.tcl $(POWER_BAD_RUN)/activity/activity.tcl
	head -n 10000 $(POWER_CYCLES) > $(POWER_BAD)/memory_cycles.txt
	sed -n 10001p $(POWER_CYCLES) | cut -d " " -f 1-10 >> $(POWER_BAD)/memory_cycles.txt
	! $(PYTHON_EXE) flow/power_baseline.py --build $(POWER_BAD)/build --level skyros_mcg \
		--limits signoff/skyros_mcg.limits.toml --sources $(POWER_SOURCE) --cycles $(POWER_BAD)/memory_cycles.txt \
		--tree $(POWER_OUT)/skyros_mcg --out $(POWER_BAD)/out 2> $(POWER_BAD)/cycles.err
	grep "fields, the header names" $(POWER_BAD)/cycles.err
	@echo "Damage 4: a database that does not exist"
	! POWER_DATABASE=$(POWER_BAD)/missing.odb POWER_TREE_DIR=$(POWER_BAD) \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 -log $(POWER_BAD)/tree.log flow/power_tree.tcl > /dev/null
	grep "TREE ERROR: database .* does not exist" $(POWER_BAD)/tree.log
	@echo "PASS: the power baseline stops on each damaged input"
