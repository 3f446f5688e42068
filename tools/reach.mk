# Reach of the directed runs on release 1.2 and on the 1.0 GHz grade

REACH_BUILD   ?= build/reach
REACH_TIMEOUT ?= 900

# Run two simulations at a time. poppy keeps a second thread busy beside the one that --threads 1 leaves to
# the simulation, so two jobs already take four threads.
REACH_JOBS ?= 2
REACH_SIM = poppy sim -f {files} --timescale 1ns/1ps --top {top} --threads 1 --build-threads 1 {plusargs} +period_ns={period}

REACH_ECO_SOURCES   ?= eco-src
REACH_GRADE_SOURCES ?= grade-src

# Every bench run of both levels from a folder of design descriptions, with each level's monitor, into
# REACH_BUILD/NAME: folder, name. A failed level sets the shell's status.
reach_levels = \
  for level in tdec_chan tdec_top; do \
    python3 grade/reach/reach_run.py $(1)/$$level.json grade/reach/$${level}_reach.sv $(REACH_BUILD)/$(2)/$$level \
      --jobs $(REACH_JOBS) --timeout $(REACH_TIMEOUT) --command '$(REACH_SIM)' || status=1; \
  done

reach_table = python3 grade/reach/reach_table.py $(REACH_BUILD) $(REACH_BUILD)/reach_table.txt \
  --release $(ECO_BUILD)/tdec_chan.json $(ECO_BUILD)/tdec_top.json \
  --grade $(GRADE_BUILD)/tdec_chan.json $(GRADE_BUILD)/tdec_top.json --gaps grade/reach/bench_gaps.txt

.PHONY: reach-1.2 reach-grade reach-table

reach-1.2: $(REACH_ECO_SOURCES)
	@echo "== reach of the release 1.2 runs"
	@status=0; $(call reach_levels,$(ECO_BUILD),1.2); exit $$status

reach-grade: $(REACH_GRADE_SOURCES)
	@echo "== reach of the 1.0 GHz grade runs"
	@status=0; $(call reach_levels,$(GRADE_BUILD),grade); exit $$status

# Both sets of runs, then the table, which fails on a missing or unreached case of the grade
reach-table: $(REACH_ECO_SOURCES) $(REACH_GRADE_SOURCES)
	@echo "== reach of the release 1.2 and 1.0 GHz grade runs"
	@status=0; \
	  $(call reach_levels,$(ECO_BUILD),1.2); \
	  $(call reach_levels,$(GRADE_BUILD),grade); \
	  $(reach_table) || status=1; \
	  exit $$status

# Reach of the release 2.1 runs against release 2.0

REACH_METAL_TOOLS ?= $(METAL_BUILD)/reach_tools

# Monitors of 2.1: a copy of the grade's with the patch for the 2.1 tests
$(REACH_METAL_TOOLS)/patch.done: $(wildcard grade/reach/*) metal/reach.patch
	@echo "== reach monitors of release 2.1"
	rm -rf $(REACH_METAL_TOOLS) && mkdir -p $(dir $(REACH_METAL_TOOLS)) && cp -r grade/reach $(REACH_METAL_TOOLS)
	patch -p1 -N -s --no-backup-if-mismatch -d $(REACH_METAL_TOOLS) < metal/reach.patch \
	  || { echo "metal/reach.patch does not apply"; exit 1; }
	@touch $@

# Every bench run of both levels with the 2.1 monitors, into REACH_BUILD/NAME: folder, name
reach_metal_levels = \
  for level in tdec_chan tdec_top; do \
    python3 $(REACH_METAL_TOOLS)/reach_run.py $(1)/$$level.json $(REACH_METAL_TOOLS)/$${level}_reach.sv \
      $(REACH_BUILD)/$(2)/$$level --jobs $(REACH_JOBS) --timeout $(REACH_TIMEOUT) --command '$(REACH_SIM)' || status=1; \
  done

.PHONY: reach-metal

# Both releases, then the table, which fails on a missing or unreached case of 2.1
reach-metal: $(REACH_METAL_TOOLS)/patch.done metal-src $(REACH_GRADE_SOURCES)
	@echo "== reach of the release 2.0 and 2.1 runs"
	@status=0; \
	  $(call reach_metal_levels,$(GRADE_BUILD),2.0); \
	  $(call reach_metal_levels,$(METAL_BUILD),2.1); \
	  python3 $(REACH_METAL_TOOLS)/reach_metal.py $(REACH_BUILD) $(REACH_BUILD)/reach_metal_table.txt \
	    --old $(GRADE_BUILD)/tdec_chan.json $(GRADE_BUILD)/tdec_top.json \
	    --new $(METAL_BUILD)/tdec_chan.json $(METAL_BUILD)/tdec_top.json --gaps metal/reach_gaps.txt || status=1; \
	  exit $$status
