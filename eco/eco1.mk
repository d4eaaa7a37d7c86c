# ============================================================================
# eco1.mk  Functional ECO 1 on release 1.0's layout
# ============================================================================

# Included by the Makefile after flow/backend.mk. Release 1.0's stages stay
# as they are; ECO 1 starts from their final database and writes everything
# under build/eco1.

ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_FLOW    := $(ECO1_BUILD)/flow
ECO1_BACKEND := $(ECO1_BUILD)/backend
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
ECO1_LOGS    := $(ECO1_BACKEND)/logs
ECO1_REPORTS := $(ECO1_BACKEND)/reports
ECO1_PATCH   := eco/eco1.patch
ECO1_FINAL   := $(ECO1_BACKEND)/final.odb
ECO1_STEM    := $(basename $(ECO1_FINAL))
ECO1_OUT     ?= build/signoff/spu_eco1
ECO1_LOG     := $(ECO1_OUT).log

.PHONY: eco1-src eco1-synth eco1-final eco1-gds eco1-views eco1-views-commit eco1-signoff-run \
        eco1-layout-checks eco1-signoff

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

ECO1_COPIED  := rtl model tb design.json
ECO1_RTL      = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(ECO1_STAMPS)/src.sha
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON_EXE) eco/copy_design.py $(ECO1_SRC)
$(ECO1_STAMPS)/src.sha: private STAMP_INPUTS = $(ECO1_PATCH) eco/copy_design.py design.json \
    $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same synthesis script and settings as release 1.0, on the patched copy
eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)"

# ----------------------------------------------------------------------------
# ECO stage on release 1.0's final database
# ----------------------------------------------------------------------------

ECO1_STAGE_INPUTS = $(FINAL_ODB) $(FLOW_BUILD)/synth.v $(ECO1_FLOW)/synth.v $(sort $(wildcard eco/eco1_*.tcl)) \
                    eco/eco1_match.py flow/corners.tcl flow/extract.tcl flow/eco_outputs.tcl $(TIMING_INPUTS)

# The changed registers: the new ones and the read data register
ECO1_REGISTERS := u_blend.underflow_line* u_position.window_output_line* u_regs.underflow_valid* \
                  u_regs.underflow_first* u_regs.underflow_count* u_regs.rdata_q*
ECO1_MATCH     := $(ECO1_BACKEND)/matches.tsv

# Repair margins of the ECO's rounds. The release flow repairs to 10 ps, and
# release 1.0's layout met with less (setup +8.6 ps at SS, hold +7.4 ps at
# FF, run 015), so a round with the release margins reworked release paths
# that met: in one trial it cloned a buffer of the pixel reset's fan-out,
# and setup fell from +1.4 to -18.1 ps; in the next it swapped the VT of
# eight release gates and put 30 hold buffers on release paths, to fix one
# hold miss of the ECO's own. The ECO's margins lie below the release's
# worst slacks, so that a round repairs what misses, and what the ECO made
# worse than that, and leaves release paths as they are.
ECO1_SETUP_MARGIN_PS := 0
ECO1_HOLD_MARGIN_PS  := 4

eco1_env = $(backend_env) RCX_RULES=$(RCX_RULES) SCAN_SYNC_PATTERN="$(SCAN_SYNC_PATTERN)" \
           ECO_START_ODB=$(FINAL_ODB) ECO_START_CHAINS=$(SCAN_ORDER_FILE) ECO_OLD_NETLIST=$(FLOW_BUILD)/synth.v \
           ECO_NEW_NETLIST=$(ECO1_FLOW)/synth.v ECO_REGISTERS="$(ECO1_REGISTERS)" ECO_MATCH_FILE=$(ECO1_MATCH) \
           ECO_OUT_DIR=$(ECO1_BACKEND) BACKEND_REPORTS=$(ECO1_REPORTS) ECO_LOGS=$(ECO1_LOGS) \
           ECO_SETUP_MARGIN_PS=$(ECO1_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_PS)

# $(call eco1_step,script,log)
eco1_step = echo "openroad $(1), log $(2)" && $(eco1_env) taskset -c $(CPU_LIST) openroad -threads $(THREADS) \
            -exit -no_init $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed: $(1), log $(2)"; exit 1; }

# The inner make of the views and checks takes the ECO's database as it is.
ifneq ($(BACKEND_BUILD),$(ECO1_BACKEND))
eco1-final: eco1-synth
	@$(MAKE) --no-print-directory $(ECO1_FINAL)

# Nets of the patched netlist that release 1.0's gates already compute, the
# patch of the netlist with its scan stitching, its placement and routing,
# and the repair rounds on extracted parasitics
$(ECO1_FINAL): $(ECO1_STAMPS)/eco.sha
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	$(PYTHON_EXE) eco/eco1_match.py $(FLOW_BUILD)/synth.v $(ECO1_FLOW)/synth.v $(ECO1_MATCH) \
	    $(call cell_libs,L,TT) > $(ECO1_LOGS)/match.log 2>&1 || { cat $(ECO1_LOGS)/match.log; exit 1; }
	@$(call eco1_step,eco/eco1_netlist.tcl,$(ECO1_LOGS)/netlist.log)
	@$(call eco1_step,eco/eco1_place_route.tcl,$(ECO1_LOGS)/place_route.log)
	@$(call eco1_step,eco/eco1_repair.tcl,$(ECO1_LOGS)/repair.log)
$(ECO1_STAMPS)/eco.sha: $(FINAL_ODB)
$(ECO1_STAMPS)/eco.sha: private STAMP_INPUTS = $(ECO1_STAGE_INPUTS)
$(ECO1_STAMPS)/eco.sha: private STAMP_SETTINGS = $(BACKEND_SETTINGS) $(SCAN_MAX_CHAIN) $(ECO1_SETUP_MARGIN_PS) \
                                                 $(ECO1_HOLD_MARGIN_PS)
endif

# ----------------------------------------------------------------------------
# GDS, views and checks of the ECO's layout
# ----------------------------------------------------------------------------

# The ECO's views name the last commit that changed release 1.0's design
# sources or the ECO's own.
ECO1_SOURCES := $(DESIGN_SOURCES) eco/eco1.patch eco/eco1.mk eco/copy_design.py eco/eco1_*.tcl eco/eco1_match.py \
                eco/write_constraints_shift.tcl eco/sort_derates.py
ECO1_COMMIT  := $(shell c=$$(git log -1 --format=%h -- $(ECO1_SOURCES) 2>/dev/null); \
                  if [ -z "$$c" ]; then echo unknown; \
                  elif git diff --quiet HEAD -- $(ECO1_SOURCES) 2>/dev/null; then echo "$$c, ECO 1"; \
                  else echo "$$c with local changes, ECO 1"; fi)

# Release 1.0's rules, pointed at the ECO's folder. The ECO's database is
# made above, so the inner make takes it as it is.
ECO1_MAKE = $(MAKE) --no-print-directory -o $(ECO1_FINAL) -o $(ECO1_FLOW)/synth.v BACKEND_BUILD=$(ECO1_BACKEND) \
            FLOW_BUILD=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)" \
            SIGNOFF_REPORT=$(ECO1_OUT)/report.json DESIGN_COMMIT="$(ECO1_COMMIT)"

eco1-gds: eco1-final
	@$(ECO1_MAKE) gds

eco1-views: eco1-gds
	@$(ECO1_MAKE) views

# ----------------------------------------------------------------------------
# SDC views
# ----------------------------------------------------------------------------

# write_sdc gives the derates on the SRAMs' library cells in an order that
# changes from run to run (at one thread as at eight), and the views are
# compared byte for byte, so every SDC view is written through
# eco/sort_derates.py, which puts those lines in name order. These rules
# take the place of flow/backend.mk's for release 1.0's views and, in the
# inner make of ECO 1, for the ECO's. Release 1.1's shift view clocks every
# register behind a clock gate.
$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef flow/write_constraints.tcl \
        eco/sort_derates.py $(VIEW_CONSTRAINTS)
	$(call backend_stage,flow/write_constraints.tcl,$(FINAL_ODB),$@.unsorted,$(BACKEND_LOGS)/views_sdc_func.log,\
	    VIEW_MODE=func VIEW_LIBS="$(LIBS_SLOW)" VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef)
	$(PYTHON_EXE) eco/sort_derates.py $@.unsorted $@ && rm $@.unsorted

ifeq ($(BACKEND_BUILD),$(ECO1_BACKEND))
SHIFT_VIEW_WRITER := eco/write_constraints_shift.tcl
else
SHIFT_VIEW_WRITER := flow/write_constraints.tcl
endif

$(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef $(SHIFT_VIEW_WRITER) \
        eco/sort_derates.py flow/shift_mode.tcl $(VIEW_CONSTRAINTS)
	$(call backend_stage,$(SHIFT_VIEW_WRITER),$(FINAL_ODB),$@.unsorted,$(BACKEND_LOGS)/views_sdc_shift.log,\
	    VIEW_MODE=shift VIEW_LIBS="$(LIBS_SLOW)" VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef)
	$(PYTHON_EXE) eco/sort_derates.py $@.unsorted $@ && rm $@.unsorted

eco1-views-commit: eco1-views
	@$(ECO1_MAKE) view-checks
	mkdir -p views/eco1 && cp $(subst $(VIEWS_DIR),$(ECO1_BACKEND)/views,$(COMMITTED_VIEWS)) views/eco1/

# The own checks that the work statement names for the ECO's layout, with
# the hold-buffer and worst-path reports of its record. Hold buffers are
# told apart by the stages of release 1.0 that they come from.
ECO1_CHECKS = check-clock-tree check-vt check-utilization check-scan check-reset-x check-shift-view \
              check-shift-view-selftest report-hold-buffers report-worst-paths view-checks

eco1-layout-checks: eco1-views
	@status=0; \
	$(ECO1_MAKE) check-stack STACK_ODB=$(ECO1_FINAL) STACK_GDS=$(ECO1_STEM).gds || status=1; \
	$(ECO1_MAKE) -k $(ECO1_CHECKS) CHECKED_TREE_ODB=$(CTS_ODB) CHECKED_GROUTE_ODB=$(GRT_ODB) \
	    CHECKED_ROUTED_ODB=$(ROUTED_ODB) || status=1; \
	exit $$status

include eco/shift_view.mk

# ----------------------------------------------------------------------------
# Sign-off of ECO 1
# ----------------------------------------------------------------------------

eco1-signoff-run: eco1-views
	@mkdir -p $(dir $(ECO1_OUT))
	taskset -c $(CPU_LIST) signoff run signoff/spu_eco1.toml -j $(THREADS) -D flow=$(ECO1_FLOW) -D backend=$(ECO1_BACKEND) \
	    -D release=$(BACKEND_BUILD) --out $(ECO1_OUT) $(if $(filter 1,$(RECORD)),--record) 2>&1 | tee $(ECO1_LOG)

eco1-signoff: eco1-views
	@status=0; \
	$(MAKE) --no-print-directory eco1-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco1-layout-checks || status=1; \
	tail -n 1 $(ECO1_LOG); \
	if [ $$status -ne 0 ]; then echo "make eco1-signoff: a check above failed"; fi; exit $$status
