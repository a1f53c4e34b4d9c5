# Skyros-MCG timing exception census

CENSUS_DATABASE ?= build/flow/6_final.odb
CENSUS_DIR ?= build/census
CENSUS_CONFIG ?= signoff/skyros_mcg.toml
CENSUS_THREADS ?= 4
FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

CENSUS_RUN = FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLOW_THREADS=$(CENSUS_THREADS) CENSUS_DATABASE=$(CENSUS_DATABASE) \
	$(OPENROAD) -exit -no_init -no_splash -threads $(CENSUS_THREADS)

.PHONY: exception-census census-doc exception-census-bad

# Endpoints of every timing exception in each sign-off mode, one session a mode
exception-census: $(CENSUS_DIR)/exception_census.rst

$(CENSUS_DIR)/exception_census.rst: $(CENSUS_DATABASE) $(CENSUS_CONFIG) $(wildcard constraints/*.sdc) \
		flow/exception_census.tcl flow/exception_census.py flow/flow_settings.tcl
	mkdir -p $(CENSUS_DIR)
	$(PYTHON_EXE) flow/exception_census.py modes $(CENSUS_CONFIG) > $(CENSUS_DIR)/modes.txt
	while read -r mode settings files; do \
	  variables=$$(if [ "$$settings" != - ]; then echo "$$settings" | tr , ' '; fi); \
	  env $$variables CENSUS_MODE=$$mode CENSUS_SDC="$$files" CENSUS_OUTPUT=$(CENSUS_DIR)/$$mode.tsv \
	    $(CENSUS_RUN) -log $(CENSUS_DIR)/$$mode.log flow/exception_census.tcl < /dev/null || exit 1; \
	done < $(CENSUS_DIR)/modes.txt
	$(PYTHON_EXE) flow/exception_census.py table $(CENSUS_DIR)/modes.txt $(CENSUS_DIR) > $@.tmp
	mv $@.tmp $@

# Copy the census into the documents, to be committed with its generator
census-doc: $(CENSUS_DIR)/exception_census.rst
	cp $< doc/exception_census.rst

# The census must fail on a copy of the functional constraints with one reason removed, and on one with a
# misspelt option
exception-census-bad:
	mkdir -p $(CENSUS_DIR)/bad
	sed '/^# Bound the scan inputs into chain heads clocked by pclk/,/^set_max_delay/{/^#/d;}' constraints/func.sdc \
		> $(CENSUS_DIR)/bad/no_reason.sdc
	sed 's/^set_false_path -from \[get_ports scan_in\*\]/set_false_path -form [get_ports scan_in*]/' \
		constraints/func.sdc > $(CENSUS_DIR)/bad/malformed.sdc
	for damage in no_reason malformed; do \
	  if cmp -s constraints/func.sdc $(CENSUS_DIR)/bad/$$damage.sdc; then \
	    echo "FAIL: $$damage.sdc is not damaged"; exit 1; \
	  fi; \
	  if CENSUS_MODE=func CENSUS_SDC=$(CENSUS_DIR)/bad/$$damage.sdc CENSUS_OUTPUT=$(CENSUS_DIR)/bad/$$damage.tsv \
	      $(CENSUS_RUN) flow/exception_census.tcl > $(CENSUS_DIR)/bad/$$damage.log 2>&1 < /dev/null; then \
	    echo "FAIL: the census passed $$damage.sdc"; exit 1; \
	  fi; \
	  grep "CENSUS ERROR" $(CENSUS_DIR)/bad/$$damage.log || { echo "FAIL: no census error for $$damage.sdc"; exit 1; }; \
	done
	grep -q "set_max_delay has no reason" $(CENSUS_DIR)/bad/no_reason.log
	grep -q "does not read: -form" $(CENSUS_DIR)/bad/malformed.log
	@echo "PASS: the census fails on both damaged copies"
