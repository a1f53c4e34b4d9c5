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

# Build the workload bench on a source tree with a probe bound in, then run test=workload seed=1
# Arguments: sources, simulation folder, probe, cycle file
define power_workload_run
	mkdir -p $(2)
	tests/scan_shift/cell_models.sh $(2)/cells.v
	@echo "Building the workload bench on $(1) with $(3)"
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -O2 -j 2 --build-jobs 2 --top-module skyros_mcg_tb \
		--Mdir $(2) -o bench -I$(1)/tb -I$(1)/rtl $(2)/cells.v \
		$(1)/macros/*.v \
		$(addprefix $(1)/,$(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))")) \
		$(1)/tb/skyros_mcg_tb.sv $(3) > $(2)/build.log 2>&1 \
		|| { tail -20 $(2)/build.log; exit 1; }
	@echo "Running test=workload seed=1"
	$(2)/bench +verilator+seed+1 +test=workload +seed=1 \
		+period_ns=$(shell $(PYTHON_EXE) -c "import json; print([c['period_ns'] for c in json.load(open('$(1)/design.json'))['clocks'] if c['port'] == 'clk'][0])") \
		+memory_cycles=$(4).tmp > $(2)/run.log 2>&1 || { tail -20 $(2)/run.log; exit 1; }
	grep -qx "BENCH PASS" $(2)/run.log || { tail -20 $(2)/run.log; exit 1; }
	mv $(4).tmp $(4)
endef

# Trace the clock network of a database into a folder
# Arguments: database, output folder
define power_tree_trace
	mkdir -p $(2)
	POWER_DATABASE=$(1) POWER_TREE_DIR=$(2) \
		$(OPENROAD) -exit -no_init -no_splash -threads 1 -log $(2)/tree.log flow/power_tree.tcl > /dev/null \
		|| { tail -5 $(2)/tree.log; exit 1; }
	grep -q "^TREE DONE" $(2)/tree.log || { tail -5 $(2)/tree.log; exit 1; }
endef

# Run the workload on the release's RTL with the memory port probe
$(POWER_CYCLES): $(POWER_SOURCE)/design.json tests/power/memory_probe.sv
	$(call power_workload_run,$(POWER_SOURCE),$(POWER_SIM),tests/power/memory_probe.sv,$@)

# Trace the clock network of a level's final database
$(POWER_OUT)/%/clock_leaves.tsv: flow/power_tree.tcl
	$(call power_tree_trace,$(POWER_DATABASE_$*),$(POWER_OUT)/$*)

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

# Release record: memory clock pins on the working tree's RTL, and power from the level's sign-off run
POWER_RECORD = $(POWER_OUT)/record
POWER_RECORD_LEVEL ?= skyros_mcg
POWER_RECORD_SOURCE = $(POWER_RECORD)/src
POWER_RECORD_SIM = $(POWER_RECORD)/sim
POWER_RECORD_CYCLES = $(POWER_RECORD_SIM)/memory_gate_cycles.txt
POWER_RECORD_TREE = $(POWER_RECORD)/tree
POWER_RECORD_ARGUMENTS = --cycles $(POWER_RECORD_CYCLES) --bench-log $(POWER_RECORD_SIM)/run.log \
	--baseline runs/power-baseline.rst --settings flow/flow_settings.tcl

.PHONY: power-record power-record-pins power-record-bad

# Both parts from the level's sign-off run. The tree is traced again on every call, because its rule could not
# otherwise tell a new database from the one that it traced.
power-record: $(POWER_RECORD)/pins.rst
	$(call power_tree_trace,$(POWER_DATABASE_$(POWER_RECORD_LEVEL)),$(POWER_RECORD_TREE))
	$(PYTHON_EXE) flow/power_record.py $(POWER_RECORD_ARGUMENTS) --out $(POWER_RECORD) --build $(POWER_BUILD) \
		--level $(POWER_RECORD_LEVEL) --limits signoff/$(POWER_RECORD_LEVEL).limits.toml \
		--configuration signoff/$(POWER_RECORD_LEVEL).toml --sources $(POWER_RECORD_SOURCE) --tree $(POWER_RECORD_TREE)

# Memory clock pins alone, from the RTL run
power-record-pins: $(POWER_RECORD)/pins.rst

# Copy the working tree's sources, which the record simulates
$(POWER_RECORD_SOURCE)/design.json: design.json $(wildcard rtl/* tb/* macros/*)
	rm -rf $(POWER_RECORD_SOURCE)
	mkdir -p $(POWER_RECORD_SOURCE)
	cp -r rtl tb macros design.json $(POWER_RECORD_SOURCE)/

# Run the workload on them with the memory clock gate probe
$(POWER_RECORD_CYCLES): $(POWER_RECORD_SOURCE)/design.json tests/power/memory_gate_probe.sv
	$(call power_workload_run,$(POWER_RECORD_SOURCE),$(POWER_RECORD_SIM),tests/power/memory_gate_probe.sv,$@)

$(POWER_RECORD)/pins.rst: $(POWER_RECORD_CYCLES) flow/power_record.py flow/power_baseline.py runs/power-baseline.rst
	$(PYTHON_EXE) flow/power_record.py $(POWER_RECORD_ARGUMENTS) --out $(POWER_RECORD)

# The record must stop on a damaged input: a cycle file cut short, an access whose gate is closed, an exact gate
# open without an access, a sign-off run without its report
POWER_RECORD_BAD = $(POWER_RECORD)/bad
POWER_RECORD_BAD_ARGUMENTS = --bench-log $(POWER_RECORD_SIM)/run.log --baseline runs/power-baseline.rst \
	--settings flow/flow_settings.tcl --out $(POWER_RECORD_BAD)/out

# Change one field of line 10001, in the window: the gate of the first pin whose needed field is NEEDED, among the
# pins whose name matches PINS, is set to GATE
define power_record_damage
	awk -v needed=$(1) -v gate=$(2) -v pins='$(3)' 'NR == 1 { for (i = 2; i <= NF; i++) name[i - 1] = $$i } \
		NR == 10001 { for (i = 1; i <= NF; i++) if (name[i] ~ pins && name[i] ~ /\.needed$$/ && $$i == needed) { \
			target = name[i]; sub(/needed$$/, "gate", target); \
			for (j = 1; j <= NF; j++) if (name[j] == target) { $$j = gate; print "Damaged " target > "/dev/stderr" }; \
			break } } { print }' $(POWER_RECORD_CYCLES) > $(4)
endef

power-record-bad: $(POWER_RECORD)/pins.rst
	rm -rf $(POWER_RECORD_BAD)
	mkdir -p $(POWER_RECORD_BAD)/build/signoff/$(POWER_RECORD_LEVEL)
	@echo "Damage 1: a cycle file cut short inside the window"
	head -n 10000 $(POWER_RECORD_CYCLES) > $(POWER_RECORD_BAD)/short.txt
	! $(PYTHON_EXE) flow/power_record.py $(POWER_RECORD_BAD_ARGUMENTS) --cycles $(POWER_RECORD_BAD)/short.txt \
		2> $(POWER_RECORD_BAD)/short.err
	grep "before the window ends" $(POWER_RECORD_BAD)/short.err
	@echo "Damage 2: a needed cycle whose gate is closed"
	$(call power_record_damage,1,0,.,$(POWER_RECORD_BAD)/closed.txt)
	! $(PYTHON_EXE) flow/power_record.py $(POWER_RECORD_BAD_ARGUMENTS) --cycles $(POWER_RECORD_BAD)/closed.txt \
		2> $(POWER_RECORD_BAD)/closed.err
	grep "needed cycles outside a clocked one" $(POWER_RECORD_BAD)/closed.err
	@echo "Damage 3: an exact gate open without an access"
	$(call power_record_damage,0,1,^count,$(POWER_RECORD_BAD)/loose.txt)
	! $(PYTHON_EXE) flow/power_record.py $(POWER_RECORD_BAD_ARGUMENTS) --cycles $(POWER_RECORD_BAD)/loose.txt \
		2> $(POWER_RECORD_BAD)/loose.err
	grep "gates on exact enables open without an access" $(POWER_RECORD_BAD)/loose.err
	@echo "Damage 4: a sign-off run without its report"
	! $(PYTHON_EXE) flow/power_record.py $(POWER_RECORD_BAD_ARGUMENTS) --cycles $(POWER_RECORD_CYCLES) \
		--build $(POWER_RECORD_BAD)/build --level $(POWER_RECORD_LEVEL) \
		--limits signoff/$(POWER_RECORD_LEVEL).limits.toml --configuration signoff/$(POWER_RECORD_LEVEL).toml \
		--sources $(POWER_RECORD_SOURCE) --tree $(POWER_RECORD_BAD) 2> $(POWER_RECORD_BAD)/report.err
	grep "report.json does not exist" $(POWER_RECORD_BAD)/report.err
	@echo "PASS: the power record stops on each damaged input"
