# ============================================================================
# shift_view.mk  Clocked registers under the shift view
# ============================================================================

# Included at the end of flow/backend.mk, whose libraries, views and check folders
# it takes. Integration times the block flat in OpenSTA from the delivered
# netlist, parasitics and constraints, so the check reads exactly those.

SHIFT_VIEW_SDC     ?= $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc
SHIFT_VIEW_NETLIST ?= $(VIEWS_DIR)/$(DESIGN_TOP).v
SHIFT_VIEW_CORNERS ?= SS FF
# $(call SHIFT_VIEW_SPEF,corner)
SHIFT_VIEW_SPEF    ?= $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).spef

.PHONY: check-shift-view check-shift-view-selftest

# Each corner in a session of its own; both run before the target fails.
# A log without a verdict line fails too.
check-shift-view: $(SHIFT_VIEW_SDC) $(SHIFT_VIEW_NETLIST) \
                  $(foreach corner,$(SHIFT_VIEW_CORNERS),$(call SHIFT_VIEW_SPEF,$(corner)))
	@mkdir -p $(CHECKS_DIR); failed=0; \
	for run in $(foreach corner,$(SHIFT_VIEW_CORNERS),$(corner):$(call SHIFT_VIEW_SPEF,$(corner))); do \
	    corner=$${run%%:*}; spef=$${run#*:}; \
	    case $$corner in SS) libs="$(LIBS_SLOW)";; FF) libs="$(LIBS_FAST)";; *) libs="$(LIBS_TYPICAL)";; esac; \
	    log=$(CHECKS_DIR)/shift_view_$(basename $(notdir $(SHIFT_VIEW_SDC)))_$$corner.log; \
	    DESIGN_TOP=$(DESIGN_TOP) CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_NETLIST=$(SHIFT_VIEW_NETLIST) \
	        CHECK_SPEF=$$spef CHECK_SDC=$(SHIFT_VIEW_SDC) \
	        taskset -c $(CPU_LIST) sta -threads $(THREADS) -no_init -exit scripts/check_shift_view.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(  (clk_|unclocked|no clock|total)|scan inputs|worst|scan link|  FAIL|SHIFT VIEW)" $$log; \
	    if ! grep -q "^SHIFT VIEW PASS" $$log; then \
	        failed=1; grep -q "^SHIFT VIEW FAIL" $$log || echo "SHIFT VIEW FAIL: $$corner ended without a verdict, log $$log"; \
	    fi; \
	done; exit $$failed

# A copy of the view that also holds scan_en at 1 at its port, so that every
# clock gate's SE pin is a constant and the check must fail. The inner make
# takes the layout and its netlist as they are.
check-shift-view-selftest: $(SHIFT_VIEW_SDC)
	@mkdir -p $(SELFTEST_DIR)
	@{ cat $<; echo; echo "set_case_analysis 1 [get_ports {scan_en}]"; } > $(SELFTEST_DIR)/bad_shift_view.sdc
	$(call expect_failure,check-shift-view SHIFT_VIEW_SDC=$(SELFTEST_DIR)/bad_shift_view.sdc SHIFT_VIEW_CORNERS=SS,check-shift-view,SHIFT VIEW FAIL|unclocked)
