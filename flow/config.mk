# ============================================================================
# config.mk  Flow settings for spu, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and build folders
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
PYTHON_EXE   ?= python3

TECH_DIR     := build/tech
FLOW_BUILD   ?= build/flow
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_STAMPS  := $(FLOW_BUILD)/stamps

# OpenROAD runs on eight threads pinned to fixed cores, so that runs repeat.
THREADS      := 8
CPU_LIST     ?= 7-14

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

DESIGN_TOP        := spu
H_TAPS            ?= 3
DESIGN_PARAMETERS := H_TAPS $(H_TAPS)

# Sources come from design.json once it exists, else every file in rtl/.
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif

SDC_FUNC  := constraints/spu_func.sdc
SDC_SHIFT := constraints/spu_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/spu.sdc

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# LVT is the primary flavour (flops, clock buffers, tie and fill cells).
# SLVT is loaded for the timing repair's Vt swaps.
VT_PRIMARY := L
VT_FAST    := SL
cell_libs   = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)VT_$(2)_nldm_2*.lib.gz)) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
LIBS_SS_L  := $(call cell_libs,L,SS)
LIBS_SS_SL := $(call cell_libs,SL,SS)
LIBS_FF_L  := $(call cell_libs,L,FF)
LIBS_FF_SL := $(call cell_libs,SL,FF)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef
CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
TECH_LEF   := $(TECH_DIR)/asap7_tech_m7.lef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_LIBS     := $(LIBS_SS_L)
SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
SYNTH_CLOCK_PS := 930
SYNTH_DRIVER   := BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF  := 3.898
SYNTH_TIEHI    := TIEHIx1_ASAP7_75t_L H
SYNTH_TIELO    := TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER   := BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

SCAN_MAX_CHAIN     := 700
SCAN_CHAINS        := 16
SCAN_SYNC_PATTERN  := *stage1*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The bounding box is W wide and 2W high. Its upper-right quarter is notched.
# W was solved from the synthesized area at the utilization target until RTL
# freeze, and is fixed since: the die is 139.32 x 278.64 um (38,820 um2 in
# the box, 29,115 um2 without the notch), and a netlist that starts more
# than two points over the target on that core stops the floorplan.
UTILIZATION          := 0.53
DIE_WIDTH_UM         := 139.32
SRAM_AREA_UM2        := 7725
SITE                 := asap7sc7p5t
CORE_MARGIN_UM       := 1.08
NOTCH_GAP_UM         := 0.54
MACRO_GAP_UM         := 2.0
MACRO_COLUMN_GAP_UM  := 4.0
MACRO_HALO_UM        := 2.0
OUTER_COLUMN_MIN_UM  := 260
TAP_CELL             := TAPCELL_ASAP7_75t_L
TAP_DISTANCE         := 25

# SRAMs are found by master and by these instance name patterns.
MACRO_OBJECT_PATTERN  ?= *obj_buf*
MACRO_LINE_PATTERN    ?= *line_buf*
MACRO_PALETTE_PATTERN ?= *palette*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 is the densest strap layer, so that each rail runs at most 1.35 um to
# a strap. The SoC feeds each rail at M7 points 50 um apart, and M6 and M7
# take straps of at most 0.544 um (the kit's width table), so the pitch of
# the M6 and M7 mesh sets its spreading resistance between the points: at
# 10.8 um (M6 0.288 um) the routed layout of run 006 dropped 4.2% on VDD and
# 4.5% on VSS over the SRAM columns, against the 3% limit. At 5.4 um the
# straps take 20% of each layer's tracks.
PDN_M5_WIDTH        := 0.12
PDN_M5_PITCH        := 2.7
PDN_M7_WIDTH        := 0.544
PDN_M7_PITCH        := 5.4
PDN_M6_WIDTH        := 0.544
PDN_M6_PITCH        := 5.4
PDN_MACRO_M5_WIDTH  := 0.216
PDN_MACRO_M5_PITCH  := 4.8
PDN_CUT_PITCH_V6    := 0.078

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY       := 0.62
PLACE_REPAIR_TIMING ?= 1

# The placed database and the chain list that later stages take
PLACED_ODB       := $(FLOW_BUILD)/7_place.odb
SCAN_CHAINS_FILE := $(FLOW_BUILD)/scan_chains.tsv
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
