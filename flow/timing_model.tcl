# ============================================================================
# timing_model.tcl  Late and early timing models, one mode and corner
# ============================================================================

# One corner is loaded in each session. With several loaded, every model
# would get the slow corner's clock-to-output.
set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(VIEW_SPEF)

# The driving cell's delay into an input would enter every arc of the model,
# and the top level counts it again with its own tree and drivers. The
# constraints are read without set_driving_cell, and each input takes
# instead the slew that the cell gives it, as port_slews.tcl measured it, so
# the arcs start at the pin.
proc set_driving_cell {args} {}

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) spu_${mode}.sdc]
read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]
if {$mode eq "shift"} {
    source $::env(FLOW_DIR)/shift_mode.tcl
}
source $::env(VIEW_SLEWS)

# ----------------------------------------------------------------------------
# Late model
# ----------------------------------------------------------------------------

set written $::env(STAGE_OUT).tmp
write_timing_model -library_name spu_${mode}_${corner} -cell_name spu $written
set source [open $written r]
set late [read $source]
close $source
file delete $written

# ----------------------------------------------------------------------------
# Clock-to-output at the constraints' load
# ----------------------------------------------------------------------------

# write_timing_model gives each output one clock-to-output table: the latest
# arrival at the pin's own load, carried along the load axis by the driving
# cell's delay into a lumped load. The pin's wire shields an external load,
# so the table reads late there, and it has no earliest arrival, which hold
# analysis at the top level needs. Each table is therefore moved to meet the
# arrival that the layout gives at the load of the constraints: the latest
# for the late model, the earliest for the early model, register-launched
# paths only and without derates, as write_timing_model measures them.
# OpenSTA keeps each net's reduced parasitics across load changes, so the
# parasitics are read again to take in the external load.
unset_timing_derate
read_spef $::env(VIEW_SPEF)
sta::worst_slack_cmd max
array set arrival {}
array set external {}
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set external($name) [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                # Register-launched paths only: an input's path has no
                # clock pin for reconvergence.
                if {[regexp {crpr_pin null} $tag]} continue
                if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) clk_src} $tag -> clock mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
                set key $name,$clock,$mark,$transition,$side
                if {![info exists arrival($key)]} {
                    set arrival($key) $time
                } else {
                    set arrival($key) [tcl::mathfunc::$side $arrival($key) $time]
                }
            }
            $paths finish
        }
    }
}

# A table's value at one load, linear between its points and beyond its ends
proc table_value {loads values load} {
    set last [expr {[llength $loads] - 1}]
    set index 0
    while {$index < $last - 1 && $load > [lindex $loads [expr {$index + 1}]]} { incr index }
    lassign [lrange $loads $index [expr {$index + 1}]] x0 x1
    lassign [lrange $values $index [expr {$index + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The late model's text with each clock-to-output delay table moved to the
# measured arrival of one side, max or min
proc anchored_model {text side} {
    set result {}
    set pin ""
    set edge ""
    set table ""
    set moved 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> name]} {
            set pin $name
            set edge ""
        } elseif {[regexp {^\s*capacitance\s*:\s*(\S+);} $line -> value]} {
            set capacitance $value
        } elseif {[regexp {^\s*related_pin\s*:\s*"(.+)";} $line -> name]} {
            set clock $name
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
            set edge [expr {$type eq "rising_edge" ? "^" : ($type eq "falling_edge" ? "v" : "")}]
        } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{\s*$} $line -> name]} {
            set table $name
        } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> loads]} {
            set loads [split [string map {" " ""} $loads] ,]
        } elseif {$edge ne "" && $table in {cell_rise cell_fall}
                  && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
            set key $pin,$clock,$edge,[string range $table 5 end],$side
            if {![info exists ::arrival($key)] || ![info exists ::external($pin)]} {
                error "timing_model: no arrival measured for $key"
            }
            set values [split $values ,]
            set shift [expr {$::arrival($key) - [table_value $loads $values [expr {$capacitance + $::external($pin)}]]}]
            set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]\");"
            incr moved
        }
        lappend result $line
    }
    if {!$moved} {
        error "timing_model: the model holds no clock-to-output table to move"
    }
    puts "timing_model: $moved clock-to-output tables moved to the $side arrival"
    return [join $result "\n"]
}

set early [anchored_model $late min]
set late  [anchored_model $late max]
set early [regsub {library \(spu_\S+\)} $early "library (spu_${mode}_${corner}_early)"]

# ----------------------------------------------------------------------------
# Written models
# ----------------------------------------------------------------------------

set early_file [file rootname $::env(STAGE_OUT)]_early.lib
foreach {file body role} [list $early_file $early "earliest clock-to-output, for hold" \
                              $::env(STAGE_OUT) $late "latest clock-to-output, for setup"] {
    set output [open $file w]
    puts $output "/* [file tail $file]  written by flow/timing_model.tcl from the final layout of design commit $::env(DESIGN_COMMIT): mode $mode, corner $corner, $role */"
    puts -nonewline $output $body
    close $output
}
