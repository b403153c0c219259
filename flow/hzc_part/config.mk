# ============================================================================
# config.mk : ORFS settings for the hzc_part partition
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PART_FLOW   := $(PROJECT_ROOT)/flow/hzc_part
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME     = hzc_part
export DESIGN_NICKNAME = hzc_part
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/hzc_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/hzc_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/hzc_bank_ram.sv \
                       $(PROJECT_ROOT)/rtl/common/hzc_coarse_ram.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv))
export PROJECT_SDC   = $(PROJECT_ROOT)/constraints/hzc_part_func.sdc
export SDC_FILE      = $(PROJECT_SDC)
export FLOW_SCAN_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(COMMON_FLOW)/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 937

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Synthesis with the split merge unit (run 029): 4,350 um2 of cells and
# 6,586 um2 of macros. At 46% that needs 23,770 um2 of core, here
# 126.144 x 189.000 um (2,336 sites by 700 rows, 1.5:1 upright). The first
# synthesis (3,644 um2 of cells) had 121.824 x 182.790 um, which the merge
# unit of run 029 filled to 49.1%.
export DIE_AREA            = 0 0 128.304 191.160
export CORE_AREA           = 1.08 1.08 127.224 190.080
export MAX_ROUTING_LAYER   = M6
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(PART_FLOW)/post_floorplan.tcl
export IO_CONSTRAINTS      = $(PART_FLOW)/pins.tcl
export PDN_TCL             = $(PART_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(PART_FLOW)/global_place.tcl
export POST_RESIZE_TCL        = $(COMMON_FLOW)/repair_timing.tcl
export TNS_END_PERCENT        = 100

# Slew is repaired 20% inside the limit in every stage. The extracted wires
# put 36 pins up to 16 ps over 320 ps that the last repair, on global-route
# parasitics, had left inside it (run 033), and with a 10% margin 19 pins up
# to 7 ps over (run 035).
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAM clock pins leave the tree before it is built and rejoin it early.
export PRE_CTS_TCL            = $(PART_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(PART_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER  = M5
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 15

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
# Global routing assigns layers by resistance, and timing is repaired on its
# parasitics. Without either, nets of about 125 um stayed on M2 and M3 and
# the routed slack fell from +7.8 to -176.6 ps (run 021). The legalizer's
# wider reach takes the long-wire buffers that repair puts over the banks,
# which stopped runs 015 and 017 (DPL-0036).
export ENABLE_RESISTANCE_AWARE      = 1
export PRE_GLOBAL_ROUTE_TCL         = $(COMMON_FLOW)/legalizer_reach.tcl
export POST_GLOBAL_ROUTE_TCL        = $(PART_FLOW)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS          = 1

# Hold misses left on the routed partition are fixed before the final report
# by moving cells to slower flavours, which changes no wire. The in-flow
# extraction read port hold about 10 ps worse than sign-off (run 041:
# -10.4 ps against -0.7 ps), so a 3 ps target here is conservative. A swap
# on the rst_n input buffer at 34.2 ps of in-flow setup slack left -3.5 ps
# at sign-off, so a cell is swapped only while it keeps 40 ps.
export PRE_FINAL_REPORT_TCL         = $(COMMON_FLOW)/apply_vt_swaps.tcl
export VT_SWAP_HOLD_PS              = 3
export VT_SWAP_SETUP_PS             = 40
export VT_SWAP_SETUP_TARGET_PS      = 0
export VT_SWAP_HOLD_KEEP_PS         = 10
# The placement with the per-field forward selects kept 28 overflow, 17 on
# M6, after the stock 30 congestion iterations, and none after 48 (run 039).
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
