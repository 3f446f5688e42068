# Project checks beyond the sign-off command

include tools/checks.mk

CHECKS_BUILD   := build/checks
CHECKS_THREADS := 2
CHECKS_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Layouts: the routed one where it exists, the placed one until then
CHAN_FINAL_DEF := build/chan_flow/final/tdec_chan.def
TOP_FINAL_DEF  := build/top_flow/final/tdec_top.def
CHECKS_CHAN_DEF ?= $(firstword $(wildcard $(CHAN_FINAL_DEF)) build/chan_flow/placed/tdec_chan.def)
CHECKS_TOP_DEF  ?= $(firstword $(wildcard $(TOP_FINAL_DEF)) build/top_flow/results/asap7/tdec_top/base/3_place.def)
CHECKS_CHAN_FLOORPLAN ?= build/chan_flow/results/asap7/tdec_chan/base/2_floorplan.odb
CHECKS_CHAN_PLACED ?= build/chan_flow/placed/tdec_chan.def
CHECKS_CHAN_CHAINS ?= build/chan_flow/reports/asap7/tdec_chan/base/scan_chains.txt
CHECKS_TOP_CHAINS  ?= build/top_flow/reports/asap7/tdec_top/base/scan_chains.txt

# Partition abstract under the top's DEF: its own views once written, the stand-in before
CHAN_VIEWS ?= build/chan_flow/views
CHECKS_CHAN_LEF ?= $(firstword $(wildcard $(CHAN_VIEWS)/tdec_chan.lef) build/top_flow/standin/tdec_chan.lef)

# Netlist and parasitics of each level, written from its DEF into a folder named after it
# A routed DEF is extracted and a placed one estimated. source.txt records which.
CHAN_OWN := $(CHECKS_BUILD)/views/$(subst /,-,$(basename $(CHECKS_CHAN_DEF)))
TOP_OWN  := $(CHECKS_BUILD)/views/$(subst /,-,$(basename $(CHECKS_TOP_DEF)))

$(CHAN_OWN)/tdec_chan.spef: $(CHECKS_CHAN_DEF) checks/level_views.tcl checks/kit.tcl
	@echo "== tdec_chan netlist and parasitics from $(CHECKS_CHAN_DEF)"
	@mkdir -p $(@D)
	LEVEL_NAME=tdec_chan LEVEL_DEF=$(CHECKS_CHAN_DEF) LEVEL_OUT=$(@D) \
	  $(call layout_script,checks/level_views.tcl,$(CHECKS_THREADS)) > $(@D)/views.log 2>&1 \
	  || { tail -20 $(@D)/views.log; exit 1; }

$(TOP_OWN)/tdec_top.spef: $(CHECKS_TOP_DEF) checks/level_views.tcl checks/kit.tcl
	@echo "== tdec_top netlist and parasitics from $(CHECKS_TOP_DEF)"
	@mkdir -p $(@D)
	LEVEL_NAME=tdec_top LEVEL_DEF=$(CHECKS_TOP_DEF) LEVEL_EXTRA_LEF=$(CHECKS_CHAN_LEF) LEVEL_OUT=$(@D) \
	  $(call layout_script,checks/level_views.tcl,$(CHECKS_THREADS)) > $(@D)/views.log 2>&1 \
	  || { tail -20 $(@D)/views.log; exit 1; }

# The partition's netlist and SPEF for the flat top: its views where they exist, else the own ones
CHAN_VIEW_FILES := $(CHAN_VIEWS)/tdec_chan.v $(foreach corner,SS FF,$(CHAN_VIEWS)/tdec_chan_$(corner).spef)
CHAN_VIEW_READY := $(if $(filter 3,$(words $(wildcard $(CHAN_VIEW_FILES)))),1,0)
FLAT_CHAN_NETLIST := $(if $(filter 1,$(CHAN_VIEW_READY)),$(CHAN_VIEWS)/tdec_chan.v,$(CHAN_OWN)/tdec_chan.v)
flat_chan_spef = $(if $(filter 1,$(CHAN_VIEW_READY)),$(CHAN_VIEWS)/tdec_chan_$(1).spef,$(CHAN_OWN)/tdec_chan.spef)

flat_env = CHECKS_CORNER=$(2) CHECKS_MODE=$(1) CHECKS_LEVEL=tdec_top \
  FLAT_TOP_NETLIST=$(TOP_OWN)/tdec_top.v FLAT_TOP_SPEF=$(TOP_OWN)/tdec_top.spef \
  FLAT_CHAN_NETLIST=$(FLAT_CHAN_NETLIST) FLAT_CHAN_SPEF=$(call flat_chan_spef,$(2))
chan_env = CHECKS_CORNER=$(2) CHECKS_MODE=$(1) CHECKS_LEVEL=tdec_chan \
  CHAN_NETLIST=$(CHAN_OWN)/tdec_chan.v CHAN_SPEF=$(CHAN_OWN)/tdec_chan.spef

FLAT_INPUTS := $(TOP_OWN)/tdec_top.spef $(if $(filter 1,$(CHAN_VIEW_READY)),,$(CHAN_OWN)/tdec_chan.spef) \
  checks/kit.tcl checks/flat_load.tcl checks/flat_partitions.sdc

# Run one check, print its figures and keep its whole log
# $(call run_check,log,command)
define run_check
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -E '^(outline|  (gds|abstract) |ir_sum|flat_timing|clock_tree|lane_skew|gray_bus|slvt_share|utilization|xcheck|scan_shift|  SCAN chain|FAIL|note)' $(1); \
	  if [ $$status -ne 0 ]; then \
	    grep -qE 'FAIL' $(1) || tail -5 $(1); \
	    echo "$(basename $(notdir $(1))) failed (exit $$status), log $(1)"; \
	  fi; \
	  exit $$status
endef

.PHONY: checks checks-chan checks-top lane-skew checks-source

CHECK_CORNERS := SS FF
CHAN_CHECKS := check-slvt-chan check-utilization-floorplan check-utilization-placed \
  $(foreach corner,$(CHECK_CORNERS),check-gray-bus-chan-$(corner)) check-scan-chan \
  check-shift-exceptions-chan
TOP_CHECKS := $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),check-flat-timing-$(mode)-$(corner))) \
  check-clock-tree $(foreach corner,$(CHECK_CORNERS),check-lane-skew-$(corner) check-gray-bus-top-$(corner)) \
  check-slvt-top check-xcheck check-scan-top check-ir-sum check-shift-exceptions-top check-outline-top

# Say which databases are measured
checks-source: $(CHAN_OWN)/tdec_chan.spef $(TOP_OWN)/tdec_top.spef
	@echo "tdec_chan: $$(cat $(CHAN_OWN)/source.txt) parasitics"
	@echo "tdec_top: $$(cat $(TOP_OWN)/source.txt) parasitics"
	@echo "partition in the flat top: $(FLAT_CHAN_NETLIST), $(call flat_chan_spef,SS)"

# Every check of a level, going on past a miss
checks-chan: checks-source
	@$(CHECKS_MAKE) -k $(CHAN_CHECKS) || { echo "checks-chan: FAIL"; exit 1; }
	@echo "checks-chan: pass"

checks-top: checks-source
	@$(CHECKS_MAKE) -k $(TOP_CHECKS) || { echo "checks-top: FAIL"; exit 1; }
	@echo "checks-top: pass"

checks: checks-source
	@$(CHECKS_MAKE) -k $(CHAN_CHECKS) $(TOP_CHECKS) || { echo "checks: FAIL"; exit 1; }
	@echo "checks: pass"

lane-skew: checks-source
	@$(CHECKS_MAKE) -k $(foreach corner,$(CHECK_CORNERS),check-lane-skew-$(corner)) \
	  || { echo "lane-skew: FAIL, reports $(CHECKS_BUILD)/lane_skew_*.rpt"; exit 1; }
	@echo "lane-skew: pass, reports $(CHECKS_BUILD)/lane_skew_*.rpt"

# SLVT share of each level
check-slvt-chan:
	$(call run_check,$(CHECKS_BUILD)/logs/slvt_chan.log,python3 checks/slvt_share.py tdec_chan $(CHECKS_CHAN_DEF))

check-slvt-top:
	$(call run_check,$(CHECKS_BUILD)/logs/slvt_top.log,python3 checks/slvt_share.py tdec_top $(CHECKS_TOP_DEF))

# Static drop of both levels added at each partition, from the two levels' sign-off runs
CHECKS_SIGNOFF_TOP  ?= $(SIGNOFF_OUT)/tdec_top
CHECKS_SIGNOFF_CHAN ?= $(SIGNOFF_OUT)/tdec_chan

check-ir-sum:
	$(call run_check,$(CHECKS_BUILD)/logs/ir_sum.log,python3 checks/ir_sum.py $(CHECKS_SIGNOFF_TOP) $(CHECKS_SIGNOFF_CHAN))

# Every shape of the top's merged GDS and abstract inside its L, the die less the notch
# Die and notch corner in um, from the specification's floorplan.
TOP_OUTLINE   := 581.040 336.420 348.624 185.220
OUTLINE_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-outline-top:
	$(call run_check,$(CHECKS_BUILD)/logs/outline_top.log,$(OUTLINE_PYTHON) checks/outline.py \
	  $(VIEWS)/tdec_top/tdec_top.gds $(VIEWS)/tdec_top/tdec_top.lef tdec_top $(TOP_OUTLINE))

# Partition utilization at the floorplan and after placement, the first held to its target in %
UTIL_TARGET ?= 54.0

check-utilization-floorplan:
	$(call run_check,$(CHECKS_BUILD)/logs/utilization_floorplan.log,UTIL_STAGE=floorplan UTIL_TARGET=$(UTIL_TARGET) \
	  UTIL_DB=$(CHECKS_CHAN_FLOORPLAN) $(call layout_script,checks/utilization.tcl,$(CHECKS_THREADS)))

check-utilization-placed:
	$(call run_check,$(CHECKS_BUILD)/logs/utilization_placed.log,UTIL_STAGE=placed UTIL_TARGET=$(UTIL_TARGET) \
	  UTIL_DB=$(CHECKS_CHAN_PLACED) $(call layout_script,checks/utilization.tcl,$(CHECKS_THREADS)))

# Gray pointer buses, in the partition alone and in the flat top
check-gray-bus-chan-%: $(CHAN_OWN)/tdec_chan.spef
	$(call run_check,$(CHECKS_BUILD)/logs/gray_bus_chan_$*.log,$(call chan_env,func,$*) \
	  CHECKS_REPORT=$(CHECKS_BUILD)/gray_bus_chan_$*.rpt $(call layout_script,checks/gray_bus.tcl,$(CHECKS_THREADS)))

check-gray-bus-top-%: $(FLAT_INPUTS)
	$(call run_check,$(CHECKS_BUILD)/logs/gray_bus_top_$*.log,$(call flat_env,func,$*) \
	  CHECKS_REPORT=$(CHECKS_BUILD)/gray_bus_top_$*.rpt $(call layout_script,checks/gray_bus.tcl,$(CHECKS_THREADS)))

# Flat timing, one mode and corner a session, with setup held to a floor in ps
CHECKS_SETUP_FLOOR_PS ?= 0

check-flat-timing-%: $(FLAT_INPUTS)
	$(call run_check,$(CHECKS_BUILD)/logs/flat_timing_$*.log,\
	  $(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) CHECKS_SETUP_FLOOR_PS=$(CHECKS_SETUP_FLOOR_PS) \
	  CHECKS_REPORT=$(CHECKS_BUILD)/flat_timing_$*.rpt $(call layout_script,checks/flat_timing.tcl,$(CHECKS_THREADS)))

# Clock insertion and skew at SS
check-clock-tree: $(FLAT_INPUTS)
	$(call run_check,$(CHECKS_BUILD)/logs/clock_tree.log,$(call flat_env,func,SS) \
	  CHECKS_REPORT=$(CHECKS_BUILD)/clock_tree_SS.rpt $(call layout_script,checks/clock_tree.tcl,$(CHECKS_THREADS)))

# Per-lane skew report at each corner
check-lane-skew-%: $(FLAT_INPUTS)
	$(call run_check,$(CHECKS_BUILD)/logs/lane_skew_$*.log,$(call flat_env,func,$*) \
	  CHECKS_REPORT=$(CHECKS_BUILD)/lane_skew_$*.rpt $(call layout_script,checks/lane_skew.tcl,$(CHECKS_THREADS)))

# Four-state RTL run of the top, from the project's RTL or a patched copy of it
CHECKS_RTL_ROOT ?= .

check-xcheck:
	$(call run_check,$(CHECKS_BUILD)/logs/xcheck.log,python3 checks/xcheck.py --out $(CHECKS_BUILD)/xcheck \
	  --rtl-root $(CHECKS_RTL_ROOT) --sim "$(CHECKS_RTL_SIM)")

# Scan shift through every chain of each level
check-scan-chan: $(CHAN_OWN)/tdec_chan.spef
	$(call run_check,$(CHECKS_BUILD)/logs/scan_chan.log,python3 checks/scan_shift.py --level tdec_chan \
	  --chan-netlist $(CHAN_OWN)/tdec_chan.v --chan-chains $(CHECKS_CHAN_CHAINS) \
	  --out $(CHECKS_BUILD)/scan_chan --sim "$(CHECKS_SCAN_SIM)")

check-scan-top: $(CHAN_OWN)/tdec_chan.spef $(TOP_OWN)/tdec_top.spef
	$(call run_check,$(CHECKS_BUILD)/logs/scan_top.log,python3 checks/scan_shift.py --level tdec_top \
	  --chan-netlist $(CHAN_OWN)/tdec_chan.v --chan-chains $(CHECKS_CHAN_CHAINS) \
	  --top-netlist $(TOP_OWN)/tdec_top.v --top-chains $(CHECKS_TOP_CHAINS) \
	  --out $(CHECKS_BUILD)/scan_top --sim "$(CHECKS_SCAN_SIM)")
