# ============================================================================
# config.mk : ORFS settings for the hzc_top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/hzc_top
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common
PART_VIEWS   ?= $(PROJECT_ROOT)/build/hzc_part_views
export PART_VIEWS

export DESIGN_NAME     = hzc_top
export DESIGN_NICKNAME = hzc_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# hzc_part is not read as RTL: synthesis takes it as a black box from the
# placed partition's Liberty view.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/hzc_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/hzc_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/hzc_sync.sv \
                       $(PROJECT_ROOT)/rtl/common/hzc_reset_sync.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/hzc_top_func.sdc
export PROJECT_SDC    = $(SDC_FILE)
export FLOW_SCAN_FREE = 1
export COMMON_FLOW
export TOP_FLOW

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PART_VIEWS)/hzc_part.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/hzc_part_slow.lib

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
# Timing corners
# ----------------------------------------------------------------------------
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/hzc_part_slow.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PART_VIEWS)/hzc_part_typical.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/hzc_part_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Partitions of 128.304 x 191.160 um: a west end zone of 45.144 um, an east
# end zone of 25.002 um, channels of 10.368 um and a spine of 44.820 um. The
# west zone holds the super-tile maxima table and the early test beside the
# primitive capture (maxima_table.tcl). The partition origins lie on a
# 0.432 um grid, common to the sites and the M5 tracks that carry the
# partition pins. macro_place.tcl stops if a new partition size breaks
# these targets.
export DIE_AREA             = 0 0 616.626 429.300
export CORE_AREA            = 1.080 1.080 615.546 428.220
export MAX_ROUTING_LAYER    = M7
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO     = 1.08 2.16
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 2.16
export POST_FLOORPLAN_TCL   = $(COMMON_FLOW)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Run 036 left 7,835 detailed-route violations, most on M2 to M4 where the
# spine's edges held 75 to 86% of their area in cells after the tree. One
# site each side of every cell gives pin access room. A density of 0.42
# left 6,946 after the same two passes and put the walker's credit counters
# mid-spine, -143.2 ps after placement, where 0.55 placed with setup met
# (run 038).
export PLACE_DENSITY         = 0.55
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export OUTLIER_DISTANCE_UM   = 100
export POST_RESIZE_TCL       = $(COMMON_FLOW)/repair_timing.tcl
export TNS_END_PERCENT       = 100

# Global placement can leave a cell over a partition, up to 62 um from the
# nearest row; the stock legalizer reach of 500 sites (27 um) failed on one.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The partition clock pins are taken off before the tree is built and hung on
# it after, at the arrival that suits each partition's view (pre_cts.tcl,
# post_cts.tcl). With no block sinks left, the tree builder needs no macro
# tree, and -no_insertion_delay keeps the clock gates on the register tree,
# where the default put them on a macro tree clustered 370 um wide.
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export MIN_CLK_ROUTING_LAYER  = M5
export HOLD_SLACK_MARGIN      = 6
# The tree splits at its first level, so about 400 ps of each clock path at
# SS lies below the common point, and 5% either side leaves up to 40 ps out
# of the setup repair (run 043: +5 ps there read -32 ps at sign-off's
# derates).
export SETUP_CLOCK_SPREAD_PS  = 40
export SETUP_SLACK_MARGIN     = 5
# Cloned clock gates split a gated branch after the tree and left their
# enable nets unbuffered, 4.4 ns of slew at sign-off (run 036).
export SKIP_GATE_CLONING      = 1

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
# Long nets go to the low-resistance layers. In the partition, 100 um nets
# routed on M2 and M3 took the routed slack from +7.8 to -176.6 ps (run 021).
export ENABLE_RESISTANCE_AWARE      = 1
export PRE_GLOBAL_ROUTE_TCL         = $(TOP_FLOW)/pre_global_route.tcl
export FASTROUTE_TCL                = $(TOP_FLOW)/fastroute.tcl
export PRE_DETAIL_ROUTE_TCL         = $(TOP_FLOW)/pre_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS          = 1

# Routed wires at the top came out slower than the global router's
# estimates. On run 038 the counters' carry chain read 160 to 177 ps of slew
# and +3.9 ps of setup on the estimates, and 250 to 350 ps and -169.0 ps
# routed. Slew is therefore repaired 30% inside the limit, and the repair
# after global routing keeps 30 ps of setup margin and sizes up clock drivers
# whose register pins read over 70 ps at SS (sign-off: 60 ps at TT).
export SLEW_MARGIN                  = 30
export GRT_SETUP_SLACK_MARGIN       = 30
export GRT_CLOCK_SLEW_SLOW_PS       = 70

# Routed hold at FF read 11.5 ps below the second global route's estimate
# (+5.5 ps on estimates, -6.0 ps at sign-off, run 042), so the repair after
# global routing keeps 18 ps of hold margin.
export GRT_HOLD_SLACK_MARGIN        = 18

# Setup and hold misses left on the routed top are fixed by threshold swaps
# chosen on the extracted database before the final report. On run 038's
# routed top they took setup from -169.0 to -79.9 ps (590 swaps) with hold
# unchanged. Setup swaps aim 5 ps past zero, since the top's in-flow
# extraction read the same worst slack as sign-off there.
export VT_SWAP_SETUP_TARGET_PS      = 5
export VT_SWAP_HOLD_KEEP_PS         = 10
export VT_SWAP_HOLD_PS              = 3
export VT_SWAP_SETUP_PS             = 40
