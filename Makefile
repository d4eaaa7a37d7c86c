# ============================================================================
# Makefile  Technology, implementation flow and checks for spu
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include flow/config.mk

.PHONY: help tech synth floorplan pdn place ci-place early check-stack \
        check-stack-selftest check-floorplan check-floorplan-selftest \
        check-constraints clean-flow FORCE

help:
	@echo "make tech            derive the seven-metal technology into $(TECH_DIR)"
	@echo "make synth           synthesize into $(FLOW_BUILD)/synth.v"
	@echo "make floorplan       through $(FLOW_BUILD)/3_floorplan.odb"
	@echo "make place           through detailed placement, with timing reports"
	@echo "make ci-place        through global placement, with the CI checks"
	@echo "make early           signoff run --early on the placed database"
	@echo "make signoff         every stage, the whole sign-off and the layout checks"
	@echo "make check-constraints, check-floorplan   the own checks on CHECK_ODB"
	@echo "make check-stack     no shape on M8, M9, V7 or V8 (STACK_ODB, STACK_GDS)"
	@echo "make check-stack-selftest, check-floorplan-selftest   each check on a bad input"
	@echo "make check-reset-crossings   reset synchronizer outputs taken as data, from the RTL"

# ============================================================================
# Technology
# ============================================================================

STACK_INPUTS := flow/stack.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt

tech: $(TECH_DIR)/stack.txt

$(TECH_DIR)/stack.txt: $(TECH_DIR)/stack.sha
	tclsh flow/stack.tcl $(PLATFORM_DIR) $(TECH_DIR) > $(TECH_DIR)/stack.log

$(TECH_DIR)/stack.sha: private STAMP_INPUTS = $(STACK_INPUTS)

# ============================================================================
# Flow
# ============================================================================

# Each stage reads the previous checkpoint and writes its own. A stage runs
# again when the content of one of its inputs changes: its stamp holds a hash
# of the inputs and the settings, and is rewritten only when that differs.

export PLATFORM_DIR STACK_SELFTEST FLOW_HOME PYTHON_EXE THREADS TECH_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export DESIGN_TOP DESIGN_PARAMETERS RTL_FILES FLOW_REPORTS
export FLOW_DIR := flow
export LIBS_SLOW := $(LIBS_SS_L) $(LIBS_SS_SL) $(MACRO_LIBS)
export DONT_USE
export UTILIZATION DIE_WIDTH_UM SRAM_AREA_UM2 SITE CORE_MARGIN_UM NOTCH_GAP_UM MACRO_GAP_UM MACRO_COLUMN_GAP_UM MACRO_HALO_UM
export OUTER_COLUMN_MIN_UM TAP_CELL TAP_DISTANCE MACRO_OBJECT_PATTERN MACRO_LINE_PATTERN MACRO_PALETTE_PATTERN
export PDN_M5_WIDTH PDN_M5_PITCH PDN_M7_WIDTH PDN_M7_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_MACRO_M5_WIDTH PDN_MACRO_M5_PITCH PDN_CUT_PITCH_V6
export PLACE_DENSITY PLACE_REPAIR_TIMING SCAN_MAX_CHAIN SCAN_CHAINS SCAN_SYNC_PATTERN
export SCAN_CHAIN_FILE = $(SCAN_CHAINS_FILE)

OPENROAD = taskset -c $(CPU_LIST) openroad -no_init -threads $(THREADS) -exit

# $(call openroad_stage,SCRIPT,INPUT) runs one stage into its log.
define openroad_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "== $(1): $(2) -> $@"
	@STAGE_IN=$(2) STAGE_OUT=$@ $(OPENROAD) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	    || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }
	@grep -E "^\[(WARNING|ERROR)" $(FLOW_LOGS)/$(1).log | sort | uniq -c | sort -rn | head -20 || true
endef

OPENROAD_COMMON := flow/common.tcl $(TECH_DIR)/stack.txt $(SDC_FILES) flow/config.mk

# Settings that a command line can override join every stage's stamp.
FLOW_SETTINGS = $(THREADS) $(UTILIZATION) $(DIE_WIDTH_UM) $(CORE_MARGIN_UM) $(NOTCH_GAP_UM) $(MACRO_GAP_UM) $(MACRO_COLUMN_GAP_UM) \
                $(MACRO_OBJECT_PATTERN) $(MACRO_LINE_PATTERN) $(MACRO_PALETTE_PATTERN) $(PLACE_DENSITY) \
                $(PLACE_REPAIR_TIMING)
$(FLOW_STAMPS)/%.sha: private STAMP_SETTINGS = $(FLOW_SETTINGS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(FLOW_BUILD)/synth.v

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "== synth: $(DESIGN_TOP) from $(words $(RTL_FILES)) files -> $@"
	@DESIGN_TOP='$(DESIGN_TOP)' RTL_FILES='$(RTL_FILES)' DESIGN_PARAMETERS='$(DESIGN_PARAMETERS)' \
	  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_FLOP_LIB='$(SYNTH_FLOP_LIB)' MACRO_LIBS='$(MACRO_LIBS)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_PS='$(SYNTH_CLOCK_PS)' \
	  SYNTH_DRIVER='$(SYNTH_DRIVER)' SYNTH_LOAD_FF='$(SYNTH_LOAD_FF)' \
	  SYNTH_TIEHI='$(SYNTH_TIEHI)' SYNTH_TIELO='$(SYNTH_TIELO)' SYNTH_BUFFER='$(SYNTH_BUFFER)' \
	  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(FLOW_REPORTS) FLOW_DIR=flow TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -30 $(FLOW_LOGS)/synth.log; exit 1; }
	@$(PYTHON_EXE) scripts/cell_report.py $@ $(FLOW_REPORTS)/synth_stat.txt | tee $(FLOW_REPORTS)/synth_cells.txt

$(FLOW_STAMPS)/synth.sha: private STAMP_INPUTS = flow/synth.tcl flow/abc_delay.script $(RTL_FILES) $(SYNTH_LIBS) $(MACRO_LIBS)
$(FLOW_STAMPS)/synth.sha: private STAMP_SETTINGS = $(DESIGN_TOP) $(DESIGN_PARAMETERS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_PS) $(SYNTH_LOAD_FF)

# ----------------------------------------------------------------------------
# Netlist, scan flops, floorplan, grid
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/1_synth.odb: $(FLOW_STAMPS)/netlist.sha
	$(call openroad_stage,netlist,)
$(FLOW_STAMPS)/netlist.sha: $(FLOW_BUILD)/synth.v $(TECH_DIR)/stack.txt
$(FLOW_STAMPS)/netlist.sha: private STAMP_INPUTS = $(FLOW_BUILD)/synth.v flow/netlist.tcl $(OPENROAD_COMMON)
$(FLOW_BUILD)/1_synth.odb: export SYNTH_NETLIST = $(FLOW_BUILD)/synth.v

$(FLOW_BUILD)/2_scan.odb: $(FLOW_STAMPS)/scan.sha
	$(call openroad_stage,scan_swap,$(FLOW_BUILD)/1_synth.odb)
$(FLOW_STAMPS)/scan.sha: $(FLOW_BUILD)/1_synth.odb
$(FLOW_STAMPS)/scan.sha: private STAMP_INPUTS = $(FLOW_BUILD)/1_synth.odb flow/scan_swap.tcl $(OPENROAD_COMMON)

floorplan: $(FLOW_BUILD)/3_floorplan.odb

$(FLOW_BUILD)/3_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call openroad_stage,floorplan,$(FLOW_BUILD)/2_scan.odb)
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_BUILD)/2_scan.odb
$(FLOW_STAMPS)/floorplan.sha: private STAMP_INPUTS = $(FLOW_BUILD)/2_scan.odb flow/floorplan.tcl $(OPENROAD_COMMON)

pdn: $(FLOW_BUILD)/4_pdn.odb

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(call openroad_stage,pdn,$(FLOW_BUILD)/3_floorplan.odb)
$(FLOW_STAMPS)/pdn.sha: $(FLOW_BUILD)/3_floorplan.odb
$(FLOW_STAMPS)/pdn.sha: private STAMP_INPUTS = $(FLOW_BUILD)/3_floorplan.odb flow/pdn.tcl $(OPENROAD_COMMON)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/5_gplace.odb: $(FLOW_STAMPS)/gplace.sha
	$(call openroad_stage,global_place,$(FLOW_BUILD)/4_pdn.odb)
$(FLOW_STAMPS)/gplace.sha: $(FLOW_BUILD)/4_pdn.odb
$(FLOW_STAMPS)/gplace.sha: private STAMP_INPUTS = $(FLOW_BUILD)/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(OPENROAD_COMMON)

$(FLOW_BUILD)/6_resize.odb: $(FLOW_STAMPS)/resize.sha
	$(call openroad_stage,resize,$(FLOW_BUILD)/5_gplace.odb)
$(FLOW_STAMPS)/resize.sha: $(FLOW_BUILD)/5_gplace.odb
$(FLOW_STAMPS)/resize.sha: private STAMP_INPUTS = $(FLOW_BUILD)/5_gplace.odb flow/resize.tcl $(OPENROAD_COMMON)

$(FLOW_BUILD)/7_place.odb: $(FLOW_STAMPS)/dplace.sha
	$(call openroad_stage,detail_place,$(FLOW_BUILD)/6_resize.odb)
$(FLOW_STAMPS)/dplace.sha: $(FLOW_BUILD)/6_resize.odb
$(FLOW_STAMPS)/dplace.sha: private STAMP_INPUTS = $(FLOW_BUILD)/6_resize.odb flow/detail_place.tcl $(OPENROAD_COMMON)

place: $(FLOW_BUILD)/7_place.odb $(FLOW_REPORTS)/7_place_func_timing.txt $(FLOW_REPORTS)/7_place_shift_timing.txt
	@cat $(FLOW_REPORTS)/7_place_func_timing.txt.summary $(FLOW_REPORTS)/7_place_shift_timing.txt.summary

# Worst paths per clock after placement, in each mode
$(FLOW_REPORTS)/7_place_%_timing.txt: $(FLOW_STAMPS)/report_%.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "== report_timing $*: $(FLOW_BUILD)/7_place.odb -> $@"
	@MODE=$* REPORT_FILE=$@ STAGE_IN=$(FLOW_BUILD)/7_place.odb $(OPENROAD) flow/report_timing.tcl \
	    > $(FLOW_LOGS)/report_timing_$*.log 2>&1 || { tail -30 $(FLOW_LOGS)/report_timing_$*.log; exit 1; }
$(FLOW_STAMPS)/report_%.sha: $(FLOW_BUILD)/7_place.odb
$(FLOW_STAMPS)/report_%.sha: private STAMP_INPUTS = $(FLOW_BUILD)/7_place.odb flow/report_timing.tcl $(OPENROAD_COMMON)

# ============================================================================
# Clock tree, routing, views and ECO
# ============================================================================

include flow/backend.mk

# ============================================================================
# Checks
# ============================================================================

# The project's own checks of the placed design. CI runs the flow through
# global placement and these checks on its database.
CHECK_ODB ?= $(FLOW_BUILD)/5_gplace.odb
export CHECK_ODB FLOORPLAN_LEGALIZE

# A constraint that matches nothing shows as an STA warning of an object
# not found; here that fails the check like any other finding.
UNMATCHED := WARNING STA-[0-9]+\].*(not found|matches no|no match)

check-constraints:
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@status=0; for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) scripts/check_constraints.tcl > $(FLOW_LOGS)/check_constraints_$$mode.log 2>&1 || status=1; \
	  grep -E "^(ok|FAIL) |CONSTRAINTS" $(FLOW_LOGS)/check_constraints_$$mode.log || status=1; \
	  if grep -E "$(UNMATCHED)" $(FLOW_LOGS)/check_constraints_$$mode.log; then \
	    echo "CONSTRAINTS FAIL: $$mode mode names objects that match nothing"; status=1; fi; \
	done; exit $$status

check-floorplan:
	@mkdir -p $(FLOW_LOGS)
	@$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(ok|FAIL|note) |FLOORPLAN" $(FLOW_LOGS)/check_floorplan.log || status=1; exit $$status

# The check must fail on a copy of the database with one SRAM turned by 90
# degrees and one video pin moved to the top edge.
check-floorplan-selftest:
	@mkdir -p $(FLOW_BUILD)/selftest $(FLOW_LOGS)
	@BAD_IN=$(CHECK_ODB) BAD_OUT=$(FLOW_BUILD)/selftest/bad_floorplan.odb \
	  $(OPENROAD) scripts/make_bad_floorplan.tcl > $(FLOW_LOGS)/make_bad_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/make_bad_floorplan.log; exit 1; }
	@if $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FLOW_BUILD)/selftest/bad_floorplan.odb \
	    > $(FLOW_LOGS)/check_floorplan_selftest.log 2>&1; then \
	  cat $(FLOW_LOGS)/check_floorplan_selftest.log; echo "SELFTEST FAIL: the bad floorplan passed"; exit 1; fi
	@grep -E "^FAIL |FLOORPLAN" $(FLOW_LOGS)/check_floorplan_selftest.log
	@echo "SELFTEST PASS: check_floorplan failed on the bad copy, as it must"

ci-place: $(FLOW_BUILD)/5_gplace.odb
	@$(MAKE) --no-print-directory check-constraints CHECK_ODB=$(FLOW_BUILD)/5_gplace.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FLOW_BUILD)/5_gplace.odb FLOORPLAN_LEGALIZE=1

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------

# Every register, SRAM input and output port that takes a reset synchronizer's
# output through logic without being reset by it, read from the RTL. Each
# accepted one has a line with its reason in the reasons file.
RESET_CROSSINGS_DIR     := build/reset_crossings
RESET_CROSSINGS_REASONS ?= constraints/reset_crossings.txt
RESET_CROSSINGS_LIBS    := $(SYNTH_FLOP_LIB) $(MACRO_LIBS)
RESET_CROSSINGS_DESIGN  ?= --parameters "$(DESIGN_PARAMETERS)"

.PHONY: check-reset-crossings check-reset-crossings-selftest

check-reset-crossings:
	@mkdir -p $(RESET_CROSSINGS_DIR)
	@$(PYTHON_EXE) scripts/check_reset_crossings.py --design design.json $(RESET_CROSSINGS_DESIGN) \
	    --liberty $(RESET_CROSSINGS_LIBS) --reasons $(RESET_CROSSINGS_REASONS) --work $(RESET_CROSSINGS_DIR)/check

# The check must fail on a small design whose synchronizer output reaches two
# registers, an SRAM enable and a port with the register behind it, with one
# accepted finding and one stale reason.
RESET_CROSSINGS_BAD := --top reset_crossings_bad \
    --files rtl/spu_reset_sync.sv rtl/spu_sram_256x32.sv tests/cases/reset_crossings_bad.sv

check-reset-crossings-selftest:
	@mkdir -p $(RESET_CROSSINGS_DIR)
	@if $(MAKE) --no-print-directory check-reset-crossings RESET_CROSSINGS_DESIGN="$(RESET_CROSSINGS_BAD)" \
	    RESET_CROSSINGS_REASONS=tests/cases/reset_crossings_bad.txt RESET_CROSSINGS_DIR=$(RESET_CROSSINGS_DIR)/selftest \
	    > $(RESET_CROSSINGS_DIR)/selftest.log 2>&1; then \
	  cat $(RESET_CROSSINGS_DIR)/selftest.log; echo "SELFTEST FAIL: the bad design passed"; exit 1; fi
	@cat $(RESET_CROSSINGS_DIR)/selftest.log
	@grep -q "^RESET CROSSINGS FAIL: 4 findings$$" $(RESET_CROSSINGS_DIR)/selftest.log \
	  || { echo "SELFTEST FAIL: four findings expected"; exit 1; }
	@echo "SELFTEST PASS: check_reset_crossings failed on the bad design, as it must"

# ----------------------------------------------------------------------------
# Stack proof
# ----------------------------------------------------------------------------

STACK_ODB ?= $(PLACED_ODB)
STACK_GDS ?=

check-stack:
	@mkdir -p $(FLOW_LOGS)
	@STACK_ODB=$(STACK_ODB) $(OPENROAD) scripts/check_stack.tcl > $(FLOW_LOGS)/check_stack.log 2>&1; status=$$?; \
	  grep -E "^  |STACK|technology" $(FLOW_LOGS)/check_stack.log || status=1; \
	  if [ -n "$(STACK_GDS)" ]; then $(PYTHON_EXE) scripts/check_stack_gds.py $(STACK_GDS) || status=1; \
	  else echo "STACK FAIL: no GDS given (STACK_GDS)"; status=1; fi; exit $$status

# Both halves of the proof must fail on a layout with one M8 rectangle: a
# GDS, and a database on the kit's full technology.
STACK_SELFTEST := $(TECH_DIR)/selftest
check-stack-selftest: tech
	@mkdir -p $(STACK_SELFTEST)
	@$(PYTHON_EXE) scripts/make_bad_stack.py $(STACK_SELFTEST)/one_m8.gds
	@$(OPENROAD) scripts/make_bad_stack.tcl > $(STACK_SELFTEST)/make_bad_stack.log 2>&1 \
	  || { tail -20 $(STACK_SELFTEST)/make_bad_stack.log; exit 1; }
	@if $(PYTHON_EXE) scripts/check_stack_gds.py $(STACK_SELFTEST)/one_m8.gds > $(STACK_SELFTEST)/gds.log; then \
	  cat $(STACK_SELFTEST)/gds.log; echo "SELFTEST FAIL: the GDS with an M8 shape passed"; exit 1; fi
	@cat $(STACK_SELFTEST)/gds.log
	@if STACK_ODB=$(STACK_SELFTEST)/one_m8.odb $(OPENROAD) scripts/check_stack.tcl > $(STACK_SELFTEST)/odb.log 2>&1; then \
	  cat $(STACK_SELFTEST)/odb.log; echo "SELFTEST FAIL: the database with an M8 shape passed"; exit 1; fi
	@grep -E "^  |STACK" $(STACK_SELFTEST)/odb.log
	@echo "SELFTEST PASS: both halves of the stack proof failed on the bad layout, as they must"

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

EARLY_ODB ?= $(FLOW_BUILD)/5_gplace.odb

early: $(EARLY_ODB)
	@mkdir -p $(FLOW_LOGS)
	signoff run signoff/spu.toml --early $(EARLY_ODB) --out $(FLOW_BUILD)/early 2>&1 | tee $(FLOW_LOGS)/early.log

# ============================================================================
# Sign-off
# ============================================================================

# make signoff builds every stage that the sign-off reads, from synthesis to
# the GDS and the hand-off views, runs the whole sign-off on it, and then the
# project's own checks of the final layout and their self-tests on bad
# inputs. All of them run before the target fails. The run writes its main
# figures to runs/signoff.csv, to be committed with the change that moved
# them; RECORD=0 leaves the file alone.
SIGNOFF_OUT    ?= build/signoff/spu
SIGNOFF_REPORT := $(SIGNOFF_OUT)/report.json
SIGNOFF_LOG    := $(SIGNOFF_OUT).log
RECORD         ?= 1

.PHONY: signoff signoff-inputs signoff-run layout-checks check-stack-final selftests

signoff-inputs: tech synth place final gds views

signoff-run: signoff-inputs
	@mkdir -p $(dir $(SIGNOFF_OUT))
	taskset -c $(CPU_LIST) signoff run signoff/spu.toml -j $(THREADS) -D flow=$(FLOW_BUILD) -D backend=$(BACKEND_BUILD) \
	    --out $(SIGNOFF_OUT) $(if $(filter 1,$(RECORD)),--record) 2>&1 | tee $(SIGNOFF_LOG)

# The stack proof on the final database and its GDS
check-stack-final: $(FINAL_ODB) $(FINAL_STEM).gds
	@$(MAKE) --no-print-directory check-stack STACK_ODB=$(FINAL_ODB) STACK_GDS=$(FINAL_STEM).gds

# Each of the project's own checks on a bad input, where it must fail
selftests: check-stack-selftest check-floorplan-selftest check-reset-crossings-selftest layout-selftests

# The grid report reads the IR drop from the sign-off run's report.
layout-checks: check-stack-final check-clock-tree check-vt check-utilization check-scan check-reset-x check-grid \
               report-hold-buffers report-worst-paths

signoff: signoff-inputs
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k layout-checks SIGNOFF_REPORT=$(SIGNOFF_REPORT) || status=1; \
	$(MAKE) --no-print-directory -k selftests || status=1; \
	$(MAKE) --no-print-directory check-reset-crossings || status=1; \
	echo "sign-off: $$(tail -n 1 $(SIGNOFF_LOG))"; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check above failed"; fi; exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# The README's test command. The function checks run on the RTL alone, the
# flow runs through global placement, the early sign-off judges that
# database's constraints and taps, and the reset crossings are read from the
# RTL.
CI_OUT       := build/ci
CI_FUNCTIONS := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early

ci: ci-function ci-place ci-early check-reset-crossings check-reset-crossings-selftest

ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/spu.toml --only $(CI_FUNCTIONS) --out $(CI_OUT)/function 2>&1 | tee $(CI_OUT)/function.log

ci-early: $(FLOW_BUILD)/5_gplace.odb
	@mkdir -p $(CI_OUT)
	signoff run signoff/spu.toml --early $(FLOW_BUILD)/5_gplace.odb --out $(CI_OUT)/early 2>&1 | tee $(CI_OUT)/early.log

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_INPUTS); echo '$(STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FORCE:

clean-flow:
	rm -rf $(FLOW_STAMPS) $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/synth.v
