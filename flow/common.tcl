# ============================================================================
# common.tcl  Threads, libraries, parasitics and constraints for each stage
# ============================================================================

set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on some output ports (STA-1212).
suppress_message STA 1212

# Slow corner: WC libraries at 100C and 0.63 V, with the typical-only SRAMs
foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}

# Unit resistance and capacitance of M1 to M7 and V1 to V6, and the cells
# that the repairs may not use. Both need a linked design.
proc setup_design {} {
    source $::env(TECH_DIR)/set_rc.tcl
    set_dont_use $::env(DONT_USE)
}
if {[ord::get_db_block] ne "NULL"} {
    setup_design
}

# Each mode reads its own file first, then the shared ports and crossings.
proc read_mode_constraints {mode} {
    read_sdc constraints/spu_${mode}.sdc
    read_sdc constraints/spu.sdc
}

# Stage reports land beside the checkpoints.
proc stage_report {name} {
    return [file join $::env(FLOW_REPORTS) $name]
}

# Worst paths of each clock, setup and hold, into one report file.
proc report_clock_paths {file} {
    set channel [open $file w]
    close $channel
    foreach clock {clk_pix clk_axil clk_fab} {
        report_checks -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $file
        report_checks -path_delay min -to [get_clocks $clock] -sort_by_slack -group_path_count 1 -format full_clock_expanded -digits 1 >> $file
    }
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
}
