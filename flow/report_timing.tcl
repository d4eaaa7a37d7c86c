# ============================================================================
# report_timing.tcl  Worst paths per clock in one mode
# ============================================================================

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/common.tcl
read_mode_constraints $::env(MODE)

estimate_parasitics -placement
report_clock_paths $::env(REPORT_FILE)

# Summary lines for the run table
set summary [open $::env(REPORT_FILE).summary w]
foreach clock {clk_pix clk_axil clk_fab} {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -sort_by_slack -group_path_count 1]
        if {[llength $paths]} {
            puts $summary [format "%-5s %-8s %-4s %8.1f ps" $::env(MODE) $clock $side [get_property [lindex $paths 0] slack]]
        } else {
            puts $summary [format "%-5s %-8s %-4s %8s" $::env(MODE) $clock $side "none"]
        }
    }
}
close $summary
