# ============================================================================
# flow.mk : partition implementation targets through placement
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_CORES   ?= 12

# ----------------------------------------------------------------------------
# hzc_part
# ----------------------------------------------------------------------------
PART_CONFIG  := $(FLOW_DIR)/hzc_part/config.mk
PART_WORK    ?= $(PROJECT_DIR)/build/hzc_part
PART_RESULTS := $(PART_WORK)/results/asap7/hzc_part/base
PART_REPORTS := $(PART_WORK)/reports/asap7/hzc_part/base
PART_PLACED_ODB := $(PART_RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, and an asynchronous reset flop has none either.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
            FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(PART_DONT_USE)'

PART_RTL := $(wildcard $(PROJECT_DIR)/rtl/part/*.sv $(PROJECT_DIR)/rtl/common/*.sv)

$(PART_RESULTS)/1_synth.odb: $(PART_RTL) $(PART_CONFIG) \
                             $(FLOW_DIR)/common/synth.tcl \
                             $(PROJECT_DIR)/constraints/hzc_part_func.sdc
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb \
                                 $(FLOW_DIR)/common/scan_swap.tcl \
                                 $(FLOW_DIR)/hzc_part/post_floorplan.tcl \
                                 $(FLOW_DIR)/hzc_part/eco1_budget.tcl \
                                 $(FLOW_DIR)/hzc_part/macro_place.tcl \
                                 $(FLOW_DIR)/hzc_part/pins.tcl \
                                 $(FLOW_DIR)/hzc_part/pdn.tcl
	$(PART_ORFS) do-floorplan

$(PART_RESULTS)/3_3_place_gp.odb: $(PART_RESULTS)/2_floorplan.odb \
                                  $(FLOW_DIR)/hzc_part/global_place.tcl \
                                  $(FLOW_DIR)/common/scan_stitch.tcl \
                                  $(FLOW_DIR)/common/check_placed.tcl
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/3_3_place_gp.odb \
                             $(FLOW_DIR)/common/repair_timing.tcl
	$(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb \
                           $(FLOW_DIR)/hzc_part/pre_cts.tcl \
                           $(FLOW_DIR)/hzc_part/post_cts.tcl \
                           $(FLOW_DIR)/common/sram_clock.tcl
	$(PART_ORFS) do-4_1_cts do-4_cts

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb
	$(PART_ORFS) do-5_1_grt

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_1_grt.odb
	$(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Threshold swaps are chosen between the fill and the final report
$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb $(FLOW_DIR)/common/final_vt_swap.tcl \
                             $(FLOW_DIR)/common/apply_vt_swaps.tcl
	$(PART_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(PART_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/final_vt_swap.tcl RUN_LOG_NAME_STEM=6_1_vt_swap
	$(PART_ORFS) do-6_final.sdc do-6_report elapsed

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(PART_ORFS) do-gds

.PHONY: part-synth part-floorplan part-gplace part-place part-place-report
.PHONY: part-cts part-grt part-route part-final part-gds part-final-report
part-synth:     $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-gplace:    $(PART_RESULTS)/3_3_place_gp.odb
part-place:     $(PART_RESULTS)/3_place.odb
part-cts:       $(PART_RESULTS)/4_cts.odb
part-grt:       $(PART_RESULTS)/5_1_grt.odb
part-route:     $(PART_RESULTS)/5_route.odb
part-final:     $(PART_RESULTS)/6_final.odb
part-gds:       $(PART_RESULTS)/6_final.gds

part-place-report: $(PART_RESULTS)/3_place.odb
	$(PART_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/hzc_part/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_report_place PLACE_IMAGE=$(PROJECT_DIR)/runs/hzc_part_place.png

# The picture needs Qt, which runs offscreen here.
part-final-report: $(PART_RESULTS)/6_final.odb $(FLOW_DIR)/common/report_final.tcl
	QT_QPA_PLATFORM=offscreen $(PART_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/report_final.tcl \
	  RUN_LOG_NAME_STEM=6_report_final FINAL_IMAGE=$(PROJECT_DIR)/runs/hzc_part_final.png

# Single ORFS steps on the partition, for reruns from a saved stage
.PHONY: part-steps
part-steps:
	$(PART_ORFS) $(STEPS)
