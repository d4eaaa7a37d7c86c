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
