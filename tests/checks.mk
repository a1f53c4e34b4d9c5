# Own checks that sign-off does not make

CHECK_DATABASE ?= build/flow/6_final.odb
CHECK_FLOORPLAN ?= build/flow/3_scan.odb
SCAN_DESCRIPTION ?= doc/scan_chains.txt
SIGNOFF_REPORT ?= build/signoff/skyros_mcg/report.json
SIGNOFF_REPORT_FAST ?= build/signoff/skyros_mcg_1g2/report.json
CHECK_THREADS ?= 4
PYTHON_EXE ?= python3

CHECK_ENV = CHECK_DATABASE=$(CHECK_DATABASE) CHECK_FLOORPLAN=$(CHECK_FLOORPLAN) \
	SCAN_DESCRIPTION=$(SCAN_DESCRIPTION) CHECK_THREADS=$(CHECK_THREADS) PYTHON_EXE=$(PYTHON_EXE)

.PHONY: own-checks check-scan-shift check-four-state check-four-state-rtl check-four-state-netlist \
	check-targets check-ir check-spares check-base-layers check-clock-leaves check-bad-inputs \
	check-ports check-ports-bad check-memory-gates check-memory-gates-bad check-gate-assertion \
	check-fast-add check-fast-add-bad check-port-faults check-port-faults-bad check-sync-wrappers

# Every own check on the final database and the sign-off report
own-checks: check-scan-shift check-four-state check-targets check-ir check-bist-netlist check-spares \
	check-clock-leaves

# Shift a walking one and random words through every chain, then capture with scan_mode set
check-scan-shift:
	$(CHECK_ENV) tests/scan_shift/run.sh

# Reset from all flops unknown, on the RTL (for CI) and on the netlist
check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	$(CHECK_ENV) tests/four_state/run.sh rtl

check-four-state-netlist:
	$(CHECK_ENV) tests/four_state/run.sh netlist

# Utilization at the floorplan, chain count and balance, SLVT share
check-targets:
	mkdir -p build/checks
	$(CHECK_ENV) openroad -exit -no_init -no_splash -threads 1 -log build/checks/targets.log tests/targets/check_final.tcl

# Spare clusters: kinds, ties, fixed and untouched, and each kind within 15 um of every logic cell
check-spares:
	$(CHECK_ENV) tests/spares/run.sh

# Base layers of the final database against the committed digest, the start gate of a metal-only change
check-base-layers:
	$(CHECK_ENV) tests/spares/base_layers.sh

# Leaf buffers and clock gates within reach of the registers that they drive
check-clock-leaves:
	$(CHECK_ENV) tests/clock_leaves/run.sh

# Static drop scaled to 1.25 times the workload's power, at both levels
check-ir:
	$(PYTHON_EXE) tests/ir/check_ir.py $(SIGNOFF_REPORT)
	$(PYTHON_EXE) tests/ir/check_ir.py $(SIGNOFF_REPORT_FAST)

# Each check above must fail on a damaged input
check-bad-inputs: check-bist-netlist-bad exception-census-bad
	$(CHECK_ENV) tests/bad/run_bad_inputs.sh

# Every port of the gated RTL against the ungated reference commit, at every clock edge of every run
check-ports:
	$(CHECK_ENV) tests/ports/run.sh

# The port comparison must fail on a damaged RTL copy and on short, empty and missing traces
check-ports-bad:
	$(CHECK_ENV) tests/bad/ports.sh

# Adjacent accesses of one address in the FIFO and counter wrappers, and each macro clock pulse against its enable
check-memory-gates:
	$(CHECK_ENV) tests/memory_gates/run.sh

# The memory gate bench must fail on damaged gate enables
check-memory-gates-bad:
	$(CHECK_ENV) tests/bad/memory_gates.sh

# A state bank read gate one cycle late must fire the wrapper's assertion in the fixed bench
check-gate-assertion:
	$(CHECK_ENV) tests/bad/gate_assertion.sh

# The kept adder and carry-tree modules against wide integer sums, carry runs from every bit to every higher one
check-fast-add:
	$(CHECK_ENV) tests/fast_add/run.sh

# The kept adder bench must fail on damaged adders, sign-off's surviving carry-tree mutant among them
check-fast-add-bad:
	$(CHECK_ENV) tests/bad/fast_add.sh

# BIST status, pready in presetn, TEST_CTRL 0b11 and short rst_n pulses at the ports, on the RTL
check-port-faults:
	$(CHECK_ENV) tests/port_faults/run.sh $(PORT_FAULTS_DESIGN)

# The port fault bench must fail on a copy whose TAP status synchronizers keep their first stage through trst_n
check-port-faults-bad:
	$(CHECK_ENV) tests/port_faults/bad.sh

# Every register that takes another clock's data is a synchronizer wrapper's first stage or a qualified word, on the RTL
check-sync-wrappers:
	$(CHECK_ENV) tests/sync_wrappers/run.sh $(SYNC_WRAPPERS_DESIGN)
