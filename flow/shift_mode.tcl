# ============================================================================
# shift_mode.tcl  Scan shift timed through the clock gates
# ============================================================================

# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift
# mode every register behind a clock gate, the scan chains' among them, would
# go unclocked. scan_en is left free at the gates, which pass the clock in
# shift, and held at 1 on the scan flops' own SE pins.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
