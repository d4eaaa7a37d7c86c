# ============================================================================
# eco1_netlist.tcl  ECO 1 netlist patch computed on the release database
# ============================================================================

# Inputs: ECO_START_ODB (release database), ECO_START_CHAINS (its chain
# list), ECO_OLD_NETLIST and ECO_NEW_NETLIST (release and patched synthesis),
# ECO_REGISTERS (name patterns of the changed registers), SCAN_SYNC_PATTERN.
# Outputs in ECO_OUT_DIR: eco1_patch.tcl, eco1_netlist.odb, scan_chains.tsv,
# start_cells.tsv.

set_thread_count $::env(THREADS)
read_db $::env(ECO_START_ODB)
set script_dir [file dirname [info script]]
source [file join $script_dir eco1_cones.tcl]
source [file join $script_dir eco1_common.tcl]

set db     [ord::get_db]
set block  [ord::get_db_block]
set out    $::env(ECO_OUT_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Release cells
# ----------------------------------------------------------------------------

# The later stages compare against this list for the added, removed and
# resized cells.
set lines {}
foreach inst [$block getInsts] {
    if {[is_physical_master [$inst getMaster]]} continue
    lappend lines [join [list [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation]] "\t"]
}
write_lines [file join $out start_cells.tsv] [lsort $lines]

# ----------------------------------------------------------------------------
# Change set
# ----------------------------------------------------------------------------

read_netlist old $::env(ECO_OLD_NETLIST)
read_netlist new $::env(ECO_NEW_NETLIST)

set old_registers [dict create]
foreach register [registers_of old] { dict set old_registers $register 1 }
set added_registers {}
set rewired_registers {}
set renamed {}
foreach register [registers_of new] {
    set matched 0
    foreach pattern $::env(ECO_REGISTERS) {
        if {[string match $pattern $register]} { set matched 1 }
    }
    if {$matched && [dict exists $old_registers $register]} {
        lappend rewired_registers $register
    } elseif {$matched} {
        lappend added_registers $register
    } elseif {![dict exists $old_registers $register]} {
        lappend renamed $register
    }
}
puts "eco1: [llength $added_registers] registers added, [llength $rewired_registers] registers with new D logic"

# Synthesis names a few merged or duplicated registers differently from one
# run to the next. They lie outside the change set and keep their release
# names; a cone that reaches one stops below.
if {[llength $renamed]} {
    puts "eco1: registers of the patched netlist outside the change set and absent from the release netlist: [join $renamed {, }]"
}

set cone [fanin_cones new [concat $added_registers $rewired_registers]]
set cone_cells [dict get $cone cells]
set sources    [dict get $cone sources]
puts "eco1: [llength $cone_cells] cells in the cones, [dict size $sources] source nets"

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# New gates and nets take the patched netlist's name behind the prefix
# eco1_; new registers keep their register names.
proc eco_name {kind name} {
    regsub -all {[^A-Za-z0-9]+} $name _ clean
    set clean [string trim $clean _]
    return [expr {$kind eq "net" ? "eco1_net_$clean" : "eco1_$clean"}]
}

set added_names [dict create]
foreach register $added_registers { dict set added_names $register 1 }

set ::patch_channel [open [file join $out eco1_patch.tcl] w]
puts $::patch_channel "# eco1_patch.tcl  written by eco1_netlist.tcl from [file tail $::env(ECO_NEW_NETLIST)], replayed by eco1_place_route.tcl"

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Each new register is the SDFH scan flop of its DFFHQN's drive and
# flavour, as the release's scan swap chose. Both have only QN.
set net_of [dict create]
foreach register $added_registers {
    set master [netlist_master new $register]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
        error "eco1: $register is a $master, which has no scan twin"
    }
    set name [database_name $register]
    eco_add_cell $name SDFHx${drive}_ASAP7_75t_${flavour}
    set output [netlist_pin_net new $register QN]
    set output_name [eco_name net $output]
    eco_add_net $output_name
    eco_connect $name QN $output_name
    dict set net_of $output $output_name
}

# ----------------------------------------------------------------------------
# Cone sources
# ----------------------------------------------------------------------------

# A cone starts on the database's own net of the same register or macro
# pin, or of the input port. Release flops are SDFH in the database and
# DFFHQN in the netlist, both with QN alone, so the polarity is the same.
dict for {net source} [lsort -stride 2 $sources] {
    lassign $source kind cell pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1: no connected port $net" }
        dict set net_of $net [[$bterm getNet] getName]
        continue
    }
    if {[dict exists $added_names $cell]} continue
    if {$kind eq "register" && $pin ne "QN"} { error "eco1: cone source $cell/$pin is not a QN" }
    set inst [$block findInst [database_name $cell]]
    if {$inst eq "NULL"} { error "eco1: cone source $cell is not in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
    if {[$iterm getNet] eq "NULL"} {
        set name [eco_name net $net]
        eco_add_net $name
        eco_connect [$inst getName] $pin $name
    }
    dict set net_of $net [[$iterm getNet] getName]
}

# ----------------------------------------------------------------------------
# Release logic reused
# ----------------------------------------------------------------------------

# Most of the patched read path is logic that the release already has: the
# inverters on the registers' QN, the address decode and the read terms that
# did not change. A cone gate of the same function on the same input nets as
# a release gate takes that gate's output net instead of a copy, and a
# buffer on either side counts as the net that it buffers. Copied whole, the
# cones added 2,902 cells around the register block, and the detailed route
# still had 6,749 violations after its fourth pass.
proc function_of {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master "" core
    regsub {x[0-9p]+f?$} $core "" base
    return $base
}

set canonical [dict create]
proc canonical_net {name} {
    if {[dict exists $::canonical $name]} { return [dict get $::canonical $name] }
    set net [find_net $name]
    set result $name
    set driver [driver_of $net]
    if {$driver ne "" && [$net getSigType] eq "SIGNAL"} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {[function_of [[$inst getMaster] getName]] eq "BUF" && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set result [canonical_net [[$input getNet] getName]]
        }
    }
    dict set ::canonical $name $result
    return $result
}

# Inputs that a function treats alike are compared as sets: all inputs of
# AND, OR, XOR and MAJ gates, and for AND-OR and OR-AND gates the pins of
# one term (A1, A2) and terms of equal size, so that swapped pins match.
proc gate_key {base inputs} {
    if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]*$} $base]} {
        return [list $base [lsort [lmap input $inputs {lindex [split $input =] 1}]]]
    }
    if {[regexp {^(AO|OA|AOI|OAI)[0-9]+$} $base]} {
        set terms [dict create]
        foreach input $inputs {
            lassign [split $input =] pin net
            dict lappend terms [string index $pin 0] $net
        }
        return [list $base [lsort [lmap {letter nets} $terms {lsort $nets}]]]
    }
    return [list $base [lsort $inputs]]
}

set release_gates [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$master isBlock]} continue
    if {[$master findMTerm GCLK] ne "NULL"} continue
    set base [function_of [$master getName]]
    if {$base in {BUF TIEHI TIELO}} continue
    set inputs {}
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            set output $net
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName]=[canonical_net [$net getName]]
        }
    }
    if {$output eq "" || [$output getSigType] ne "SIGNAL"} continue
    set key [gate_key $base $inputs]
    if {[dict exists $release_gates $key] && [string compare [lindex [dict get $release_gates $key] 0] [$inst getName]] < 0} continue
    dict set release_gates $key [list [$inst getName] [$output getName]]
}
puts "eco1: [dict size $release_gates] release gates by function and inputs"

# A cone net maps to a database net, or to "" where its gate must be copied.
# A buffer maps to the net that it buffers; transparent holds those buffers
# by their output net.
set mapped $net_of
set copied [dict create]
set transparent [dict create]
# Nets whose function a release gate already computes, from simulation of
# both netlists (eco1_match.py), take that gate's output where the database
# still has it. The sign-off equivalence check proves the result.
set functional [dict create]
if {[info exists ::env(ECO_MATCH_FILE)] && $::env(ECO_MATCH_FILE) ne ""} {
    set channel [open $::env(ECO_MATCH_FILE)]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#"} continue
        set words [split $line \t]
        dict set functional [lindex $words 0] [lrange $words 1 end]
    }
    close $channel
}
set functional_hits 0
proc functional_net {net} {
    if {![dict exists $::functional $net]} { return "" }
    foreach candidate [dict get $::functional $net] {
        set slash [string last / $candidate]
        set inst [[ord::get_db_block] findInst [string range $candidate 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        incr ::functional_hits
        return [[$iterm getNet] getName]
    }
    return ""
}

proc map_cone_net {net} {
    if {[dict exists $::mapped $net]} { return [dict get $::mapped $net] }
    set found [functional_net $net]
    if {$found ne ""} {
        dict set ::mapped $net $found
        return $found
    }
    lassign [dict get $::netlist::new::drivers $net] cell pin
    set master [netlist_master new $cell]
    set base [function_of $master]
    set inputs {}
    set complete 1
    foreach {input_pin input_net} [dict get $::netlist::new::pins $cell] {
        if {[dict exists $::netlist::new::outputs $master/$input_pin]} continue
        set target [map_cone_net $input_net]
        if {$target eq ""} {
            set complete 0
        } else {
            lappend inputs $input_pin=[canonical_net $target]
            set buffered $target
        }
    }
    set result ""
    if {$complete && $base eq "BUF"} {
        set result $buffered
        dict set ::transparent $net $cell
    } elseif {$complete && [dict exists $::release_gates [gate_key $base $inputs]]} {
        set result [lindex [dict get $::release_gates [gate_key $base $inputs]] 1]
    }
    if {$result eq ""} { dict set ::copied $cell 1 }
    dict set ::mapped $net $result
    return $result
}
foreach register [concat $added_registers $rewired_registers] {
    map_cone_net [netlist_pin_net new $register D]
}
set reused [expr {[llength $cone_cells] - [dict size $copied]}]
puts "eco1: $reused cone cells are release logic or buffers of it, [dict size $copied] copied; $functional_hits nets taken from release gates of the same function"

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------

set added_cells {}
foreach cell [lsort [dict keys $copied]] {
    set name [eco_name cell $cell]
    eco_add_cell $name [netlist_master new $cell]
    lappend added_cells $name
    foreach {pin net} [dict get $::netlist::new::pins $cell] {
        if {[dict exists $::netlist::new::outputs [netlist_master new $cell]/$pin]} {
            set net_name [eco_name net $net]
            eco_add_net $net_name
            dict set mapped $net $net_name
        }
    }
}
# A copied gate that the patched netlist feeds through a buffer of release
# logic gets a copy of that buffer, so that its load stays off the release
# net. Tied straight onto the release nets, the new loads gave one pointer
# register's QN a fanout of 59 and a slew of 585 ps at the slow corner.
proc connection_net {net} {
    if {![dict exists $::transparent $net]} {
        if {![dict exists $::mapped $net] || [dict get $::mapped $net] eq ""} {
            error "eco1: net $net has no database net"
        }
        return [dict get $::mapped $net]
    }
    set cell [dict get $::transparent $net]
    set name [eco_name cell $cell]
    set output [eco_name net $net]
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        set input [connection_net [netlist_pin_net new $cell A]]
        eco_add_cell $name [netlist_master new $cell]
        eco_add_net $output
        eco_connect $name Y $output
        connect_new_load $name A $input
        lappend ::added_cells $name
    }
    return $output
}

# New loads on release nets wait until every one is known; see below.
set release_loads [dict create]
proc connect_new_load {name pin target} {
    if {[string match eco1_* $target]} {
        eco_connect $name $pin $target
    } else {
        dict lappend ::release_loads $target [list $name $pin]
    }
}

foreach cell [lsort [dict keys $copied]] {
    set name [eco_name cell $cell]
    foreach {pin net} [dict get $::netlist::new::pins $cell] {
        if {[dict exists $::netlist::new::outputs [netlist_master new $cell]/$pin]} {
            eco_connect $name $pin [dict get $mapped $net]
        } else {
            connect_new_load $name $pin [connection_net $net]
        }
    }
}

# ----------------------------------------------------------------------------
# D pins
# ----------------------------------------------------------------------------

# A rewired register whose new D logic is wholly release logic on its own D
# net keeps its connection.
set old_d_nets {}
set unchanged 0
foreach register [concat $added_registers $rewired_registers] {
    set name [database_name $register]
    set d_net [netlist_pin_net new $register D]
    if {$register in $rewired_registers} {
        set old [[[find_inst $name] findITerm D] getNet]
        set same [dict get $mapped $d_net]
        if {$old ne "NULL" && $same ne "" && [canonical_net [$old getName]] eq [canonical_net $same]} {
            incr unchanged
            continue
        }
        if {$old ne "NULL"} {
            lappend old_d_nets [$old getName]
            eco_disconnect $name D
        }
    }
    connect_new_load $name D [connection_net $d_net]
}
puts "eco1: $unchanged rewired registers keep their release D logic"

# A release net that takes two or more new loads drives them through one
# new buffer beside its driver, so that the release gate sees a single short
# new load. Reused gates and registers on the release's setup paths
# otherwise took up to eight new loads each, some 20 um away (slow setup
# -89.7 ps at the routed patch, on a pointer compare that the read path
# shares).
set isolated [dict create]
dict for {target loads} [lsort -stride 2 $release_loads] {
    if {[llength $loads] < 2} {
        eco_connect {*}[lindex $loads 0] $target
        continue
    }
    set name [eco_name cell iso_$target]
    set output [eco_name net iso_$target]
    eco_add_cell $name BUFx2_ASAP7_75t_L
    eco_add_net $output
    eco_connect $name A $target
    eco_connect $name Y $output
    lappend added_cells $name
    dict set isolated $name $target
    foreach load $loads {
        eco_connect {*}$load $output
    }
}
puts "eco1: [dict size $isolated] release nets drive their new loads through a buffer"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# The release's D logic of the rewired registers goes where nothing reads
# it any more, net by net from the old D nets back. Registers, macros,
# clock gates, the clock tree and cells of the physical kinds stay, and so
# does every cell that still drives a load.
proc is_removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock] || [$master isSequential]} { return 0 }
    if {[$master findMTerm GCLK] ne "NULL"} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK"} { return 0 }
        if {[$iterm isOutputSignal] && [load_count $net] > 0} { return 0 }
    }
    return 1
}

set removed_cells {}
set removed_nets {}
set queue [lsort -unique $old_d_nets]
while {[llength $queue]} {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [load_count $net] > 0} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![is_removable $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
        eco_remove_cell [$inst getName]
        lappend queue {*}[lsort -unique $inputs]
    }
    if {[llength [$net getITerms]] == 0} {
        lappend removed_nets $name
        eco_remove_net $name
    }
}

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each new cell goes to the centroid of the pins it connects to: the driver
# of each input and the loads of each output. New neighbours count with
# their place from the previous pass, and the passes repeat until the
# cones, some ten levels deep, have settled.
set new_cells [lsort [concat $added_cells [lmap register $added_registers {database_name $register}]]]
set is_new [dict create]
foreach name $new_cells { dict set is_new $name 1 }
set place [dict create]

proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::is_new [$inst getName]]} {
        if {[dict exists $::place [$inst getName]]} { return [dict get $::place [$inst getName]] }
        return ""
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}
proc port_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {SE SI}} continue
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            if {$driver ne ""} {
                lappend points [pin_point $driver]
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { lappend points [port_point $bterm] }
            }
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend points [pin_point $load] }
            }
            foreach bterm [$net getBTerms] {
                lappend points [port_point $bterm]
            }
        }
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach point $points {
        if {$point eq ""} continue
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { return "" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Buffers that shield a release net stand at that net's driver.
set fixed [dict create]
dict for {name target} $isolated {
    set net [find_net $target]
    set driver [driver_of $net]
    if {$driver ne ""} {
        dict set fixed $name [pin_point $driver]
    } else {
        dict set fixed $name [port_point [lindex [$net getBTerms] 0]]
    }
}

for {set pass 0} {$pass < 40} {incr pass} {
    set next $fixed
    foreach name $new_cells {
        if {[dict exists $fixed $name]} continue
        set point [centroid [find_inst $name]]
        if {$point ne ""} { dict set next $name $point }
    }
    set place $next
}
foreach name $new_cells {
    if {![dict exists $place $name]} { error "eco1: $name has no placed neighbour" }
    eco_place_cell $name {*}[dict get $place $name]
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Each new register takes the nearest leaf of its own clock's free tree: a
# net that a tree buffer drives, that clocks registers and feeds no further
# buffer or gate, and that is reached from the clock port through buffers
# and inverters alone. A leaf takes new registers only while it clocks no
# more registers than the fullest leaf of that clock did before.
proc is_tree_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_register_master {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

proc free_leaves {port} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set registers {}
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register_master [$inst getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            } elseif {[is_tree_buffer $inst]} {
                incr others
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } else {
                incr others
            }
        }
        set driver [driver_of $net]
        if {[llength $registers] && !$others && $driver ne "" && [is_tree_buffer [$driver getInst]]} {
            set sum_x 0
            set sum_y 0
            foreach iterm $registers {
                lassign [pin_point $iterm] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $registers]
            lappend leaves [list [$net getName] [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
        }
    }
    return [lsort -index 0 $leaves]
}

set leaves_of [dict create]
set leaf_limit [dict create]
set leaf_load [dict create]
foreach register $added_registers {
    set port [netlist_pin_net new $register CLK]
    if {![dict exists $leaves_of $port]} {
        if {[$block findBTerm $port] eq "NULL"} { error "eco1: $register is clocked by $port, not by a clock port" }
        set leaves [free_leaves $port]
        if {![llength $leaves]} { error "eco1: clock $port has no free leaf" }
        dict set leaves_of $port $leaves
        dict set leaf_limit $port [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 3}]]
        foreach leaf $leaves { dict set leaf_load [lindex $leaf 0] [lindex $leaf 3] }
        puts "eco1: $port has [llength $leaves] free leaves of up to [dict get $leaf_limit $port] registers"
    }
    set name [database_name $register]
    lassign [dict get $place $name] x y
    set best ""
    foreach leaf [dict get $leaves_of $port] {
        lassign $leaf leaf_name leaf_x leaf_y
        if {[dict get $leaf_load $leaf_name] >= [dict get $leaf_limit $port]} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_name
            set best_distance $distance
        }
    }
    eco_connect $name CLK $best
    dict incr leaf_load $best
    puts [format "eco1: %s clocked by %s, %.1f um away" $name $best [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# SE joins the scan enable tree where the nearest release scan flop takes it.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
        lappend scan_flops [list [$inst getName] {*}[$inst getLocation]]
    }
}
set scan_flops [lsort -index 0 $scan_flops]
foreach register $added_registers {
    set name [database_name $register]
    lassign [[find_inst $name] getLocation] x y
    set best ""
    foreach flop $scan_flops {
        lassign $flop flop_name flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop_name
            set best_distance $distance
        }
    }
    eco_connect $name SE [[[[find_inst $best] findITerm SE] getNet] getName]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new register goes into a link of its own clock's chains, taken in
# name order. The release chains run each leaf's flops one after another
# (Specification, Scan and test), and a link between two flops of one leaf
# launches and captures on the same clock net. A new register therefore
# goes, by preference, between two flops of the leaf that clocks it, then
# after one, then before one, and only then elsewhere; among links of one
# rank, the one that its detour lengthens least. Linked by detour alone,
# registers went as far as 293 um from their place, into chains with room
# left, and the routed patch missed hold on four links and slew on seven
# pins. Only links between two flops are broken, so every chain keeps its
# first and last flop (the port registers, and never a synchronizer's
# first stage). A chain grows at most to the specification's bound
# (SCAN_MAX_CHAIN). The flop that followed the link takes its SI from the
# new flop's QN; SDFH has only QN, so the new flop inverts like every other.
set chains [dict create]
set chain_domain [dict create]
set listing [open $::env(ECO_START_CHAINS)]
set header [gets $listing]
while {[gets $listing line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line "\t"] chain position domain name
    if {[$block findInst $name] eq "NULL"} { error "eco1: scan flop $name of chain $chain not in the database" }
    dict lappend chains $chain $name
    dict set chain_domain $chain $domain
}
close $listing
set chain_limit $::env(SCAN_MAX_CHAIN)
puts "eco1: chains take up to $chain_limit flops"
set clock_nets [dict create]
proc clock_net_of {name} {
    if {![dict exists $::clock_nets $name]} {
        set net [[[find_inst $name] findITerm CLK] getNet]
        dict set ::clock_nets $name [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [dict get $::clock_nets $name]
}

proc flop_point {name} {
    if {[dict exists $::place $name]} { return [dict get $::place $name] }
    lassign [[find_inst $name] getLocation] x y
    return [list $x $y]
}
proc distance {a b} {
    lassign [flop_point $a] ax ay
    lassign [flop_point $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach register $added_registers {
    set name [database_name $register]
    set domain [netlist_pin_net new $register CLK]
    set leaf [clock_net_of $name]
    set best ""
    foreach chain [lsort -integer [dict keys $chains]] {
        if {[dict get $chain_domain $chain] ne $domain} continue
        set flops [dict get $chains $chain]
        if {[llength $flops] >= $chain_limit} continue
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set before [lindex $flops [expr {$index - 1}]]
            set after  [lindex $flops $index]
            set rank [expr {([clock_net_of $before] eq $leaf ? 0 : 2) + ([clock_net_of $after] eq $leaf ? 0 : 1)}]
            set detour [expr {[distance $before $name] + [distance $name $after] - [distance $before $after]}]
            if {$best eq "" || $rank < $best_rank || ($rank == $best_rank && $detour < $best_detour)} {
                set best [list $chain $index]
                set best_rank $rank
                set best_detour $detour
            }
        }
    }
    if {$best eq ""} { error "eco1: no chain of $domain can take $name" }
    lassign $best chain index
    set flops [dict get $chains $chain]
    set after [lindex $flops $index]
    set link [[[[find_inst $after] findITerm SI] getNet] getName]
    eco_disconnect $after SI
    eco_connect $name SI $link
    eco_connect $after SI [[[[find_inst $name] findITerm QN] getNet] getName]
    dict set chains $chain [linsert $flops $index $name]
    puts [format "eco1: %s in chain %d at %d, between %s and %s, rank %d, %.1f um detour" $name $chain $index \
        [lindex $flops [expr {$index - 1}]] $after $best_rank [expr {$best_detour / 1000.0}]]
}

set lines [list $header]
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    if {[string match $::env(SCAN_SYNC_PATTERN) [lindex $flops end]]} {
        error "eco1: chain $chain ends on the synchronizer stage [lindex $flops end]"
    }
    set position 0
    foreach name $flops {
        lappend lines [join [list $chain $position [dict get $chain_domain $chain] $name] "\t"]
        incr position
    }
}
write_lines [file join $out scan_chains.tsv] $lines

# ----------------------------------------------------------------------------
# Counts and checkpoint
# ----------------------------------------------------------------------------

set kinds [dict create]
foreach name $new_cells {
    dict incr kinds [[[find_inst $name] getMaster] getName]
}
puts "eco1: cells added by master"
foreach {master count} [lsort -stride 2 $kinds] {
    puts [format "    %-26s %5d" $master $count]
}
set removed_kinds [dict create]
foreach cell $removed_cells { dict incr removed_kinds [lindex $cell 1] }
puts "eco1: cells removed by master"
foreach {master count} [lsort -stride 2 $removed_kinds] {
    puts [format "    %-26s %5d" $master $count]
}
set created_nets [lsort [lmap name [dict keys $::eco_touched] {expr {[string match eco1_* $name] ? $name : [continue]}}]]
puts "eco1: [llength $new_cells] cells added ([llength $added_registers] registers), [llength $removed_cells] removed,\
    [llength $created_nets] nets created, [llength $removed_nets] removed, [dict size $::eco_touched] nets touched"

close $::patch_channel
write_db [file join $out eco1_netlist.odb]
