# Shift-mode exception checks

SHIFT_PROOF_BUILD ?= build/shift_proof
SHIFT_CHAN_NETLIST ?= $(CHAN_OWN)/tdec_chan.v
SHIFT_TOP_NETLIST ?= $(TOP_OWN)/tdec_top.v
SHIFT_CHAN_CHAINS ?= $(CHECKS_CHAN_CHAINS)
SHIFT_TOP_CHAINS ?= $(CHECKS_TOP_CHAINS)
SHIFT_CHAN_SDC ?= constraints/tdec_chan.shift.sdc
SHIFT_TOP_SDC ?= constraints/tdec_top.shift.sdc

.PHONY: check-shift-exceptions check-shift-exceptions-chan check-shift-exceptions-top

check-shift-exceptions:
	@$(CHECKS_MAKE) -k check-shift-exceptions-chan check-shift-exceptions-top \
	  || { echo "check-shift-exceptions: FAIL"; exit 1; }
	@echo "check-shift-exceptions: pass"

# Refuse a level whose routed layout is missing, since the proof is about the final netlist
# $(call shift_final,level,DEF in use,final DEF)
define shift_final
	@test "$(2)" = "$(3)" \
	  || { echo "FAIL: shift_exceptions $(1) needs the routed layout $(3), not $(2)"; exit 1; }
endef

# Expand the constraints in the timer, then prove every false and multicycle path
# $(call shift_proof,level,netlist,chains,constraints,partition netlist,partition chains)
define shift_proof
	@mkdir -p $(SHIFT_PROOF_BUILD)/$(1)
	@echo "== shift-mode exceptions of $(1) on $(2)"
	@SHIFT_LEVEL=$(1) SHIFT_NETLIST=$(2) SHIFT_CHAN_NETLIST=$(5) SHIFT_SDC=$(4) \
	  SHIFT_WRITTEN=$(SHIFT_PROOF_BUILD)/$(1)/constraints.sdc \
	  $(call layout_script,checks/shift_exceptions.tcl,$(CHECKS_THREADS)) > $(SHIFT_PROOF_BUILD)/$(1)/constraints.log 2>&1 \
	  || { tail -5 $(SHIFT_PROOF_BUILD)/$(1)/constraints.log; \
	       echo "FAIL: shift_exceptions $(1) could not read $(4), log $(SHIFT_PROOF_BUILD)/$(1)/constraints.log"; exit 1; }
	@python3 checks/shift_exceptions.py --level $(1) --netlist $(2) --chains $(3) \
	  $(if $(5),--chan-netlist $(5) --chan-chains $(6)) \
	  --exceptions $(SHIFT_PROOF_BUILD)/$(1)/constraints.sdc --report $(SHIFT_PROOF_BUILD)/$(1)/shift_exceptions.rpt \
	  > $(SHIFT_PROOF_BUILD)/$(1)/shift_exceptions.log 2>&1; status=$$?; \
	  grep -E '^(shift_exceptions|FAIL)' $(SHIFT_PROOF_BUILD)/$(1)/shift_exceptions.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q FAIL $(SHIFT_PROOF_BUILD)/$(1)/shift_exceptions.log || tail -5 $(SHIFT_PROOF_BUILD)/$(1)/shift_exceptions.log; \
	    echo "shift_exceptions $(1) failed (exit $$status), log $(SHIFT_PROOF_BUILD)/$(1)/shift_exceptions.log"; \
	  fi; \
	  exit $$status
endef

SHIFT_SCRIPTS := checks/shift_exceptions.py checks/shift_exceptions.tcl checks/kit.tcl

check-shift-exceptions-chan: $(CHAN_OWN)/tdec_chan.spef $(SHIFT_SCRIPTS)
	$(call shift_final,tdec_chan,$(CHECKS_CHAN_DEF),$(CHAN_FINAL_DEF))
	$(call shift_proof,tdec_chan,$(SHIFT_CHAN_NETLIST),$(SHIFT_CHAN_CHAINS),$(SHIFT_CHAN_SDC))

# The top is proved flat, with the partitions' exceptions of checks/flat_partitions.sdc under each instance
check-shift-exceptions-top: $(CHAN_OWN)/tdec_chan.spef $(TOP_OWN)/tdec_top.spef $(SHIFT_SCRIPTS) checks/flat_partitions.sdc
	$(call shift_final,tdec_chan,$(CHECKS_CHAN_DEF),$(CHAN_FINAL_DEF))
	$(call shift_final,tdec_top,$(CHECKS_TOP_DEF),$(TOP_FINAL_DEF))
	$(call shift_proof,tdec_top,$(SHIFT_TOP_NETLIST),$(SHIFT_TOP_CHAINS),$(SHIFT_TOP_SDC),$(SHIFT_CHAN_NETLIST),$(SHIFT_CHAN_CHAINS))
