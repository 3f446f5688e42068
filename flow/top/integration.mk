# Integration guide

INTEGRATION_BUILD := build/integration
INTEGRATION_DEF   ?= $(TOP_FINAL)/tdec_top.def
INTEGRATION_TOML  ?= signoff/tdec_top.toml
INTEGRATION_REPORT ?= $(TOP_SIGNOFF_OUT)/report.json
INTEGRATION_SDC   := constraints/tdec_top.func.sdc constraints/tdec_top.shift.sdc \
  constraints/tdec_chan.func.sdc constraints/tdec_chan.shift.sdc

.PHONY: integration-doc integration-clocks

# Write the pin, lane and supply tables from the final DEF, the clock arrival table from the top's
# whole sign-off run, and the exception table from the constraints
integration-doc:
	@echo "== integration tables"
	python3 flow/top/pin_table.py --def $(INTEGRATION_DEF) --power $(INTEGRATION_TOML) \
	  --notch $(wordlist 3,4,$(TOP_OUTLINE)) --out doc
	python3 flow/top/arrival_table.py --report $(INTEGRATION_REPORT) --out doc/integration_arrivals.rst
	python3 flow/top/exception_table.py --out doc/integration_exceptions.rst $(INTEGRATION_SDC)

# Measure clock insertion and skew across the hierarchy at both corners, for the guide's clock table
integration-clocks: $(FLAT_INPUTS)
	@mkdir -p $(INTEGRATION_BUILD)
	@for corner in SS FF; do \
	  echo "== clock tree at $$corner"; \
	  $(call flat_env,func,$$corner) CHECKS_REPORT=$(INTEGRATION_BUILD)/clock_tree_$$corner.rpt \
	    $(call layout_script,checks/clock_tree.tcl,1) > $(INTEGRATION_BUILD)/clock_tree_$$corner.log 2>&1 \
	    || { tail -20 $(INTEGRATION_BUILD)/clock_tree_$$corner.log; exit 1; }; \
	  cat $(INTEGRATION_BUILD)/clock_tree_$$corner.rpt; \
	done
