# ============================================================================
# physical_checks.mk : flat timing, SLVT share, clocks and IR sum
# ============================================================================

PHYS_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PHYS_PROJECT := $(abspath $(PHYS_MK_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
OPENROAD     ?= openroad
STA          ?= sta
PHYS_THREADS ?= 2

PHYS_WORK     ?= $(PHYS_PROJECT)/build/checks/phys
PHYS_SCRIPTS  := $(PHYS_PROJECT)/scripts
PHYS_PLATFORM := $(FLOW_HOME)/platforms/asap7
PHYS_LIB_DIR  := $(PHYS_PLATFORM)/lib/NLDM

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# PHYS_STAGE=place reads the placed databases with estimated parasitics.
# PHYS_STAGE=final reads the routed ones and extracts with the kit's rules.
PHYS_STAGE ?= final
PHYS_PART_RESULTS ?= $(PHYS_PROJECT)/build/hzc_part/results/asap7/hzc_part/base
PHYS_TOP_RESULTS  ?= $(PHYS_PROJECT)/build/hzc_top/results/asap7/hzc_top/base
PHYS_PART_VIEWS   ?= $(PHYS_PROJECT)/build/hzc_part_views

ifeq ($(PHYS_STAGE),final)
PHYS_PART_ODB   ?= $(PHYS_PART_RESULTS)/6_final.odb
PHYS_TOP_ODB    ?= $(PHYS_TOP_RESULTS)/6_final.odb
PHYS_RCX_RULES  ?= $(PHYS_PLATFORM)/rcx_patterns.rules
PHYS_TREE_BUILT ?= 1
else
PHYS_PART_ODB   ?= $(PHYS_PART_RESULTS)/3_place.odb
PHYS_TOP_ODB    ?= $(PHYS_TOP_RESULTS)/3_place.odb
PHYS_RCX_RULES  ?=
PHYS_TREE_BUILT ?= 0
endif

PHYS_STAGE_DIR := $(PHYS_WORK)/$(PHYS_STAGE)

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
PHYS_VT := LVT RVT SLVT
phys_cell_libs = $(foreach vt,$(PHYS_VT), \
                   $(PHYS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(PHYS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(PHYS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(PHYS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                   $(PHYS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
PHYS_SRAM_LIBS := $(PHYS_LIB_DIR)/fakeram7_64x256.lib $(PHYS_LIB_DIR)/fakeram7_128x64.lib

PHYS_LIBS_slow    := $(call phys_cell_libs,SS) $(PHYS_SRAM_LIBS)
PHYS_LIBS_typical := $(call phys_cell_libs,TT) $(PHYS_SRAM_LIBS)
PHYS_LIBS_fast    := $(call phys_cell_libs,FF) $(PHYS_SRAM_LIBS)

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# The databases are never prerequisites, so that these checks cannot start the
# flow. LEVEL.source holds the database's path and time and changes with it.
# LEVEL.spef carries the database's net names, LEVEL.sta.spef those of LEVEL.v.
define phys_level_rule
$$(PHYS_STAGE_DIR)/$(1).source: phys-force
	@test -s $(2) || { echo "missing database $(2)"; exit 1; }
	@mkdir -p $$(PHYS_STAGE_DIR)
	@echo "$(2) $$$$(stat -c %Y $(2))" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(PHYS_STAGE_DIR)/$(1).v $$(PHYS_STAGE_DIR)/$(1).spef $$(PHYS_STAGE_DIR)/$(1).sta.spef &: \
    $$(PHYS_STAGE_DIR)/$(1).source $$(PHYS_SCRIPTS)/flat_timing.tcl
	FLAT_STEP=parasitics FLAT_ODB=$(2) \
	FLAT_LIBS="$$(PHYS_LIBS_slow)" PLATFORM_DIR=$$(PHYS_PLATFORM) \
	FLAT_RCX_RULES="$$(PHYS_RCX_RULES)" FLAT_NETLIST=$$(PHYS_STAGE_DIR)/$(1).v \
	FLAT_DB_SPEF=$$(PHYS_STAGE_DIR)/$(1).spef FLAT_SPEF=$$(PHYS_STAGE_DIR)/$(1).sta.spef \
	  $$(OPENROAD) -no_init -no_splash -threads $$(PHYS_THREADS) -exit \
	  $$(PHYS_SCRIPTS)/flat_timing.tcl > $$(PHYS_STAGE_DIR)/$(1).parasitics.log 2>&1 \
	  || { tail -20 $$(PHYS_STAGE_DIR)/$(1).parasitics.log; exit 1; }
	test -s $$(PHYS_STAGE_DIR)/$(1).v
	test -s $$(PHYS_STAGE_DIR)/$(1).spef
	test -s $$(PHYS_STAGE_DIR)/$(1).sta.spef
endef

.PHONY: phys-force
$(eval $(call phys_level_rule,hzc_part,$(PHYS_PART_ODB)))
$(eval $(call phys_level_rule,hzc_top,$(PHYS_TOP_ODB)))

PHYS_NETLISTS := $(PHYS_STAGE_DIR)/hzc_part.v $(PHYS_STAGE_DIR)/hzc_top.v

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One sta session a mode and corner. A session that finds negative slack
# still writes its table, so every session runs before flat-timing fails.
PHYS_FLAT_DIR       := $(PHYS_STAGE_DIR)/flat
PHYS_FLAT_MODES     ?= func shift
PHYS_FLAT_CORNERS   ?= slow fast
PHYS_FLAT_EXTRA_SDC ?=

# $(1) mode, $(2) corner, $(3) report, $(4) extra SDC files
define phys_flat_session
mkdir -p $(dir $(3))
rm -f $(3)
-FLAT_STEP=timing FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3) \
FLAT_LIBS="$(PHYS_LIBS_$(2))" FLAT_CLOCK_TREE_BUILT=$(PHYS_TREE_BUILT) \
FLAT_PART_NETLIST=$(PHYS_STAGE_DIR)/hzc_part.v FLAT_TOP_NETLIST=$(PHYS_STAGE_DIR)/hzc_top.v \
FLAT_PART_SPEF=$(PHYS_STAGE_DIR)/hzc_part.sta.spef FLAT_TOP_SPEF=$(PHYS_STAGE_DIR)/hzc_top.sta.spef \
FLAT_SDC=$(PHYS_PROJECT)/constraints/hzc_top_$(1).sdc FLAT_EXTRA_SDC="$(4)" \
  $(STA) -no_init -no_splash -threads $(PHYS_THREADS) -exit \
  $(PHYS_SCRIPTS)/flat_timing.tcl > $(basename $(3)).log 2>&1
grep -q '^$(1) .* hold ' $(3) 2>/dev/null \
  || { tail -20 $(basename $(3)).log; echo "flat timing did not finish: $(1) $(2)"; exit 1; }
endef

define phys_flat_rule
$$(PHYS_FLAT_DIR)/$(1)_$(2).rpt: $$(PHYS_NETLISTS) $$(PHYS_STAGE_DIR)/hzc_part.sta.spef \
    $$(PHYS_STAGE_DIR)/hzc_top.sta.spef $$(PHYS_PROJECT)/constraints/hzc_top_$(1).sdc \
    $$(PHYS_SCRIPTS)/flat_timing.tcl $$(PHYS_FLAT_EXTRA_SDC)
	$$(call phys_flat_session,$(1),$(2),$$@,$$(PHYS_FLAT_EXTRA_SDC))
endef

$(foreach mode,$(PHYS_FLAT_MODES),$(foreach corner,$(PHYS_FLAT_CORNERS),\
  $(eval $(call phys_flat_rule,$(mode),$(corner)))))

PHYS_FLAT_REPORTS := $(foreach mode,$(PHYS_FLAT_MODES),\
                       $(foreach corner,$(PHYS_FLAT_CORNERS),$(PHYS_FLAT_DIR)/$(mode)_$(corner).rpt))

.PHONY: flat-timing
flat-timing: $(PHYS_FLAT_REPORTS)
	@awk 'FNR > 1 || NR == 1' $^ | tee $(PHYS_FLAT_DIR)/summary.rpt
	@! grep -q FAIL $(PHYS_FLAT_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
PHYS_SLVT_LIMIT_PCT ?= 32

.PHONY: slvt-share
slvt-share: $(PHYS_NETLISTS) $(PHYS_SCRIPTS)/slvt_share.py
	$(PYTHON) $(PHYS_SCRIPTS)/slvt_share.py --limit-pct $(PHYS_SLVT_LIMIT_PCT) \
	  --level hzc_part $(PHYS_STAGE_DIR)/hzc_part.v --level hzc_top $(PHYS_STAGE_DIR)/hzc_top.v \
	  --report $(PHYS_STAGE_DIR)/slvt_share.rpt

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# One openroad session a level, mode and corner. The top reads the
# partition's timing view of the same corner.
PHYS_CLOCK_DIR       := $(PHYS_STAGE_DIR)/clock
PHYS_CLOCK_MODES     ?= func shift
PHYS_CLOCK_CORNERS   ?= slow typical fast
PHYS_CLOCK_EXTRA_SDC ?=

PHYS_LEVEL_LIBS_hzc_part = $(PHYS_LIBS_$(1))
PHYS_LEVEL_LIBS_hzc_top  = $(PHYS_LIBS_$(1)) $(PHYS_PART_VIEWS)/hzc_part_$(1).lib

# $(1) level, $(2) database, $(3) mode, $(4) corner, $(5) report, $(6) extra SDC files
define phys_clock_session
mkdir -p $(dir $(5))
rm -f $(5)
-CLOCK_LEVEL=$(1) CLOCK_MODE=$(3) CLOCK_CORNER=$(4) CLOCK_REPORT=$(5) \
CLOCK_LIBS="$(call PHYS_LEVEL_LIBS_$(1),$(4))" CLOCK_ODB=$(2) \
CLOCK_SPEF=$(PHYS_STAGE_DIR)/$(1).spef PLATFORM_DIR=$(PHYS_PLATFORM) \
CLOCK_SDC=$(PHYS_PROJECT)/constraints/$(1)_$(3).sdc CLOCK_EXTRA_SDC="$(6)" \
  $(OPENROAD) -no_init -no_splash -threads $(PHYS_THREADS) -exit \
  $(PHYS_SCRIPTS)/clock_report.tcl > $(basename $(5)).log 2>&1
grep -q '^clock-path slew' $(5) 2>/dev/null \
  || { tail -20 $(basename $(5)).log; echo "clock report did not finish: $(1) $(3) $(4)"; exit 1; }
endef

define phys_clock_rule
$$(PHYS_CLOCK_DIR)/$(1)_$(3)_$(4).rpt: $$(PHYS_STAGE_DIR)/$(1).source $$(PHYS_STAGE_DIR)/$(1).spef \
    $$(PHYS_PROJECT)/constraints/$(1)_$(3).sdc $$(PHYS_SCRIPTS)/clock_report.tcl $$(PHYS_CLOCK_EXTRA_SDC)
	$$(call phys_clock_session,$(1),$(2),$(3),$(4),$$@,$$(PHYS_CLOCK_EXTRA_SDC))
endef

$(foreach mode,$(PHYS_CLOCK_MODES),$(foreach corner,$(PHYS_CLOCK_CORNERS),\
  $(eval $(call phys_clock_rule,hzc_part,$(PHYS_PART_ODB),$(mode),$(corner))) \
  $(eval $(call phys_clock_rule,hzc_top,$(PHYS_TOP_ODB),$(mode),$(corner)))))

PHYS_CLOCK_REPORTS := $(foreach level,hzc_part hzc_top,$(foreach mode,$(PHYS_CLOCK_MODES),\
                        $(foreach corner,$(PHYS_CLOCK_CORNERS),$(PHYS_CLOCK_DIR)/$(level)_$(mode)_$(corner).rpt)))

.PHONY: clock-report
clock-report: $(PHYS_CLOCK_REPORTS)
	@awk 'FNR > 1 || NR == 1' $^ | tee $(PHYS_CLOCK_DIR)/summary.rpt
	@! grep -q FAIL $(PHYS_CLOCK_DIR)/summary.rpt

# ----------------------------------------------------------------------------
# IR drop sum
# ----------------------------------------------------------------------------
# Both levels at the typical corner in functional mode, with the cell
# activity of the top testbench's workload run.
PHYS_IR_DIR       := $(PHYS_STAGE_DIR)/ir
PHYS_IR_LIMIT_PCT ?= 3

# PSM source files (bump sites); empty feeds each level at its supply pins
PHYS_IR_VSRC_hzc_part ?=
PHYS_IR_VSRC_hzc_top  ?= $(PHYS_PROJECT)/flow/hzc_top/bumps

# Workload activity
# The bench runs at RTL with the SRAM models and must pass its workload run.
# A second run of the same binary writes a SAIF over a window that opens at
# the first primitive taken, after the store fill and the refresh settling.
# Its 8192 cycles hold the primitive stream, the large primitives, the tests
# among updates and the first half of the update drain.
VERILATOR                 ?= verilator
PHYS_IR_SIM_DIR           := $(abspath $(PHYS_WORK))/activity
PHYS_IR_WORKLOAD          ?= +test=workload
PHYS_IR_CORE_PERIOD_NS    ?= 0.937
PHYS_IR_WINDOW_CYCLES     ?= 8192
PHYS_IR_RTL_SAIF          := $(PHYS_IR_SIM_DIR)/workload_rtl.saif
PHYS_IR_SAIF              ?= $(PHYS_IR_DIR)/workload.saif
PHYS_IR_MIN_ANNOTATED_PCT ?= 90

# The partition level takes the partition that toggles most in the window.
PHYS_IR_SAIF_SCOPE_hzc_top  ?= hzc_top_tb/dut
PHYS_IR_SAIF_SCOPE_hzc_part ?= hzc_top_tb/dut/u_part4

PHYS_IR_RTL    := $(addprefix $(PHYS_PROJECT)/,$(shell $(PYTHON) -c "import json; \
                    print(' '.join(json.load(open('$(PHYS_PROJECT)/designs/hzc_top.json'))['files']))"))
PHYS_IR_MODELS := $(wildcard $(PHYS_PROJECT)/tb/models/*.sv)
PHYS_IR_BENCH  := $(PHYS_PROJECT)/tb/hzc_top_tb_pkg.sv $(PHYS_PROJECT)/tb/hzc_top_tb.sv

# With tracing on, Verilator's gate optimization stops on an internal error
# at the bench's clock process, so that pass is switched off.
$(PHYS_IR_SIM_DIR)/obj/Vbench: $(PHYS_IR_RTL) $(PHYS_IR_MODELS) $(PHYS_IR_BENCH) $(PHYS_SCRIPTS)/ir_activity.sv
	rm -rf $(PHYS_IR_SIM_DIR)/obj
	mkdir -p $(PHYS_IR_SIM_DIR)
	$(VERILATOR) --cc --exe --main --timing --trace-saif -fno-gate --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -j $(PHYS_THREADS) --Mdir $(PHYS_IR_SIM_DIR)/obj \
	  --top-module hzc_top_tb --prefix Vbench -o Vbench \
	  $(PHYS_IR_MODELS) $(PHYS_IR_RTL) $(PHYS_IR_BENCH) $(PHYS_SCRIPTS)/ir_activity.sv \
	  > $(PHYS_IR_SIM_DIR)/verilate.log 2>&1 || { tail -20 $(PHYS_IR_SIM_DIR)/verilate.log; exit 1; }
	$(MAKE) -C $(PHYS_IR_SIM_DIR)/obj -f Vbench.mk -j $(PHYS_THREADS) \
	  OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 > $(PHYS_IR_SIM_DIR)/compile.log 2>&1 \
	  || { tail -20 $(PHYS_IR_SIM_DIR)/compile.log; exit 1; }

$(PHYS_IR_RTL_SAIF): $(PHYS_IR_SIM_DIR)/obj/Vbench $(wildcard $(PHYS_PROJECT)/tests/cases/top_*.stim)
	rm -f $@
	cd $(PHYS_PROJECT) && $< $(PHYS_IR_WORKLOAD) +period_ns=$(PHYS_IR_CORE_PERIOD_NS) \
	  > $(PHYS_IR_SIM_DIR)/bench.log 2>&1 || true
	grep -q '^BENCH PASS' $(PHYS_IR_SIM_DIR)/bench.log \
	  || { tail -20 $(PHYS_IR_SIM_DIR)/bench.log; echo "workload run failed"; exit 1; }
	cd $(PHYS_PROJECT) && $< $(PHYS_IR_WORKLOAD) +period_ns=$(PHYS_IR_CORE_PERIOD_NS) \
	  +ir_saif=$@ +ir_cycles=$(PHYS_IR_WINDOW_CYCLES) > $(PHYS_IR_SIM_DIR)/window.log 2>&1 \
	  || { tail -20 $(PHYS_IR_SIM_DIR)/window.log; exit 1; }
	grep '^IR WINDOW' $(PHYS_IR_SIM_DIR)/window.log
	test -s $@

$(PHYS_IR_DIR)/workload.saif: $(PHYS_IR_RTL_SAIF) $(PHYS_NETLISTS) $(PHYS_SCRIPTS)/ir_activity.py
	mkdir -p $(PHYS_IR_DIR)
	$(PYTHON) $(PHYS_SCRIPTS)/ir_activity.py --rtl-saif $(PHYS_IR_RTL_SAIF) \
	  --log $(PHYS_IR_SIM_DIR)/window.log --scope $(PHYS_IR_SAIF_SCOPE_hzc_top) \
	  --top-netlist $(PHYS_STAGE_DIR)/hzc_top.v --part-netlist $(PHYS_STAGE_DIR)/hzc_part.v \
	  $(foreach model,$(PHYS_IR_MODELS),--macro-model $(basename $(notdir $(model)))=$(model)) \
	  --output $@ > $(PHYS_IR_DIR)/workload.rpt || { cat $(PHYS_IR_DIR)/workload.rpt; rm -f $@; exit 1; }
	cat $(PHYS_IR_DIR)/workload.rpt

.PHONY: ir-activity
ir-activity: $(PHYS_IR_DIR)/workload.saif

# $(1) level, $(2) database, $(3) partition result or empty, $(4) activity
# file, $(5) result
phys_ir_openroad = IR_LEVEL=$(1) IR_RESULT=$(basename $(5)).part IR_ODB=$(2) \
  IR_SPEF=$(PHYS_STAGE_DIR)/$(1).spef IR_LIBS="$(call PHYS_LEVEL_LIBS_$(1),typical)" \
  IR_TREE_BUILT=$(PHYS_TREE_BUILT) IR_SDC=$(PHYS_PROJECT)/constraints/$(1)_func.sdc \
  IR_PART_RESULT="$(3)" IR_SAIF="$(4)" IR_SAIF_SCOPE="$(PHYS_IR_SAIF_SCOPE_$(1))" \
  IR_MIN_ANNOTATED_PCT=$(PHYS_IR_MIN_ANNOTATED_PCT) IR_VSRC="$(PHYS_IR_VSRC_$(1))" \
  PLATFORM_DIR=$(PHYS_PLATFORM) $(OPENROAD) -no_init -no_splash -threads $(PHYS_THREADS) -exit \
  $(PHYS_SCRIPTS)/ir_drop.tcl > $(basename $(5)).log 2>&1

define phys_ir_session
mkdir -p $(dir $(5))
rm -f $(5)
$(call phys_ir_openroad,$(1),$(2),$(3),$(4),$(5)) || { tail -20 $(basename $(5)).log; exit 1; }
grep -q '^VSS_drop_mv' $(basename $(5)).part
mv $(basename $(5)).part $(5)
endef

# $(1) level, $(2) database, $(3) partition result or empty
define phys_ir_rule
$$(PHYS_IR_DIR)/$(1).txt: $$(PHYS_STAGE_DIR)/$(1).source $$(PHYS_STAGE_DIR)/$(1).spef $(3) \
    $$(PHYS_PROJECT)/constraints/$(1)_func.sdc $$(PHYS_SCRIPTS)/ir_drop.tcl $$(PHYS_IR_SAIF) \
    $$(wildcard $$(PHYS_IR_VSRC_$(1)).*.vsrc)
	$$(call phys_ir_session,$(1),$(2),$(3),$$(PHYS_IR_SAIF),$$@)
endef

$(eval $(call phys_ir_rule,hzc_part,$(PHYS_PART_ODB),))
$(eval $(call phys_ir_rule,hzc_top,$(PHYS_TOP_ODB),$(PHYS_IR_DIR)/hzc_part.txt))

.PHONY: ir-sum
ir-sum: $(PHYS_IR_DIR)/hzc_part.txt $(PHYS_IR_DIR)/hzc_top.txt $(PHYS_SCRIPTS)/ir_sum.py
	$(PYTHON) $(PHYS_SCRIPTS)/ir_sum.py --limit-pct $(PHYS_IR_LIMIT_PCT) \
	  --report $(PHYS_IR_DIR)/summary.rpt $(PHYS_IR_DIR)/hzc_part.txt $(PHYS_IR_DIR)/hzc_top.txt

# The partition level must stop on an activity file whose names match none
# of its registers.
PHYS_IR_CASE := $(PHYS_PROJECT)/tests/cases/phys_ir_activity/unmatched.saif

.PHONY: ir-activity-cases
ir-activity-cases: $(PHYS_STAGE_DIR)/hzc_part.source $(PHYS_STAGE_DIR)/hzc_part.spef
	mkdir -p $(PHYS_WORK)/cases
	! $(call phys_ir_openroad,hzc_part,$(PHYS_PART_ODB),,$(PHYS_IR_CASE),$(PHYS_WORK)/cases/ir_unmatched.txt)
	grep -q 'sets 0.0% of the register outputs' $(PHYS_WORK)/cases/ir_unmatched.log
	@echo "phys_ir_activity: fails on an activity file that matches no register as expected"

# ----------------------------------------------------------------------------
# ECO 1 reserve
# ----------------------------------------------------------------------------
# Partition only, slow corner, functional mode. The limit is the slack that
# the ECO 1 gate needs on the compare and write-select paths.
ECO1_RESERVE_PS  ?= 150
ECO1_GATE_CELL   ?= AO21x1_ASAP7_75t_R
ECO1_EXTRA_SDC   ?=
ECO1_REPORT      ?= $(PHYS_STAGE_DIR)/eco1_reserve.rpt

.PHONY: eco1-reserve
eco1-reserve: $(PHYS_STAGE_DIR)/hzc_part.source $(PHYS_STAGE_DIR)/hzc_part.spef
	mkdir -p $(dir $(ECO1_REPORT))
	rm -f $(ECO1_REPORT)
	ECO1_ODB=$(PHYS_PART_ODB) ECO1_SPEF=$(PHYS_STAGE_DIR)/hzc_part.spef \
	ECO1_LIBS="$(PHYS_LIBS_slow)" ECO1_TREE_BUILT=$(PHYS_TREE_BUILT) \
	ECO1_SDC=$(PHYS_PROJECT)/constraints/hzc_part_func.sdc ECO1_EXTRA_SDC="$(ECO1_EXTRA_SDC)" \
	ECO1_LIMIT_PS=$(ECO1_RESERVE_PS) ECO1_GATE_CELL=$(ECO1_GATE_CELL) ECO1_REPORT=$(ECO1_REPORT) PLATFORM_DIR=$(PHYS_PLATFORM) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit \
	  $(PHYS_SCRIPTS)/eco1_reserve.tcl > $(basename $(ECO1_REPORT)).log 2>&1 \
	  || { tail -25 $(basename $(ECO1_REPORT)).log; exit 1; }
	cat $(ECO1_REPORT)

# Both cases run on the same database as the check. The fail case adds setup
# uncertainty beyond any reserve, the pass case gives the merge registers a
# second cycle.
ECO1_CASES_DIR := $(PHYS_WORK)/cases

.PHONY: eco1-reserve-cases
eco1-reserve-cases:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-reserve \
	  ECO1_EXTRA_SDC=$(PHYS_PROJECT)/tests/cases/phys_eco1_fail/uncertainty.sdc \
	  ECO1_REPORT=$(ECO1_CASES_DIR)/eco1_fail.rpt
	grep -q '^eco1 reserve: .* FAIL$$' $(ECO1_CASES_DIR)/eco1_fail.rpt
	@echo "phys_eco1_fail: fails on the ECO 1 reserve as expected"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1-reserve \
	  ECO1_EXTRA_SDC=$(PHYS_PROJECT)/tests/cases/phys_eco1_pass/multicycle.sdc \
	  ECO1_REPORT=$(ECO1_CASES_DIR)/eco1_pass.rpt
	grep -q '^eco1 reserve: .* PASS$$' $(ECO1_CASES_DIR)/eco1_pass.rpt
	@echo "phys_eco1_pass: passes the ECO 1 reserve as expected"

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Each target runs even when an earlier one fails, and the first failure is
# the verdict.
.PHONY: physical-checks
physical-checks:
	@status=0; \
	for target in slvt-share flat-timing clock-report ir-sum; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its case in tests/cases, and on the item named.
PHYS_CASES     := $(PHYS_PROJECT)/tests/cases
PHYS_CASES_DIR := $(PHYS_WORK)/cases

.PHONY: physical-checks-cases
physical-checks-cases: $(PHYS_NETLISTS) $(PHYS_STAGE_DIR)/hzc_part.sta.spef \
                       $(PHYS_STAGE_DIR)/hzc_top.sta.spef $(PHYS_STAGE_DIR)/hzc_part.spef
	mkdir -p $(PHYS_CASES_DIR)
	! $(PYTHON) $(PHYS_SCRIPTS)/slvt_share.py --limit-pct $(PHYS_SLVT_LIMIT_PCT) \
	  --level slvt_over $(PHYS_CASES)/phys_slvt_over/netlist.v > $(PHYS_CASES_DIR)/slvt.rpt
	grep -q '^slvt_over .* FAIL$$' $(PHYS_CASES_DIR)/slvt.rpt
	@echo "phys_slvt_over: fails on the SLVT share as expected"
	! $(PYTHON) $(PHYS_SCRIPTS)/ir_sum.py --limit-pct $(PHYS_IR_LIMIT_PCT) \
	  $(PHYS_CASES)/phys_ir_over/hzc_part.txt $(PHYS_CASES)/phys_ir_over/hzc_top.txt > $(PHYS_CASES_DIR)/ir.rpt
	grep -q '^sum VSS: .* FAIL$$' $(PHYS_CASES_DIR)/ir.rpt
	grep -q '^sum VDD: .* PASS$$' $(PHYS_CASES_DIR)/ir.rpt
	@echo "phys_ir_over: fails on the VSS sum as expected"
	$(call phys_flat_session,shift,slow,$(PHYS_CASES_DIR)/flat_hold.rpt,$(PHYS_CASES)/phys_flat_hold/hold.sdc)
	grep -q '^shift .* hold .* FAIL$$' $(PHYS_CASES_DIR)/flat_hold.rpt
	@echo "phys_flat_hold: fails on hold as expected"
	$(call phys_clock_session,hzc_part,$(PHYS_PART_ODB),func,slow,$(PHYS_CASES_DIR)/clock_slew.rpt,$(PHYS_CASES)/phys_clock_slew/limit.sdc)
	grep -q '^clock-path slew: .* FAIL$$' $(PHYS_CASES_DIR)/clock_slew.rpt
	@echo "phys_clock_slew: fails on clock-path slew as expected"
