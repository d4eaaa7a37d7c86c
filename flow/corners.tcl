# ============================================================================
# corners.tcl  Corners, parasitics and constraints after placement
# ============================================================================

set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output pins, which OpenSTA skips.
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Slow is the kit's WC set (SS, 0.63 V, 100 C) and fast its BC set (FF,
# 0.77 V, 25 C), LVT and SLVT each. The SRAMs have one typical view, loaded
# into both corners.
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}

# ----------------------------------------------------------------------------
# Database, parasitics and cell choice
# ----------------------------------------------------------------------------

read_db $::env(STAGE_IN)
source $::env(TECH_DIR)/set_rc.tcl
set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode reads its own file, then the ports and crossings shared by both.
proc read_mode_constraints {mode} {
    read_sdc [file join $::env(CONSTRAINTS_DIR) spu_${mode}.sdc]
    read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]
}

# The repairs run in the functional mode with scan_en left free, so that the
# shift paths into SI get their hold repair too. Sign-off holds scan_en by
# case analysis in each mode, so its own paths to SE and to the clock gates
# are timed in neither and are cut here.
proc read_repair_constraints {} {
    read_mode_constraints func
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc stage_report {name} {
    file mkdir $::env(BACKEND_REPORTS)
    return [file join $::env(BACKEND_REPORTS) $name]
}

# Worst slack and total negative slack at each corner, setup and hold.
proc report_corner_slack {file} {
    set channel [open $file w]
    foreach corner {slow fast} {
        foreach {side delay} {setup max hold min} {
            set worst [expr {1e12 * [sta::worst_slack_scene $corner $delay]}]
            puts $channel [format "%-5s %-6s worst %9.1f ps" $corner $side $worst]
        }
    }
    close $channel
    report_tns -digits 1 >> $file
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
