# ============================================================================
# eco1_cones.tcl  Netlist reader and register fan-in cones
# ============================================================================

# Sourced by the ECO 1 scripts with a database or the kit's LEFs loaded,
# whose masters give each pin its direction.

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Names as the database spells them: no leading backslash, brackets escaped
proc netlist_name {word} {
    return [string trim [string trimleft [string trim $word] "\\"]]
}
proc database_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# The flat netlist that Yosys writes, one cell a block of lines:
#   MASTER NAME (
#     .PIN(NET),        or .PIN({ NET_MSB , ... , NET_LSB })
#   );
# Fills the namespace ::netlist::$tag with masters, pins, drivers and ports.
proc read_netlist {tag path} {
    namespace eval ::netlist::$tag {
        variable masters [dict create]
        variable pins    [dict create]
        variable drivers [dict create]
        variable inputs  [dict create]
        variable outputs [dict create]
    }
    upvar #0 ::netlist::${tag}::masters masters ::netlist::${tag}::pins pins \
        ::netlist::${tag}::drivers drivers ::netlist::${tag}::inputs inputs \
        ::netlist::${tag}::outputs outputs

    set channel [open $path]
    set cell ""
    while {[gets $channel line] >= 0} {
        if {$cell eq ""} {
            if {[regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> msb lsb port]} {
                if {$msb eq ""} {
                    dict set inputs $port 1
                } else {
                    for {set bit $lsb} {$bit <= $msb} {incr bit} { dict set inputs "$port\[$bit\]" 1 }
                }
            } elseif {[regexp {^  ([A-Za-z][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master word]} {
                set cell [netlist_name $word]
                dict set masters $cell $master
                set connections {}
            }
            continue
        }
        if {[regexp {^\s*\);} $line]} {
            dict set pins $cell $connections
            set cell ""
            continue
        }
        if {![regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$} $line -> pin value]} {
            error "read_netlist: $path: cannot read '$line' in $cell"
        }
        set value [string trim $value]
        if {[string index $value 0] eq "\{"} {
            set bits [lmap word [split [string trim $value "{} "] ,] {netlist_name $word}]
            set width [llength $bits]
            for {set index 0} {$index < $width} {incr index} {
                set bit [expr {$width - 1 - $index}]
                lappend connections "$pin\[$bit\]" [lindex $bits $index]
            }
        } elseif {$value ne ""} {
            lappend connections $pin [netlist_name $value]
        }
    }
    close $channel

    # Drivers from the masters' pin directions
    set db [ord::get_db]
    set direction [dict create]
    dict for {cell connections} $pins {
        set master [dict get $masters $cell]
        foreach {pin net} $connections {
            if {![dict exists $direction $master/$pin]} {
                set db_master [$db findMaster $master]
                if {$db_master eq "NULL"} { error "read_netlist: no master $master for $cell" }
                set mterm [$db_master findMTerm $pin]
                if {$mterm eq "NULL"} { error "read_netlist: $master has no pin $pin ($cell)" }
                dict set direction $master/$pin [$mterm getIoType]
            }
            if {[dict get $direction $master/$pin] eq "OUTPUT"} {
                if {[dict exists $drivers $net]} { error "read_netlist: $net has two drivers" }
                dict set drivers $net [list $cell $pin]
                dict set outputs $master/$pin 1
            }
        }
    }
    puts "read_netlist: $path, [dict size $masters] cells, [dict size $inputs] input bits"
}

proc netlist_master {tag cell} {
    return [dict get [set ::netlist::${tag}::masters] $cell]
}
proc netlist_pin_net {tag cell pin} {
    set connections [dict get [set ::netlist::${tag}::pins] $cell]
    foreach {name net} $connections {
        if {$name eq $pin} { return $net }
    }
    return ""
}

# Registers and macros end a cone; so do the ports. Flops and clock gates
# are told by master name, macros by their master's class.
proc is_sequential_master {name} {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} { return 1 }
    set master [[ord::get_db] findMaster $name]
    return [expr {$master ne "NULL" && [$master isBlock]}]
}
proc is_tie_master {name} {
    return [string match TIE* $name]
}

proc registers_of {tag} {
    set found {}
    dict for {cell master} [set ::netlist::${tag}::masters] {
        if {[regexp {^DFF} $master]} { lappend found $cell }
    }
    return [lsort $found]
}

# ----------------------------------------------------------------------------
# Fan-in cones
# ----------------------------------------------------------------------------

# Walks back from each register's D net through combinational cells. Returns
# a dict with
#   cells   the cone's gates and ties, sorted
#   sources {net {kind cell pin}} for each net where the cone starts: a
#           register or macro output (kind register or macro) or an input
#           port (kind port, cell and pin empty)
proc fanin_cones {tag registers} {
    upvar #0 ::netlist::${tag}::drivers drivers ::netlist::${tag}::inputs inputs \
        ::netlist::${tag}::outputs outputs
    set cells   [dict create]
    set sources [dict create]
    set seen    [dict create]
    set queue {}
    foreach register $registers {
        lappend queue [netlist_pin_net $tag $register D]
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lreplace $queue end end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict exists $inputs $net]} {
            dict set sources $net [list port "" ""]
            continue
        }
        if {![dict exists $drivers $net]} { error "fanin_cones: $net has no driver" }
        lassign [dict get $drivers $net] cell pin
        set master [netlist_master $tag $cell]
        if {[is_sequential_master $master]} {
            if {[string match ICG* $master]} { error "fanin_cones: clock gate $cell drives data net $net" }
            set kind [expr {[regexp {^DFF} $master] ? "register" : "macro"}]
            dict set sources $net [list $kind $cell $pin]
            continue
        }
        dict set cells $cell 1
        foreach {input_pin input_net} [dict get [set ::netlist::${tag}::pins] $cell] {
            if {[dict exists $outputs $master/$input_pin]} continue
            lappend queue $input_net
        }
    }
    return [dict create cells [lsort [dict keys $cells]] sources $sources]
}

proc count_by_master {tag cells} {
    set counts [dict create]
    foreach cell $cells {
        dict incr counts [netlist_master $tag $cell]
    }
    return $counts
}
