# ============================================================================
# top.mk : partition views and top implementation through placement
# ============================================================================

TOP_MK_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT  := $(abspath $(TOP_MK_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
OPENROAD     ?= openroad
ASAP7_LEF    := $(FLOW_HOME)/platforms/asap7/lef

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
PART_DIR_RESULTS ?= $(TOP_PROJECT)/build/hzc_part/results/asap7/hzc_part/base
PART_PLACED_ODB  ?= $(PART_DIR_RESULTS)/3_place.odb
PART_FINAL_ODB   := $(PART_DIR_RESULTS)/6_final.odb
PART_VIEW_ODB    ?= $(if $(wildcard $(PART_FINAL_ODB)),$(PART_FINAL_ODB),$(PART_PLACED_ODB))
PART_VIEWS       ?= $(TOP_PROJECT)/build/hzc_part_views

# The views are written from the routed partition once it exists, else from
# the placed one, one corner per openroad session, and from its functional
# SDC less set_driving_cell, which write_timing_model would fold into every
# input arc. Views of the placed partition are estimates.
PART_VIEW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(TOP_PROJECT)/flow/hzc_part/config.mk \
                 WORK_HOME=$(PART_VIEWS) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) \
                 run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/block_views.tcl \
                 VIEW_NAME=hzc_part VIEW_ODB=$(PART_VIEW_ODB) VIEWS_DIR=$(PART_VIEWS) \
                 VIEW_SDC=$(PART_VIEWS)/hzc_part_views.sdc

$(PART_VIEWS)/hzc_part.lef $(PART_VIEWS)/hzc_part_slow.lib $(PART_VIEWS)/hzc_part_typical.lib $(PART_VIEWS)/hzc_part_fast.lib &: \
    $(PART_VIEW_ODB) $(TOP_PROJECT)/constraints/hzc_part_func.sdc \
    $(TOP_PROJECT)/flow/common/block_views.tcl
	mkdir -p $(PART_VIEWS)
	rm -f $(PART_VIEWS)/hzc_part.lef $(PART_VIEWS)/hzc_part_*.lib
	grep -v '^ *set_driving_cell' $(TOP_PROJECT)/constraints/hzc_part_func.sdc \
	  > $(PART_VIEWS)/hzc_part_views.sdc
	$(PART_VIEW_ORFS) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(PART_VIEW_ORFS) VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	$(PART_VIEW_ORFS) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	test -s $(PART_VIEWS)/hzc_part.lef
	test -s $(PART_VIEWS)/hzc_part_slow.lib
	test -s $(PART_VIEWS)/hzc_part_typical.lib
	test -s $(PART_VIEWS)/hzc_part_fast.lib

.PHONY: part-abstract
part-abstract: $(PART_VIEWS)/hzc_part.lef

# ----------------------------------------------------------------------------
# hzc_top
# ----------------------------------------------------------------------------
TOP_CONFIG   := $(TOP_MK_DIR)/hzc_top/config.mk
TOP_WORK     ?= $(TOP_PROJECT)/build/hzc_top
TOP_SDC      ?= $(TOP_PROJECT)/constraints/hzc_top_func.sdc
TOP_RESULTS  := $(TOP_WORK)/results/asap7/hzc_top/base
TOP_REPORTS  := $(TOP_WORK)/reports/asap7/hzc_top/base
TOP_SYNTH_V  ?= $(TOP_RESULTS)/1_2_yosys.v

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 and the asynchronous reset flop have no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
           PART_VIEWS=$(PART_VIEWS) SDC_FILE=$(TOP_SDC)

TOP_RTL := $(wildcard $(TOP_PROJECT)/rtl/top/*.sv $(TOP_PROJECT)/rtl/common/*.sv)

$(TOP_SYNTH_V): $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) \
                $(TOP_PROJECT)/flow/common/synth.tcl \
                $(PART_VIEWS)/hzc_part_slow.lib
	$(TOP_ORFS) do-yosys-canonicalize do-yosys

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_SYNTH_V) $(PART_VIEWS)/hzc_part.lef \
                                $(PART_VIEWS)/hzc_part_fast.lib \
                                $(TOP_PROJECT)/flow/common/scan_swap.tcl \
                                $(TOP_MK_DIR)/hzc_top/macro_place.tcl \
                                $(TOP_MK_DIR)/hzc_top/pins.tcl \
                                $(TOP_MK_DIR)/hzc_top/pdn.tcl
	$(TOP_ORFS) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb \
                            $(TOP_MK_DIR)/hzc_top/pre_global_place.tcl \
                            $(TOP_MK_DIR)/hzc_top/global_place.tcl \
                            $(TOP_MK_DIR)/hzc_top/scan_enable_tree.tcl \
                            $(TOP_MK_DIR)/hzc_top/scan_stitch.tcl \
                            $(TOP_MK_DIR)/hzc_top/move_off_partitions.tcl \
                            $(TOP_MK_DIR)/hzc_top/maxima_table.tcl \
                            $(TOP_MK_DIR)/hzc_top/gather_logic.tcl \
                            $(TOP_PROJECT)/flow/common/check_placed.tcl \
                            $(TOP_PROJECT)/flow/common/repair_timing.tcl
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb \
                          $(TOP_MK_DIR)/hzc_top/pre_cts.tcl \
                          $(TOP_MK_DIR)/hzc_top/post_cts.tcl
	$(TOP_ORFS) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_MK_DIR)/hzc_top/global_route_repair.tcl \
                            $(TOP_MK_DIR)/hzc_top/pre_global_route.tcl \
                            $(TOP_MK_DIR)/hzc_top/fastroute.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/hzc_top/global_route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_MK_DIR)/hzc_top/pre_detail_route.tcl
	rm -rf $(TOP_SNAPSHOTS)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A detailed route stopped with the machine goes on from the newest snapshot
# that reads back whole, since the newest can be cut off while it is written.
# The resumed route keeps its own snapshots under a chain named after it.
TOP_SNAPSHOTS := $(TOP_RESULTS)/drt_snapshots

.PHONY: top-route-resume
top-route-resume:
	snapshot=""; \
	for file in $$(ls -t $(TOP_SNAPSHOTS)/*/drt_iter*.odb 2>/dev/null); do \
	  if echo 'if {[catch {read_db '"$$file"'}]} {exit 1}' \
	     | $(OPENROAD) -no_init -exit >/dev/null 2>&1; then \
	    snapshot=$$file; \
	    break; \
	  fi; \
	  echo "top-route-resume: $$file does not read back"; \
	done; \
	test -n "$$snapshot" || { echo "top-route-resume: no snapshot"; exit 1; }; \
	parent=$$(basename $$(dirname $$snapshot)); \
	pass=$$(basename $$snapshot .odb | sed 's/drt_iter//'); \
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_MK_DIR)/hzc_top/detail_route_resume.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_$${parent}_$$pass \
	  DRT_RESUME_FROM=drt_snapshots/$$parent/drt_iter$$pass.odb \
	  DRT_SNAPSHOT_CHAIN=$${parent}_$$pass
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Threshold swaps are chosen between the fill and the final report
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_PROJECT)/flow/common/final_vt_swap.tcl \
                            $(TOP_PROJECT)/flow/common/apply_vt_swaps.tcl \
                            $(TOP_MK_DIR)/hzc_top/pre_final_report.tcl
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/final_vt_swap.tcl RUN_LOG_NAME_STEM=6_1_vt_swap
	$(TOP_ORFS) do-6_final.sdc do-6_report elapsed

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds
	$(TOP_ORFS) do-gds ADDITIONAL_GDS=$(PART_RESULTS)/6_final.gds

# Views of the routed top, for the hand-off
TOP_VIEWS := $(TOP_WORK)/views
TOP_VIEW_ORFS = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/block_views.tcl \
                VIEW_NAME=hzc_top VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEWS_DIR=$(TOP_VIEWS) \
                VIEW_SDC=$(TOP_VIEWS)/hzc_top_views.sdc

$(TOP_VIEWS)/hzc_top.lef: $(TOP_RESULTS)/6_final.odb $(TOP_SDC) \
                          $(TOP_PROJECT)/flow/common/block_views.tcl
	mkdir -p $(TOP_VIEWS)
	rm -f $(TOP_VIEWS)/hzc_top.lef $(TOP_VIEWS)/hzc_top_*.lib
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS)/hzc_top_views.sdc
	$(TOP_VIEW_ORFS) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(TOP_VIEW_ORFS) VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	$(TOP_VIEW_ORFS) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	test -s $(TOP_VIEWS)/hzc_top.lef
	test -s $(TOP_VIEWS)/hzc_top_slow.lib
	test -s $(TOP_VIEWS)/hzc_top_typical.lib
	test -s $(TOP_VIEWS)/hzc_top_fast.lib

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)/hzc_top.lef

top-final-report: $(TOP_RESULTS)/6_final.odb $(TOP_PROJECT)/flow/common/report_final.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/report_final.tcl \
	  RUN_LOG_NAME_STEM=6_report_final FINAL_IMAGE=$(TOP_PROJECT)/runs/hzc_top_final.png

# Single ORFS steps on the top, for reruns from a saved stage
.PHONY: top-steps
top-steps:
	$(TOP_ORFS) $(STEPS)

# The picture needs Qt, which runs offscreen here.
$(TOP_REPORTS)/3_report_place.rpt: $(TOP_RESULTS)/3_place.odb \
                                   $(TOP_MK_DIR)/hzc_top/report_place.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run \
	  RUN_SCRIPT=$(TOP_MK_DIR)/hzc_top/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	test -s $@
	test -s $(TOP_REPORTS)/3_place.png

.PHONY: top-synth top-floorplan top-place top-place-report
.PHONY: top-cts top-grt top-route top-final top-gds top-final-report
top-synth:        $(TOP_SYNTH_V)
top-floorplan:    $(TOP_RESULTS)/2_floorplan.odb
top-place:        $(TOP_RESULTS)/3_place.odb
top-place-report: $(TOP_REPORTS)/3_report_place.rpt
top-cts:          $(TOP_RESULTS)/4_cts.odb
top-grt:          $(TOP_RESULTS)/5_1_grt.odb
top-route:        $(TOP_RESULTS)/5_route.odb
top-final:        $(TOP_RESULTS)/6_final.odb
top-gds:          $(TOP_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
              $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(ASAP7_LEF)/fakeram7_64x256.lef \
              $(ASAP7_LEF)/fakeram7_128x64.lef
CHECK_SCRIPT := $(TOP_PROJECT)/scripts/check_floorplan.py
CHECK_DIR    := $(PART_VIEWS)/check
CASES        := $(TOP_PROJECT)/tests/cases
GOOD_CASES   := $(sort $(wildcard $(CASES)/floorplan_good/*/))
BAD_CASES    := $(sort $(wildcard $(CASES)/floorplan_bad/*/))

# A case holds design.def, config.mk and, if bad, the missed item in expect.
# Its folder's hzc_part.lef stands in for the partition's view.
CASE_CHECK = $(PYTHON) $(CHECK_SCRIPT) --def $$case/design.def \
             --floorplan-def $$case/design.def --config $$case/config.mk \
             $(addprefix --lef ,$(CHECK_LEFS)) --lef $$case/../hzc_part.lef

$(CHECK_DIR)/%.def: $(PART_DIR_RESULTS)/%.odb $(TOP_MK_DIR)/hzc_top/write_def.tcl
	mkdir -p $(CHECK_DIR)
	DEF_ODB=$< DEF_OUT=$@ $(OPENROAD) -no_init -no_splash -exit $(TOP_MK_DIR)/hzc_top/write_def.tcl
	test -s $@

$(TOP_WORK)/check/%.def: $(TOP_RESULTS)/%.odb $(TOP_MK_DIR)/hzc_top/write_def.tcl
	mkdir -p $(TOP_WORK)/check
	DEF_ODB=$< DEF_OUT=$@ $(OPENROAD) -no_init -no_splash -exit $(TOP_MK_DIR)/hzc_top/write_def.tcl
	test -s $@

.PHONY: floorplan-check part-floorplan-check top-floorplan-check
.PHONY: floorplan-check-good floorplan-check-bad
floorplan-check: part-floorplan-check floorplan-check-good floorplan-check-bad

part-floorplan-check: $(CHECK_DIR)/2_floorplan.def $(CHECK_DIR)/3_place.def
	$(PYTHON) $(CHECK_SCRIPT) --def $(CHECK_DIR)/3_place.def \
	  --floorplan-def $(CHECK_DIR)/2_floorplan.def \
	  --config $(TOP_PROJECT)/flow/hzc_part/config.mk $(addprefix --lef ,$(CHECK_LEFS))

top-floorplan-check: $(TOP_WORK)/check/2_floorplan.def $(TOP_WORK)/check/3_place.def
	$(PYTHON) $(CHECK_SCRIPT) --def $(TOP_WORK)/check/3_place.def \
	  --floorplan-def $(TOP_WORK)/check/2_floorplan.def --config $(TOP_CONFIG) \
	  $(addprefix --lef ,$(CHECK_LEFS) $(PART_VIEWS)/hzc_part.lef)

floorplan-check-good:
	@test -n "$(GOOD_CASES)" || { echo "no cases in $(CASES)/floorplan_good"; exit 1; }
	@for case in $(GOOD_CASES); do \
	  $(CASE_CHECK) > /dev/null || { $(CASE_CHECK); echo "$$case: expected PASS"; exit 1; }; \
	  echo "$$(basename $$case): passes as expected"; \
	done

# Every bad case must fail, and fail on the item named in its expect file.
floorplan-check-bad:
	@test -n "$(BAD_CASES)" || { echo "no cases in $(CASES)/floorplan_bad"; exit 1; }
	@for case in $(BAD_CASES); do \
	  expect=$$(cat $$case/expect); \
	  output=$$($(CASE_CHECK)); \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! echo "$$output" | grep -q "^  FAIL  $$expect "; then \
	    echo "$$output"; echo "$$(basename $$case): expected FAIL on '$$expect', status $$status"; exit 1; \
	  fi; \
	  echo "$$(basename $$case): fails on $$expect as expected"; \
	done

# ----------------------------------------------------------------------------
# Path-delay exceptions through ports
# ----------------------------------------------------------------------------
# Each set_max_delay with -through in the top's shift SDC must match a timed
# path on the synthesized netlist. The bad case adds one that matches none
# and must fail on it.
STA               ?= sta
EXCEPTION_SCRIPT  := $(TOP_PROJECT)/scripts/exception_paths.tcl
EXCEPTION_BAD_SDC := $(CASES)/exception_paths_bad/unmatched.sdc
EXCEPTION_CHECK    = EXC_LIBS="$(PHYS_LIBS_slow) $(PART_VIEWS)/hzc_part_slow.lib" \
                     EXC_NETLIST=$(TOP_SYNTH_V) EXC_TOP=hzc_top \
                     $(STA) -no_init -no_splash -exit $(EXCEPTION_SCRIPT)

.PHONY: exception-paths exception-paths-good exception-paths-bad
exception-paths: exception-paths-good exception-paths-bad

exception-paths-good: $(TOP_SYNTH_V) $(PART_VIEWS)/hzc_part_slow.lib
	set -o pipefail; EXC_SDC=$(TOP_PROJECT)/constraints/hzc_top_shift.sdc $(EXCEPTION_CHECK) | grep -E '^(PASS|FAIL) '

exception-paths-bad: $(TOP_SYNTH_V) $(PART_VIEWS)/hzc_part_slow.lib
	@output=$$(EXC_SDC="$(TOP_PROJECT)/constraints/hzc_top_shift.sdc $(EXCEPTION_BAD_SDC)" \
	  $(EXCEPTION_CHECK) 2>&1); status=$$?; \
	if [ $$status -ne 1 ] || ! echo "$$output" | grep -q '^FAIL  unmatched.sdc:'; then \
	  echo "$$output" | tail -20; echo "exception_paths_bad: expected FAIL on unmatched.sdc, status $$status"; exit 1; \
	fi; \
	echo "exception_paths_bad: fails on unmatched.sdc as expected"
