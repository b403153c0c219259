# ============================================================================
# eco.mk : ECO 1 on the routed partition
# ============================================================================

ECO_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_PROJECT  := $(abspath $(ECO_FLOW_DIR)/..)
PYTHON       ?= python3
SIGNOFF      ?= signoff
ECO_JOBS     ?= 10

.PHONY: eco1-rtl eco1-synth eco1-layout eco1-signoff

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. The ECO's changes to the RTL, the
# bench and the reference model are patches applied to copies, and the
# partition cases are written again by the patched model.
ECO1_DIR     := $(ECO_PROJECT)/build/eco1
ECO1_PATCHES := $(ECO_PROJECT)/eco/eco1/rtl.patch \
                $(ECO_PROJECT)/eco/eco1/tb.patch \
                $(ECO_PROJECT)/eco/eco1/model.patch
ECO1_SOURCES := $(shell find $(ECO_PROJECT)/rtl $(ECO_PROJECT)/tb $(ECO_PROJECT)/model \
                  $(ECO_PROJECT)/tests/cases -type f -not -name '*.pyc')
ECO1_CASES   := part_basic part_merge part_linebuffer part_random
ECO1_STAMP   := $(ECO1_DIR)/sources.stamp

$(ECO1_STAMP): $(ECO1_PATCHES) $(ECO1_SOURCES)
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model $(ECO1_DIR)/tests
	mkdir -p $(ECO1_DIR)/tests
	cp -r $(ECO_PROJECT)/rtl $(ECO_PROJECT)/tb $(ECO_PROJECT)/model $(ECO1_DIR)/
	cp -r $(ECO_PROJECT)/tests/cases $(ECO1_DIR)/tests/
	cd $(ECO1_DIR) && for patch_file in $(ECO1_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	cd $(ECO1_DIR) && $(PYTHON) -m model.gen_cases --out tests/cases $(ECO1_CASES)
	touch $@

eco1-rtl: $(ECO1_STAMP)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The partition's own synthesis step on a work folder of its own. Its
# netlist is the reference that the ECO netlist is proved against.
ECO1_SYNTH_WORK := $(ECO1_DIR)/synth
ECO1_SYNTH_V    := $(ECO1_SYNTH_WORK)/results/asap7/hzc_part/base/1_2_yosys.v
ECO1_VERILOG    := $(subst $(ECO_PROJECT)/rtl/,$(ECO1_DIR)/rtl/, \
                     $(ECO_PROJECT)/rtl/common/hzc_pkg.sv \
                     $(ECO_PROJECT)/rtl/common/hzc_clock_gate.sv \
                     $(ECO_PROJECT)/rtl/common/hzc_bank_ram.sv \
                     $(ECO_PROJECT)/rtl/common/hzc_coarse_ram.sv \
                     $(sort $(wildcard $(ECO_PROJECT)/rtl/part/*.sv)))

$(ECO1_SYNTH_V): $(ECO1_STAMP) $(ECO_FLOW_DIR)/common/synth.tcl $(ECO_FLOW_DIR)/hzc_part/config.mk
	$(MAKE) --no-print-directory -f $(ECO_FLOW_DIR)/flow.mk part-steps \
	  PART_WORK=$(ECO1_SYNTH_WORK) FLOW_CORES=$(ECO_JOBS) \
	  VERILOG_FILES="$(strip $(ECO1_VERILOG))" \
	  STEPS="do-yosys-canonicalize do-yosys"

eco1-synth: $(ECO1_SYNTH_V)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The script edits the signed-off database into 6_1_fill.odb of a work
# folder of its own. Threshold swaps, the final report and the GDS then
# follow as for the base partition.
ECO1_BASE    := $(ECO_PROJECT)/build/hzc_part/results/asap7/hzc_part/base
ECO1_WORK    := $(ECO_PROJECT)/build/hzc_part_eco1
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/hzc_part/base
ECO1_LOGS    := $(ECO1_WORK)/logs/asap7/hzc_part/base
ECO1_STEPS    = $(MAKE) --no-print-directory -f $(ECO_FLOW_DIR)/flow.mk part-steps \
                PART_WORK=$(ECO1_WORK) FLOW_CORES=$(ECO_JOBS)

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_BASE)/6_final.odb $(ECO_FLOW_DIR)/eco/eco1_part.tcl
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	rm -f $@
	cp $(ECO1_BASE)/1_2_yosys.v $(ECO1_BASE)/1_synth.sdc $(ECO1_BASE)/clock_period.txt $(ECO1_RESULTS)/
	ECO1_START_ODB=$(ECO1_BASE)/6_final.odb ECO1_START_SPEF=$(ECO1_BASE)/6_final.spef \
	  $(ECO1_STEPS) STEPS="run RUN_SCRIPT=$(ECO_FLOW_DIR)/eco/eco1_part.tcl RUN_LOG_NAME_STEM=6_eco1"
	test -s $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb $(ECO_FLOW_DIR)/common/final_vt_swap.tcl \
                             $(ECO_FLOW_DIR)/common/apply_vt_swaps.tcl
	$(ECO1_STEPS) STEPS="run RUN_SCRIPT=$(ECO_FLOW_DIR)/common/final_vt_swap.tcl RUN_LOG_NAME_STEM=6_1_vt_swap"
	$(ECO1_STEPS) STEPS="do-6_final.sdc do-6_report elapsed"

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_STEPS) STEPS="do-gds"

eco1-layout: $(ECO1_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
eco1-signoff: eco1-rtl eco1-synth
	$(SIGNOFF) run signoff/hzc_part_eco1.toml -j $(ECO_JOBS) --out build/signoff/hzc_part_eco1
