# ============================================================================
# check_vt_share.tcl  SLVT share of the cells on the final layout
# ============================================================================

# Counts every standard cell with a function; taps, fill and decaps are
# left out, and so are the SRAMs. Prints VT PASS or VT FAIL.

read_db $::env(CHECK_ODB)
set limit_pct $::env(SLVT_MAX_PCT)

set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        puts "VT FAIL: [$inst getName] has master [$master getName], of no known flavour"
        exit 1
    }
    dict incr counts $flavour
    incr total
}
if {$total == 0} {
    puts "VT FAIL: no standard cell in $::env(CHECK_ODB)"
    exit 1
}

set names {L LVT SL SLVT R RVT SRAM SRAM}
puts [format "%-6s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
    puts [format "%-6s %8d %6.2f%%" [dict get $names $flavour] $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]

set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $limit_pct} {
    puts [format "VT FAIL: SLVT is %.2f%% of %d cells, over %.1f%%" $share $total $limit_pct]
    exit 1
}
puts [format "VT PASS: SLVT is %.2f%% of %d cells, at most %.1f%%" $share $total $limit_pct]
