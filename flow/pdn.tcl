# ============================================================================
# pdn.tcl  Rails, M5 to M7 straps and SRAM macro grids
# ============================================================================

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 rise to M5 straps, as in the kit's grid. M6 straps cross
# those, and M7 straps, which take the SoC's feed, cross the M6 straps. A
# stack from M2 straight to M7 would be blocked under every M6 strap and leave
# that rail open, so the rails land on M5 instead. The notch's obstructions
# keep every strap out of it.
set m5_width $::env(PDN_M5_WIDTH)
set m5_pitch $::env(PDN_M5_PITCH)
set m6_width $::env(PDN_M6_WIDTH)
set m6_pitch $::env(PDN_M6_PITCH)
set m7_width $::env(PDN_M7_WIDTH)
set m7_pitch $::env(PDN_M7_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset [expr {$m5_pitch / 8.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
    -spacing [expr {$m6_pitch / 2.0 - $m6_width}] -offset [expr {$m6_pitch / 4.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset [expr {$m7_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own V6 arrays put cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_CUT_PITCH_V6)

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAMs' supply pins are horizontal M4 stripes. Vertical M5 stripes over
# each SRAM take them up to the M6 straps, which leaves the M6 tracks between
# straps free for the buses that cross the columns.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32} -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_MACRO_M5_WIDTH) \
    -pitch $::env(PDN_MACRO_M5_PITCH) -spacing [expr {$::env(PDN_MACRO_M5_PITCH) / 2.0 - $::env(PDN_MACRO_M5_WIDTH)}] \
    -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
