# ============================================================================
# ir_bounds.tcl  Table of IR drop per supply feed and rail
# ============================================================================

# tclsh scripts/ir_bounds.tcl SLOW_SUPPLY_V FEED=RUN_FOLDER ...
# Each folder is the --out of a sign-off run that holds the ir check. The
# drop is given in mV, as the run's share of its supply, and as a share of
# the slow corner's supply, both from the run's share, which has more
# digits than its mV. A missing report, item or supply figure fails.

package require json

proc fail {message} {
    puts "IR BOUNDS FAIL: $message"
    exit 1
}

set slow [lindex $argv 0]
if {![string is double -strict $slow] || $slow <= 0} { fail "first argument must be the slow corner's supply in V" }
set runs [lrange $argv 1 end]
if {![llength $runs]} { fail "no run folder given" }

set rows {}
set over 0
foreach run $runs {
    if {![regexp {^([^=]+)=(.+)$} $run -> feed folder]} { fail "$run is not FEED=RUN_FOLDER" }
    set path [file join $folder report.json]
    if {![file readable $path]} { fail "no sign-off report at $path" }
    set stream [open $path]
    set report [json::json2dict [read $stream]]
    close $stream
    if {![dict exists $report checks ir items]} { fail "$path holds no ir check" }

    # Point counts come from the check's note on its sources.
    set notes [expr {[dict exists $report checks ir notes] ? [join [dict get $report checks ir notes]] : ""}]
    set found 0
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(\S+)$} [dict get $item name] -> rail]} continue
        if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> share]} {
            fail "unparsed item drop/$rail in $path: [dict get $item text]"
        }
        set log [file join $folder ir $rail.log]
        if {[catch {open $log} stream]} { fail "no solver log $log" }
        set text [read $stream]
        close $stream
        if {![regexp {Supply voltage\s*:\s*([0-9.eE+-]+) V} $text -> volts]} { fail "no supply voltage in $log" }
        # A ground net's log gives 0 V; its share is of the power net's supply.
        if {$volts > 0} {
            if {[info exists supply] && $volts != $supply} { fail "the runs analyse different supplies ($supply and $volts V)" }
            set supply $volts
        }
        if {![regexp "$rail at the (\\d+) points" $notes -> points] && ![regexp "$rail over its (\\d+) pin" $notes -> points]} {
            fail "$path does not say where $rail is fed"
        }
        set status [dict get $item status]
        if {$status ne "pass"} { incr over }
        lappend rows [list $feed $rail $points $share $status]
        incr found
    }
    if {!$found} { fail "$path gives no drop per rail" }
}
if {![info exists supply]} { fail "no solver log gives the supply voltage" }

puts [format "%-10s %-4s %6s %8s %10s %10s  %s" feed rail points mV "of [format %g $supply] V" "of ${slow} V" limit]
foreach row $rows {
    lassign $row feed rail points share status
    set millivolts [expr {10.0 * $share * $supply}]
    puts [format "%-10s %-4s %6s %8.1f %9.2f%% %9.2f%%  %s" $feed $rail $points $millivolts \
        $share [expr {$millivolts / (10.0 * $slow)}] $status]
}
puts "IR BOUNDS DONE: [llength $rows] rails, $over over the limit"
