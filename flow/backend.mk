# ============================================================================
# backend.mk  Clock tree, routing, views and ECO after placement
# ============================================================================

# Included by the Makefile after flow/config.mk, whose libraries, threads,
# technology and placed database it takes.

# ----------------------------------------------------------------------------
# Folders and inputs
# ----------------------------------------------------------------------------

BACKEND_BUILD   ?= build/backend
BACKEND_REPORTS := $(BACKEND_BUILD)/reports
BACKEND_LOGS    := $(BACKEND_BUILD)/logs
VIEWS_DIR       := $(BACKEND_BUILD)/views
PLACED_ODB      ?= $(FLOW_BUILD)/7_place.odb
SCAN_CHAIN_FILE ?= $(FLOW_BUILD)/scan_chains.tsv
# The clock tree stage orders each chain again along the built trees.
SCAN_ORDER_FILE := $(BACKEND_BUILD)/scan_chains.tsv
CHECK_CHAINS    ?= $(SCAN_ORDER_FILE)
CONSTRAINTS_DIR ?= constraints
SIGNOFF_REPORT  ?= build/signoff/spu/report.json

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

LIBS_SLOW    ?= $(LIBS_SS_L) $(LIBS_SS_SL) $(MACRO_LIBS)
LIBS_FAST    ?= $(LIBS_FF_L) $(LIBS_FF_SL) $(MACRO_LIBS)
LIBS_TYPICAL ?= $(call cell_libs,L,TT) $(call cell_libs,SL,TT) $(MACRO_LIBS)
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

SETUP_MARGIN_PS ?= 10
HOLD_MARGIN_PS  ?= 10
# The last stage of each reset synchronizer, which the tree clocks ahead of
# its loads
RESET_LAST_STAGES ?= u_*reset*.stage2*

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

GRT_ADJUSTMENTS ?= M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.10 M7 0.10
# Each gap takes the filler of its neighbours' flavour, so both are listed.
FILL_CELLS      := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                   $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# The detailed route is filled and connected into routed.odb, and the ECO
# stage repairs that on extracted parasitics into final.odb, from which the
# GDS, the views and the checks are made. Where the ECO finds nothing to
# repair, final.odb is the routed database as it was.
CTS_ODB    := $(BACKEND_BUILD)/cts.odb
GRT_ODB    := $(BACKEND_BUILD)/groute.odb
ROUTE_ODB  := $(BACKEND_BUILD)/droute.odb
ROUTED_ODB := $(BACKEND_BUILD)/routed.odb
FINAL_ODB  := $(BACKEND_BUILD)/final.odb
FINAL_STEM := $(basename $(FINAL_ODB))
BACKEND_STAMPS := $(BACKEND_BUILD)/stamps

backend_env = THREADS=$(THREADS) FLOW_DIR=flow TECH_DIR=$(TECH_DIR) \
              LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(LIBS_FAST)" DONT_USE="$(DONT_USE)" \
              CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) BACKEND_REPORTS=$(BACKEND_REPORTS) \
              SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
              GRT_ADJUSTMENTS="$(GRT_ADJUSTMENTS)" FILL_CELLS="$(FILL_CELLS)" \
              RESET_LAST_STAGES="$(RESET_LAST_STAGES)"

# $(call backend_stage,script,input,output,log,more environment)
backend_stage = @echo "openroad $(1): $(2) -> $(3), log $(4)" && \
    mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS) $(dir $(3)) && \
    $(backend_env) $(5) STAGE_IN=$(2) STAGE_OUT=$(3) \
    taskset -c $(CPU_LIST) openroad -threads $(THREADS) -exit -no_init $(1) > $(4) 2>&1 \
    || { tail -n 30 $(4); echo "failed: $(1), log $(4)"; exit 1; }

.PHONY: cts groute droute routed eco final gds views backend-checks power-sources

cts: $(CTS_ODB)
groute: $(GRT_ODB)
droute: $(ROUTE_ODB)
routed: $(ROUTED_ODB)
eco final: $(FINAL_ODB)

# Like the placement stages, each stage runs again when the content of one
# of its inputs or settings changes, not their dates: its stamp holds their
# hashes and is rewritten only when they differ.
TIMING_INPUTS    := flow/corners.tcl $(wildcard $(CONSTRAINTS_DIR)/*.sdc) flow/config.mk
BACKEND_SETTINGS  = $(THREADS) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(GRT_ADJUSTMENTS) $(FILL_CELLS) $(DONT_USE) $(RESET_LAST_STAGES)
$(BACKEND_STAMPS)/%.sha: private STAMP_SETTINGS = $(BACKEND_SETTINGS)

$(CTS_ODB): $(BACKEND_STAMPS)/cts.sha
	$(call backend_stage,flow/cts.tcl,$(PLACED_ODB),$@,$(BACKEND_LOGS)/cts.log,SCAN_ORDER_FILE=$(SCAN_ORDER_FILE))
$(BACKEND_STAMPS)/cts.sha: $(PLACED_ODB)
$(BACKEND_STAMPS)/cts.sha: private STAMP_INPUTS = $(PLACED_ODB) $(SCAN_CHAIN_FILE) flow/cts.tcl $(TIMING_INPUTS)

$(GRT_ODB): $(BACKEND_STAMPS)/groute.sha
	$(call backend_stage,flow/groute.tcl,$(CTS_ODB),$@,$(BACKEND_LOGS)/groute.log)
	sed -n '/Final congestion report/,/^Total/p' $(BACKEND_LOGS)/groute.log > $(BACKEND_REPORTS)/grt_layer_usage.rpt
$(BACKEND_STAMPS)/groute.sha: $(CTS_ODB)
$(BACKEND_STAMPS)/groute.sha: private STAMP_INPUTS = $(CTS_ODB) flow/groute.tcl $(TIMING_INPUTS)

$(ROUTE_ODB): $(BACKEND_STAMPS)/droute.sha
	$(call backend_stage,flow/droute.tcl,$(GRT_ODB),$@,$(BACKEND_LOGS)/droute.log)
$(BACKEND_STAMPS)/droute.sha: $(GRT_ODB)
$(BACKEND_STAMPS)/droute.sha: private STAMP_INPUTS = $(GRT_ODB) flow/droute.tcl $(TIMING_INPUTS)

$(ROUTED_ODB): $(BACKEND_STAMPS)/routed.sha
	$(call backend_stage,flow/final.tcl,$(ROUTE_ODB),$@,$(BACKEND_LOGS)/routed.log)
$(BACKEND_STAMPS)/routed.sha: $(ROUTE_ODB)
$(BACKEND_STAMPS)/routed.sha: private STAMP_INPUTS = $(ROUTE_ODB) flow/final.tcl

# The ECO times the routed database on the kit's extraction, in each corner
# with its own parasitics, and repairs it where it misses. Only the nets that
# a repair round touches are routed again, and each round is extracted and
# timed again in the stage.
$(FINAL_ODB): $(BACKEND_STAMPS)/eco.sha
	$(call backend_stage,flow/eco.tcl,$(ROUTED_ODB),$@,$(BACKEND_LOGS)/eco.log,RCX_RULES=$(RCX_RULES) ECO_LOGS=$(BACKEND_LOGS))
$(BACKEND_STAMPS)/eco.sha: $(ROUTED_ODB)
$(BACKEND_STAMPS)/eco.sha: private STAMP_INPUTS = $(ROUTED_ODB) flow/eco.tcl flow/eco_outputs.tcl flow/extract.tcl flow/mode_timing.tcl $(TIMING_INPUTS)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(FINAL_STEM).gds

$(FINAL_STEM).gds: $(BACKEND_STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py --tech $(TECH_DIR)/asap7_m7.lyt --def $(FINAL_STEM).def \
	    --top $(DESIGN_TOP) --cells $(CELL_GDS) --black-box 'fakeram.*' --out $@ \
	    > $(BACKEND_LOGS)/$(notdir $(FINAL_STEM))_gds.log 2>&1 \
	    || { tail -n 20 $(BACKEND_LOGS)/$(notdir $(FINAL_STEM))_gds.log; exit 1; }
$(BACKEND_STAMPS)/gds.sha: $(FINAL_ODB) $(TECH_DIR)/stack.txt
$(BACKEND_STAMPS)/gds.sha: private STAMP_INPUTS = $(FINAL_STEM).def flow/gds.py $(TECH_DIR)/asap7_m7.lyt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each view's header names the commit of the design sources that it was
# built from: the last commit that changed the RTL, the constraints, the
# flow, the scripts or the make files, marked where the checkout differs
# from it. A later commit that changes only documents, records or the
# committed views leaves it as it was, so the committed views stay equal to
# the ones that a build at that later commit writes.
DESIGN_SOURCES := rtl constraints flow scripts design.json Makefile
DESIGN_COMMIT  := $(shell c=$$(git log -1 --format=%h -- $(DESIGN_SOURCES) 2>/dev/null); \
                    if [ -z "$$c" ]; then echo unknown; \
                    elif git diff --quiet HEAD -- $(DESIGN_SOURCES) 2>/dev/null; then echo $$c; \
                    else echo "$$c with local changes"; fi)
export DESIGN_COMMIT

VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_MODELS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                    $(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner)_early.lib))
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEW_FILES   := $(VIEWS_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v \
                $(VIEWS_DIR)/$(DESIGN_TOP).v.gz \
                $(VIEW_MODELS) $(VIEW_SDCS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)

views: $(VIEW_FILES)

libs_of_corner   = $(if $(filter SS,$(1)),$(LIBS_SLOW),$(if $(filter FF,$(1)),$(LIBS_FAST),$(LIBS_TYPICAL)))
VIEW_CONSTRAINTS = $(wildcard $(CONSTRAINTS_DIR)/*.sdc)

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FINAL_STEM).gds
	mkdir -p $(VIEWS_DIR) && cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(FINAL_ODB)
	mkdir -p $(VIEWS_DIR) && { echo "// $(DESIGN_TOP).v  written by flow/eco_outputs.tcl from the final layout of design commit $(DESIGN_COMMIT)"; \
	    cat $(FINAL_STEM).v; } > $@

# The final netlist as integration takes it, compressed without a time stamp
# so that the same netlist gives the same file
$(VIEWS_DIR)/$(DESIGN_TOP).v.gz: $(VIEWS_DIR)/$(DESIGN_TOP).v
	gzip -n -9 -c $< > $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(FINAL_ODB) flow/abstract.tcl
	$(call backend_stage,flow/abstract.tcl,$(FINAL_ODB),$@,$(BACKEND_LOGS)/views_lef.log)

# One extraction serves every corner: the kit has a single set of rules.
$(FINAL_STEM).spef: $(FINAL_ODB) flow/extract.tcl
	$(call backend_stage,flow/extract.tcl,$(FINAL_ODB),$@,$(BACKEND_LOGS)/$(notdir $(FINAL_STEM))_spef.log,RCX_RULES=$(RCX_RULES))

$(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(FINAL_STEM).spef
	mkdir -p $(VIEWS_DIR) && cp $< $@

# The slew that the constraints' driving cell gives each input, in each
# corner, for the timing models, which leave the cell's delay out
$(BACKEND_BUILD)/port_slews_%.tcl: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef flow/port_slews.tcl $(VIEW_CONSTRAINTS)
	$(call backend_stage,flow/port_slews.tcl,$(FINAL_ODB),$@,$(BACKEND_LOGS)/views_slews_$*.log,\
	    VIEW_LIBS="$(call libs_of_corner,$*)" VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$*.spef)

# Each mode's late and early timing models at each corner are written in a
# session of its own: $(call timing_model_rule,mode,corner).
define timing_model_rule
$(VIEWS_DIR)/$(DESIGN_TOP)_$(1)_$(2).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(1)_$(2)_early.lib &: \
        $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_TOP)_$(2).spef $(BACKEND_BUILD)/port_slews_$(2).tcl \
        flow/timing_model.tcl flow/shift_mode.tcl $(VIEW_CONSTRAINTS)
	$$(call backend_stage,flow/timing_model.tcl,$(FINAL_ODB),$(VIEWS_DIR)/$(DESIGN_TOP)_$(1)_$(2).lib,\
	    $(BACKEND_LOGS)/views_lib_$(1)_$(2).log,VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$$(call libs_of_corner,$(2))" \
	    VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$(2).spef VIEW_SLEWS=$(BACKEND_BUILD)/port_slews_$(2).tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model_rule,$(mode),$(corner)))))

# write_sdc gives the derates on the SRAMs' library cells in an order that
# changes from run to run, and the views are compared byte for byte, so each
# SDC view passes through scripts/sort_derates.py. The shift view clocks
# every register behind a clock gate.
$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef flow/write_constraints.tcl \
        scripts/sort_derates.py $(VIEW_CONSTRAINTS)
	$(call backend_stage,flow/write_constraints.tcl,$(FINAL_ODB),$@.unsorted,$(BACKEND_LOGS)/views_sdc_func.log,\
	    VIEW_MODE=func VIEW_LIBS="$(LIBS_SLOW)" VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef)
	$(PYTHON_EXE) scripts/sort_derates.py $@.unsorted $@ && rm $@.unsorted

$(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef flow/write_constraints_shift.tcl \
        scripts/sort_derates.py flow/shift_mode.tcl $(VIEW_CONSTRAINTS)
	$(call backend_stage,flow/write_constraints_shift.tcl,$(FINAL_ODB),$@.unsorted,$(BACKEND_LOGS)/views_sdc_shift.log,\
	    VIEW_MODE=shift VIEW_LIBS="$(LIBS_SLOW)" VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef)
	$(PYTHON_EXE) scripts/sort_derates.py $@.unsorted $@ && rm $@.unsorted

# ----------------------------------------------------------------------------
# Checks of the hand-off views
# ----------------------------------------------------------------------------

VIEW_CHECKS_DIR      = $(CHECKS_DIR)/views
CHECKED_ABSTRACT    ?= $(VIEWS_DIR)/$(DESIGN_TOP).lef
CHECKED_MODELS_DIR  ?= $(VIEWS_DIR)
MODEL_CHECK_MODES   ?= $(VIEW_MODES)
MODEL_CHECK_CORNERS ?= $(VIEW_CORNERS)

# Tolerances on setup and hold and on clock-to-output, as the integration
# notes derive them
MODEL_TOLERANCE_PS        := 6
MODEL_OUTPUT_TOLERANCE_PS := 2

.PHONY: view-checks check-abstract check-timing-model views-commit

view-checks: check-abstract check-timing-model

# make signoff runs them with the layout checks and their self-tests.
layout-checks: view-checks check-shift-view
selftests: view-selftests check-shift-view-selftest

check-abstract: $(CHECKED_ABSTRACT) $(VIEWS_DIR)/$(DESIGN_TOP).v
	@mkdir -p $(VIEW_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/check_abstract.py --lef $(CHECKED_ABSTRACT) --tech $(TECH_LEF) \
	    --netlist $(VIEWS_DIR)/$(DESIGN_TOP).v --top $(DESIGN_TOP) --width $(DIE_WIDTH_UM) \
	    > $(VIEW_CHECKS_DIR)/abstract_$(notdir $(CHECKED_ABSTRACT)).log 2>&1; \
	    status=$$?; cat $(VIEW_CHECKS_DIR)/abstract_$(notdir $(CHECKED_ABSTRACT)).log; exit $$status

# Each model against flat timing of the final layout, in one mode and corner
# a session; every mode and corner runs before the target fails.
check-timing-model: $(VIEW_MODELS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef \
                    $(BACKEND_BUILD)/port_slews_$(corner).tcl)
	@mkdir -p $(VIEW_CHECKS_DIR); failed=0; \
	for run in $(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),$(mode):$(corner))); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    case $$corner in SS) libs="$(LIBS_SLOW)";; FF) libs="$(LIBS_FAST)";; *) libs="$(LIBS_TYPICAL)";; esac; \
	    model=$(CHECKED_MODELS_DIR)/$(DESIGN_TOP)_$${mode}_$${corner}; \
	    stem=$(VIEW_CHECKS_DIR)/model_$(notdir $(CHECKED_MODELS_DIR))_$${mode}_$${corner}; \
	    PORT_SLEWS=$(BACKEND_BUILD)/port_slews_$$corner.tcl \
	    PORT_TIMING_DESIGN=flat PORT_TIMING_OUT=$$stem.flat.tsv CHECK_MODE=$$mode CHECK_LIBS="$$libs" \
	        CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.spef \
	        CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) THREADS=$(THREADS) \
	        $(check_openroad) scripts/port_timing.tcl > $$stem.flat.log 2>&1 \
	        || { tail -n 5 $$stem.flat.log; failed=1; continue; }; \
	    PORT_SLEWS=$(BACKEND_BUILD)/port_slews_$$corner.tcl \
	    PORT_TIMING_DESIGN=model PORT_TIMING_OUT=$$stem.model.tsv CHECK_MODE=$$mode CHECK_LIBS="$$libs" \
	        MODEL_LIB=$$model.lib MODEL_EARLY_LIB=$${model}_early.lib CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
	        taskset -c $(CPU_LIST) sta -threads $(THREADS) -no_init -exit scripts/port_timing.tcl > $$stem.model.log 2>&1 \
	        || { tail -n 5 $$stem.model.log; failed=1; continue; }; \
	    $(PYTHON_EXE) scripts/check_timing_model.py --flat $$stem.flat.tsv --model $$stem.model.tsv \
	        --tolerance $(MODEL_TOLERANCE_PS) --output-tolerance $(MODEL_OUTPUT_TOLERANCE_PS) \
	        --label "$$mode $$corner" > $$stem.log 2>&1 || failed=1; \
	    grep -E "^(MODEL|worst|  FAIL )" $$stem.log; \
	done; exit $$failed

# The views that integration reads, copied into the repository's views/
# once they pass their checks
COMMITTED_VIEWS := $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v.gz $(VIEW_MODELS) $(VIEW_SDCS)

views-commit: $(COMMITTED_VIEWS)
	@$(MAKE) --no-print-directory view-checks
	mkdir -p views && cp $(COMMITTED_VIEWS) views/

# The integration notes' pin list, from the abstract of the run that
# LAYOUT_RUN names
.PHONY: pin-table
pin-table: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	@test -n "$(LAYOUT_RUN)" || { echo "pin-table: name the run of this layout, LAYOUT_RUN=NNN"; exit 1; }
	$(PYTHON_EXE) scripts/pin_table.py --lef $< --run $(LAYOUT_RUN) --out doc/integration_pins.rst

# Each view check must fail on a bad copy of its view.
VIEW_SELFTEST_DIR = $(SELFTEST_DIR)/views
BAD_VIEW = mkdir -p $(VIEW_SELFTEST_DIR) && $(PYTHON_EXE) scripts/make_bad_views.py $(1) $(2) $(3)

.PHONY: view-selftests check-abstract-selftest check-timing-model-selftest

view-selftests: check-abstract-selftest check-timing-model-selftest

# An obstruction in the notch, and apart from that a pin on the top edge
check-abstract-selftest: $(VIEWS_DIR)/$(DESIGN_TOP).lef
	@$(call BAD_VIEW,notch,$<,$(VIEW_SELFTEST_DIR)/bad_notch.lef)
	$(call expect_failure,check-abstract CHECKED_ABSTRACT=$(VIEW_SELFTEST_DIR)/bad_notch.lef,check-abstract-notch,ABSTRACT FAIL|notch)
	@$(call BAD_VIEW,top_pin,$<,$(VIEW_SELFTEST_DIR)/bad_top_pin.lef)
	$(call expect_failure,check-abstract CHECKED_ABSTRACT=$(VIEW_SELFTEST_DIR)/bad_top_pin.lef,check-abstract-top-pin,ABSTRACT FAIL|top)

# One setup arc of the functional SS model scaled by 1.1
check-timing-model-selftest: $(VIEWS_DIR)/$(DESIGN_TOP)_func_SS.lib
	@mkdir -p $(VIEW_SELFTEST_DIR)/models
	@$(call BAD_VIEW,scaled_arc,$<,$(VIEW_SELFTEST_DIR)/models/$(DESIGN_TOP)_func_SS.lib)
	@cp $(VIEWS_DIR)/$(DESIGN_TOP)_func_SS_early.lib $(VIEW_SELFTEST_DIR)/models/
	$(call expect_failure,check-timing-model CHECKED_MODELS_DIR=$(VIEW_SELFTEST_DIR)/models MODEL_CHECK_MODES=func MODEL_CHECK_CORNERS=SS,check-timing-model,MODEL FAIL|over)

# ----------------------------------------------------------------------------
# The project's own checks on the final layout
# ----------------------------------------------------------------------------

CHECKS_DIR    := $(BACKEND_BUILD)/checks
SIM_DIR       := $(BACKEND_BUILD)/sim
MODELS_DIR    := $(SIM_DIR)/models
SLVT_MAX_PCT  := 28
CHECK_MODES   := func shift
CHECK_CORNERS := SS TT FF
SRAM_MODELS   := $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram7_256x32.v

# The database, parasitics and constraints that the checks read; the
# self-tests point them at bad copies without touching the flow's inputs.
CHECKED_ODB       ?= $(FINAL_ODB)
CHECKED_SPEF      ?= $(FINAL_STEM).spef
CHECK_CONSTRAINTS ?= $(CONSTRAINTS_DIR)
check_env = CHECK_ODB=$(CHECKED_ODB) CHECK_DIR=$(CHECKS_DIR) CONSTRAINTS_DIR=$(CHECK_CONSTRAINTS) PYTHON_EXE=$(PYTHON_EXE) \
            RESET_LAST_STAGES="$(RESET_LAST_STAGES)"
check_openroad = taskset -c $(CPU_LIST) openroad -threads $(THREADS) -exit -no_init

.PHONY: check-clock-tree check-vt check-utilization check-grid check-scan check-reset-x

backend-checks: check-clock-tree check-vt check-utilization check-grid check-scan check-reset-x

# Each mode and corner in a session of its own; all six run before the
# target fails.
check-clock-tree: $(CHECKED_SPEF)
	@mkdir -p $(CHECKS_DIR); failed=0; \
	for run in $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode):$(corner))); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    case $$corner in SS) libs="$(LIBS_SLOW)";; FF) libs="$(LIBS_FAST)";; *) libs="$(LIBS_TYPICAL)";; esac; \
	    log=$(CHECKS_DIR)/clock_tree_$${mode}_$${corner}.log; \
	    $(check_env) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SPEF=$(CHECKED_SPEF) \
	        $(check_openroad) scripts/clock_tree_report.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(clk_|CLOCKS|note|over limit|Error)" $$log | head -n 40; \
	done; exit $$failed

check-vt: $(CHECKED_ODB)
	@mkdir -p $(CHECKS_DIR)
	@$(check_env) SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(check_openroad) scripts/check_vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1; \
	    status=$$?; grep -E "^(flavour|[A-Z]+ +[0-9]|total|VT)" $(CHECKS_DIR)/vt_share.log; exit $$status

check-utilization: $(CHECKED_ODB)
	@mkdir -p $(CHECKS_DIR)
	@$(check_env) $(check_openroad) scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; \
	    status=$$?; grep -E "^(L-shaped|cells|UTIL)" $(CHECKS_DIR)/utilization.log; exit $$status

check-grid: $(CHECKED_ODB)
	@mkdir -p $(CHECKS_DIR)
	@$(check_env) SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(check_openroad) scripts/grid_report.tcl > $(CHECKS_DIR)/grid.log 2>&1; \
	    status=$$?; grep -E "^(layer|M[67] |IR |GRID)" $(CHECKS_DIR)/grid.log; exit $$status

$(MODELS_DIR)/primitives.v: scripts/cell_models.py
	$(PYTHON_EXE) scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(MODELS_DIR) --macros $(SRAM_MODELS)

SIM_MODELS = $(MODELS_DIR)/primitives.v $(MODELS_DIR)/cells_L.v $(MODELS_DIR)/cells_SL.v \
             $(addprefix $(MODELS_DIR)/,$(notdir $(SRAM_MODELS)))

CHECK_NETLIST ?= $(FINAL_STEM).v

check-scan: $(CHECKED_ODB) $(MODELS_DIR)/primitives.v scripts/scan_shift.py
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --models $(SIM_MODELS) --top $(DESIGN_TOP) --work $(SIM_DIR)/scan_shift

check-reset-x: $(CHECKED_ODB) $(MODELS_DIR)/primitives.v scripts/reset_xcheck.py scripts/scan_shift.py
	$(PYTHON_EXE) scripts/reset_xcheck.py --netlist $(CHECK_NETLIST) \
	    --models $(SIM_MODELS) --top $(DESIGN_TOP) --work $(SIM_DIR)/reset_xcheck

# ----------------------------------------------------------------------------
# Hold buffers and worst paths of the final layout
# ----------------------------------------------------------------------------

# The stage checkpoints tell which stage added each hold buffer.
CHECKED_TREE_ODB   ?= $(CTS_ODB)
CHECKED_GROUTE_ODB ?= $(GRT_ODB)
CHECKED_ROUTED_ODB ?= $(ROUTED_ODB)
HOLD_REPORT        ?= $(BACKEND_REPORTS)/hold_buffers.rst
PATHS_REPORT       ?= $(BACKEND_REPORTS)/worst_paths.rst
PATHS_RUNS         := func:SS shift:SS func:FF shift:FF

.PHONY: report-hold-buffers report-worst-paths

report-hold-buffers: $(CHECKED_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@$(check_env) CHECK_LIBS="$(LIBS_FAST)" CHECK_SPEF=$(CHECKED_SPEF) HOLD_REPORT=$(HOLD_REPORT) \
	    CHECK_TREE_ODB=$(CHECKED_TREE_ODB) CHECK_GROUTE_ODB=$(CHECKED_GROUTE_ODB) CHECK_ROUTED_ODB=$(CHECKED_ROUTED_ODB) \
	    $(check_openroad) scripts/hold_buffer_classes.tcl > $(CHECKS_DIR)/hold_buffers.log 2>&1; status=$$?; \
	    grep -E "^(Class +Tree|(SRAM input|scan link|gated/free branch|clk_pix/clk_axil crossing|other|Total) +[0-9])|^(unclassified|HOLD)" $(CHECKS_DIR)/hold_buffers.log \
	    || { tail -n 20 $(CHECKS_DIR)/hold_buffers.log; status=1; }; exit $$status

# Setup at SS and hold at FF, each mode and corner in a session of its own,
# gathered into one file for the run record
report-worst-paths: $(CHECKED_SPEF)
	@mkdir -p $(CHECKS_DIR) $(dir $(PATHS_REPORT)); rm -f $(PATHS_REPORT); failed=0; \
	for run in $(PATHS_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    case $$corner in SS) libs="$(LIBS_SLOW)";; *) libs="$(LIBS_FAST)";; esac; \
	    log=$(CHECKS_DIR)/worst_paths_$${mode}_$${corner}.log; \
	    part=$(basename $(PATHS_REPORT))_$${mode}_$${corner}.rst; \
	    if $(check_env) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SPEF=$(CHECKED_SPEF) \
	        PATHS_REPORT=$$part $(check_openroad) scripts/worst_paths.tcl > $$log 2>&1; then \
	        cat $$part >> $(PATHS_REPORT); \
	    else failed=1; fi; \
	    grep -E "^(PATHS|note)" $$log || { tail -n 20 $$log; failed=1; }; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Self-tests: each layout check must fail on a bad input
# ----------------------------------------------------------------------------

SELFTEST_DIR := $(CHECKS_DIR)/selftest
BAD_LAYOUT    = mkdir -p $(SELFTEST_DIR) && BAD_KIND=$(1) BAD_IN=$(FINAL_ODB) BAD_OUT=$(2) \
    $(check_openroad) scripts/make_bad_layout.tcl > $(SELFTEST_DIR)/make_bad_$(1).log 2>&1 \
    || { tail -n 20 $(SELFTEST_DIR)/make_bad_$(1).log; exit 1; }

# $(call expect_failure,make arguments,name,line that the failure prints)
expect_failure = @mkdir -p $(SELFTEST_DIR); \
    if $(MAKE) --no-print-directory $(1) CHECKS_DIR=$(SELFTEST_DIR)/$(2) > $(SELFTEST_DIR)/$(2).log 2>&1; then \
        tail -n 20 $(SELFTEST_DIR)/$(2).log; echo "SELFTEST FAIL: $(2) passed on its bad input"; exit 1; fi; \
    grep -E "$(3)" $(SELFTEST_DIR)/$(2).log | head -n 3; \
    echo "SELFTEST PASS: $(2) failed on its bad input, as it must"

.PHONY: layout-selftests check-vt-selftest check-utilization-selftest check-grid-selftest \
        check-scan-selftest check-reset-x-selftest check-clock-tree-selftest report-hold-buffers-selftest

layout-selftests: check-vt-selftest check-utilization-selftest check-grid-selftest check-scan-selftest \
                  check-reset-x-selftest check-clock-tree-selftest report-hold-buffers-selftest

# Every third LVT cell swapped for SLVT
check-vt-selftest: $(FINAL_ODB)
	@$(call BAD_LAYOUT,vt,$(SELFTEST_DIR)/bad_vt.odb)
	$(call expect_failure,check-vt CHECKED_ODB=$(SELFTEST_DIR)/bad_vt.odb,check-vt,VT FAIL)

# One scan flop moved into the notch
check-utilization-selftest: $(FINAL_ODB)
	@$(call BAD_LAYOUT,util,$(SELFTEST_DIR)/bad_util.odb)
	$(call expect_failure,check-utilization CHECKED_ODB=$(SELFTEST_DIR)/bad_util.odb,check-utilization,UTIL FAIL)

# No sign-off report to read the IR drop from
check-grid-selftest: $(FINAL_ODB)
	$(call expect_failure,check-grid SIGNOFF_REPORT=$(SELFTEST_DIR)/no_report.json,check-grid,GRID FAIL)

# The tenth flop of chain 4 left out of the chain list
check-scan-selftest: $(FINAL_ODB)
	@mkdir -p $(SELFTEST_DIR)
	@awk -F '\t' '!($$1 == 4 && $$2 == 10)' $(CHECK_CHAINS) > $(SELFTEST_DIR)/bad_chains.tsv
	$(call expect_failure,check-scan CHECK_CHAINS=$(SELFTEST_DIR)/bad_chains.tsv,check-scan,SCAN FAIL)

# irq cut from its driver in a copy of the netlist
check-reset-x-selftest: $(FINAL_ODB)
	@mkdir -p $(SELFTEST_DIR)
	@sed -E 's/\(irq\)/(irq_cut_for_selftest)/' $(FINAL_STEM).v > $(SELFTEST_DIR)/bad_irq.v
	@grep -q irq_cut_for_selftest $(SELFTEST_DIR)/bad_irq.v || { echo "SELFTEST FAIL: no irq driver found to cut"; exit 1; }
	$(call expect_failure,check-reset-x CHECK_NETLIST=$(SELFTEST_DIR)/bad_irq.v,check-reset-x,XCHECK FAIL)

# A 30 ps clock-path transition limit added to a copy of the constraints,
# timed in one mode and corner
check-clock-tree-selftest: $(FINAL_STEM).spef
	@mkdir -p $(SELFTEST_DIR)/constraints
	@cp $(CONSTRAINTS_DIR)/*.sdc $(SELFTEST_DIR)/constraints/
	@echo 'set_max_transition 30 -clock_path [all_clocks]' >> $(SELFTEST_DIR)/constraints/spu.sdc
	$(call expect_failure,check-clock-tree CHECK_CONSTRAINTS=$(SELFTEST_DIR)/constraints CHECK_MODES=func CHECK_CORNERS=SS,check-clock-tree,CLOCKS FAIL)

# One hold buffer's loads moved onto its input net, so that it serves no path
report-hold-buffers-selftest: $(FINAL_STEM).spef
	@$(call BAD_LAYOUT,hold,$(SELFTEST_DIR)/bad_hold.odb)
	$(call expect_failure,report-hold-buffers CHECKED_ODB=$(SELFTEST_DIR)/bad_hold.odb \
	    HOLD_REPORT=$(SELFTEST_DIR)/bad_hold_buffers.rst,report-hold-buffers,HOLD FAIL)

# ----------------------------------------------------------------------------
# Supply landing points for the IR analysis
# ----------------------------------------------------------------------------

power-sources: $(PLACED_ODB)
	@CHECK_ODB=$(PLACED_ODB) $(check_openroad) scripts/power_sources.tcl 2>&1 | sed -n '/^\[power\]/,$$p'

# IR drop of two sparser feeds beside the sign-off figure, on the final
# layout as built. Each feed's points are written again into its file under
# signoff/ before its run. A drop over the limit fails that run but still
# goes into the table; a missing figure fails the target.
IR_BOUNDS_OUT ?= build/signoff/ir_bounds
IR_FEEDS      := pitch100:POWER_PITCH_UM=100 edge:POWER_FEED=edge
SLOW_SUPPLY_V := 0.63
ir_feed_names  = $(foreach entry,$(IR_FEEDS),$(firstword $(subst :, ,$(entry))))

.PHONY: ir-bounds
ir-bounds:
	@mkdir -p $(IR_BOUNDS_OUT); \
	for entry in $(IR_FEEDS); do \
	    feed=$${entry%%:*}; \
	    env CHECK_ODB=$(FINAL_ODB) POWER_OUT=signoff/spu_ir_$$feed.toml $${entry#*:} \
	        $(check_openroad) scripts/power_sources.tcl > $(IR_BOUNDS_OUT)/$$feed.sources.log 2>&1 \
	        || { tail -n 5 $(IR_BOUNDS_OUT)/$$feed.sources.log; exit 1; }; \
	    taskset -c $(CPU_LIST) signoff run signoff/spu_ir.toml --only ir -j $(THREADS) -D feed=$$feed \
	        -D flow=$(FLOW_BUILD) -D backend=$(BACKEND_BUILD) --out $(IR_BOUNDS_OUT)/$$feed > $(IR_BOUNDS_OUT)/$$feed.log 2>&1; \
	    echo "$$feed: $$(tail -n 1 $(IR_BOUNDS_OUT)/$$feed.log), log $(IR_BOUNDS_OUT)/$$feed.log"; \
	done
	tclsh scripts/ir_bounds.tcl $(SLOW_SUPPLY_V) pitch50=$(patsubst %/,%,$(dir $(SIGNOFF_REPORT))) \
	    $(foreach feed,$(ir_feed_names),$(feed)=$(IR_BOUNDS_OUT)/$(feed)) | tee $(IR_BOUNDS_OUT)/ir_bounds.txt

# ----------------------------------------------------------------------------
# A script of one's own on a stage database, with the stages' settings:
#   make backend-script SCRIPT=file.tcl SCRIPT_IN=database.odb
# ----------------------------------------------------------------------------

.PHONY: backend-script
backend-script:
	$(backend_env) STAGE_IN=$(SCRIPT_IN) STAGE_OUT=$(SCRIPT_OUT) RCX_RULES=$(RCX_RULES) \
	    taskset -c $(CPU_LIST) openroad -threads $(THREADS) -exit -no_init $(SCRIPT)

include flow/shift_view.mk
