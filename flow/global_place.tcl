# ============================================================================
# global_place.tcl  Timing-driven global placement and scan stitching
# ============================================================================

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/common.tcl
read_mode_constraints func

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The buffers that ABC put on high-fanout nets go, so that the placer's
# timing repair and repair_design buffer those nets by location instead.
remove_buffers

# Pins and SRAMs are fixed by the floorplan, so the placer moves only cells.
global_placement -skip_io -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl

# The scan ports take their chains' clocks once the chains exist.
read_mode_constraints func

estimate_parasitics -placement
report_clock_paths [stage_report 5_gplace_timing.txt]
report_design_area

write_db $::env(STAGE_OUT)
