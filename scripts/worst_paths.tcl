# ============================================================================
# worst_paths.tcl  Worst paths per clock and what limits them
# ============================================================================

# One session for each mode and corner: setup at SS, hold at FF. Writes an
# reStructuredText table to PATHS_REPORT and exits 1 when an input is
# missing or a clock has no constrained path.

proc fail {message} {
    puts "PATHS FAIL: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_SPEF CHECK_LIBS CHECK_MODE CHECK_CORNER CONSTRAINTS_DIR PATHS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_LIBS) \
                  [file join $::env(CONSTRAINTS_DIR) spu_${mode}.sdc] [file join $::env(CONSTRAINTS_DIR) spu.sdc]] {
    if {![file readable $file]} { fail "cannot read $file" }
}
switch $corner {
    SS      { set side setup; set delay max }
    FF      { set side hold;  set delay min }
    default { fail "corner $corner: setup is reported at SS and hold at FF" }
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) spu_${mode}.sdc]
read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]

set macros [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { dict set macros [$master getName] 1 }
    }
}

proc is_port {pin} {
    return [llength [get_ports -quiet [get_full_name $pin]]]
}

proc is_macro_pin {pin} {
    return [expr {![is_port $pin] && [dict exists $::macros [get_property [get_cells -of_objects $pin] ref_name]]}]
}

# ----------------------------------------------------------------------------
# What limits a path
# ----------------------------------------------------------------------------

# What a path end holds, read before any other timing query: a later query
# of pin arrivals may free the path ends of find_timing_paths.
proc path_record {path} {
    set points [get_property $path points]
    set end [get_property $path endpoint]
    if {![llength $points]} { fail "the path to [get_full_name $end] has no points" }
    return [dict create \
        slack   [get_property $path slack] \
        start   [get_property $path startpoint] \
        end     $end \
        role    [$path check_role] \
        bound   [$path is_path_delay] \
        capture [expr {[$path target_clk] eq "NULL" ? "" : 1e12 * [$path target_clk_delay]}] \
        margin  [expr {1e12 * [$path margin]}] \
        pins    [[$path path] pins] \
        steps   [lmap point $points {list [$point pin] [expr {1e12 * [$point arrival]}]}]]
}

# The data path runs from the launching clock pin (or the input port) to
# the endpoint. Each step into a driver pin is cell delay and each step into
# a load pin is wire delay. Skew is the capture clock latency minus the
# launch clock latency, and is left out for ports and for bounds that ignore
# clock latency. Both latencies carry their derates and no CRPR credit, so
# the skew can exceed what the slack sees by the shared tree's derate.
#
# The label names the first of these that holds: an SRAM's own access or
# check time is 40% of the data path; the skew costs the slack 20 ps and 20%
# of the data path; wire delay is 40% of it. Otherwise setup is limited by
# logic depth and hold by a short data path.
proc path_figures {record} {
    dict with record {}
    set early [expr {$::side eq "hold"}]

    # Launch clock pin: the data path's next pin back from its startpoint
    set launch ""
    if {![is_port $start]} {
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
        if {$clock_pin ne "" && [$clock_pin instance] eq [$start instance]} {
            set launch [get_property $clock_pin [expr {$early ? "arrival_min_rise" : "arrival_max_rise"}]]
            if {![string is double -strict $launch] || abs($launch) > 1e6} { set launch "" }
        }
    }

    set cell 0.0
    set wire 0.0
    set depth 0
    set access 0.0
    set previous [lindex $steps 0 1]
    if {$launch ne ""} {
        set access [expr {$previous - $launch}]
        set cell $access
    }
    foreach step [lrange $steps 1 end] {
        lassign $step pin arrival
        if {[$pin is_driver]} {
            set cell [expr {$cell + $arrival - $previous}]
            incr depth
        } else {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    set data [expr {max($cell + $wire, 1e-3)}]

    set skew ""
    if {$launch ne "" && !$bound && $capture ne ""} {
        set skew [expr {$capture - $launch}]
    }
    set cost [expr {$skew eq "" ? 0.0 : ($early ? $skew : -$skew)}]

    if {[is_macro_pin $start] && $access >= 0.4 * $data} {
        set limit [format "SRAM access %.0f ps" $access]
    } elseif {[is_macro_pin $end] && abs($margin) >= 0.4 * $data} {
        set limit [format "SRAM %s time %.0f ps" $role [expr {abs($margin)}]]
    } elseif {$cost >= 20.0 && $cost >= 0.2 * $data} {
        set limit "clock skew"
    } elseif {$wire >= 0.4 * $data} {
        set limit "wire delay"
    } elseif {$early} {
        set limit "short data path"
    } else {
        set limit "logic depth"
    }

    if {$bound} { set role [expr {$early ? "min delay" : "max delay"}] }

    # Names go in as literals, since a name such as stage2$_DFF_PN0_ would
    # read as a reference in reStructuredText.
    return [list \
        [format %.1f $slack] \
        "``[get_full_name $start]``" "``[get_full_name $end]``" $role $limit $depth \
        [format %.0f [expr {100.0 * $cell / $data}]] [format %.0f [expr {100.0 * $wire / $data}]] \
        [expr {$skew eq "" ? "-" : [format %.1f $skew]}]]
}

# ----------------------------------------------------------------------------
# Worst paths per capture clock
# ----------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} { fail "the $mode constraints create no clock" }
set clocks [concat [lsearch -all -inline -exact $clocks clk_pix] [lsearch -all -inline -not -exact $clocks clk_pix]]

set records {}
foreach clock $clocks {
    set count [expr {$side eq "setup" && $clock eq "clk_pix" ? 5 : 3}]
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
                   -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail "no constrained $side path is captured by $clock in $mode mode" }
    if {[llength $paths] < $count} {
        puts "note: $clock has only [llength $paths] constrained $side paths in $mode mode"
    }
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        lappend records $clock [path_record $path]
    }
}

set rows {}
foreach {clock record} $records {
    lappend rows [concat $clock [path_figures $record]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# A reStructuredText simple table from a header row and data rows
proc table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]] $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

set title "Worst $side paths per capture clock, $mode mode, $corner, [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SPEF)]"
set header {Clock {Slack ps} Startpoint Endpoint Check Limit Cells {Cell %} {Wire %} {Skew ps}}
set text "$title\n\n[table $header $rows]\n"
file mkdir [file dirname $::env(PATHS_REPORT)]
set channel [open $::env(PATHS_REPORT) w]
puts $channel $text
close $channel
puts $text
puts "PATHS PASS $mode $corner: [llength $rows] $side paths of [llength $clocks] clocks, report $::env(PATHS_REPORT)"
