# ============================================================================
# Makefile : Chertan-HZC build, check and hand-off targets
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 6

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test model-test cases bench bench-part bench-top early flow-checks clean
.PHONY: signoff signoff-layout signoff-part signoff-top signoff-scripts views

all: test

# ---------------------------------------------------------------- checks run on every landing
test: model-test bench flow-checks

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) -m model.gen_cases

bench: bench-part bench-top

bench-part:
	$(SIGNOFF) run signoff/hzc_part.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/hzc_part.bench

bench-top:
	$(SIGNOFF) run signoff/hzc_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/hzc_top.bench

flow-checks: early floorplan-check exception-paths

early: part-place part-abstract top-synth
	$(SIGNOFF) run signoff/hzc_part.toml -j $(JOBS) --early $(PART_PLACED_ODB) --out build/signoff/hzc_part.early
	$(SIGNOFF) run signoff/hzc_top.toml -j $(JOBS) --early $(TOP_SYNTH_V) --out build/signoff/hzc_top.early

# ---------------------------------------------------------------- sign-off
# Every level from a clean checkout to GDS, the sign-off command on each level
# and the project's own checks. Every check runs even when an earlier one has
# failed, and the target fails at the end if any did.
SIGNOFF_SCRIPTS := scan-shift xprop flat-timing slvt-share clock-report ir-sum eco1-reserve \
                   part-floorplan-check top-floorplan-check

signoff: signoff-layout
	@status=0; \
	for check in signoff-part signoff-top eco1-signoff eco2-signoff $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$check || { echo "sign-off: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The partition's views are written after it is routed, in a new make, so
# that they come from its final database. Each ECO then runs on its level's
# routed database.
signoff-layout:
	$(MAKE) --no-print-directory part-gds
	$(MAKE) --no-print-directory part-abstract
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory eco1-layout
	$(MAKE) --no-print-directory eco2-layout

signoff-part:
	$(SIGNOFF) run signoff/hzc_part.toml -j $(JOBS) --out build/signoff/hzc_part

signoff-top:
	$(SIGNOFF) run signoff/hzc_top.toml -j $(JOBS) --out build/signoff/hzc_top

# ---------------------------------------------------------------- hand-off views
# The ECOs change no pin, so their GDS, netlist and SPEF join the base views.
VIEWS := build/views

views: signoff-layout top-abstract
	mkdir -p $(VIEWS)/hzc_part $(VIEWS)/hzc_top
	cp $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef $(VIEWS)/hzc_part/
	cp $(PART_VIEWS)/hzc_part.lef $(PART_VIEWS)/hzc_part_slow.lib $(PART_VIEWS)/hzc_part_typical.lib \
	   $(PART_VIEWS)/hzc_part_fast.lib $(VIEWS)/hzc_part/
	cp constraints/hzc_part_func.sdc constraints/hzc_part_shift.sdc $(VIEWS)/hzc_part/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(VIEWS)/hzc_top/
	cp $(TOP_VIEWS)/hzc_top.lef $(TOP_VIEWS)/hzc_top_slow.lib $(TOP_VIEWS)/hzc_top_typical.lib \
	   $(TOP_VIEWS)/hzc_top_fast.lib $(VIEWS)/hzc_top/
	cp constraints/hzc_top_func.sdc constraints/hzc_top_shift.sdc $(VIEWS)/hzc_top/
	mkdir -p $(VIEWS)/hzc_part_eco1 $(VIEWS)/hzc_top_eco2
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef $(VIEWS)/hzc_part_eco1/
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.spef $(VIEWS)/hzc_top_eco2/
	cd $(VIEWS) && for level in hzc_part hzc_top hzc_part_eco1 hzc_top_eco2; do \
	  mv $$level/6_final.gds $$level/$$level.gds; \
	  mv $$level/6_final.v $$level/$$level.v; \
	  mv $$level/6_final.spef $$level/$$level.spef; \
	done
	ls -l $(VIEWS)/hzc_part $(VIEWS)/hzc_top $(VIEWS)/hzc_part_eco1 $(VIEWS)/hzc_top_eco2

# ---------------------------------------------------------------- flow, models
include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/physical_checks.mk
include flow/eco.mk
include flow/eco2.mk
-include formal/murphi/model.mk

clean:
	rm -rf build/*
