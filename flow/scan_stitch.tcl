# ============================================================================
# scan_stitch.tcl  Scan chains by location within each clock domain
# ============================================================================

# Sourced by the global placement stage once cells have their places.

set block [ord::get_db_block]
set clock_ports {clk_pix clk_axil clk_fab}
set max_chain   $::env(SCAN_MAX_CHAIN)
set chain_ports $::env(SCAN_CHAINS)
set sync_first  $::env(SCAN_SYNC_PATTERN)

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# A flop's clock net is followed back through clock gates, buffers and
# inverters to its clock port. Anything else on the way is an error.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port ni $clock_ports} {
        puts stderr "scan_stitch: [$inst getName] is clocked from '$port', not from a clock port"
        exit 1
    }
    dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Order by location and cut into chains
# ----------------------------------------------------------------------------

# Flops are ordered along a serpentine of 5.4 um bands, bottom to top, and
# the order is cut into equal chains of at most max_chain flops, so each
# chain covers a compact patch of its domain.
set band [expr {round(5.4 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Each domain gets the fewest chains that keep to max_chain, and every spare
# scan port then goes to the domain whose chains are longest, so that all
# ports carry a chain and the shift takes as few cycles as possible.
set pieces_of [dict create]
set used 0
foreach domain $clock_ports {
    if {![dict exists $domains $domain]} continue
    set count [llength [dict get $domains $domain]]
    dict set pieces_of $domain [expr {($count + $max_chain - 1) / $max_chain}]
    incr used [dict get $pieces_of $domain]
}
while {$used < $chain_ports} {
    set longest ""
    set longest_length 0
    dict for {domain pieces} $pieces_of {
        set length [expr {double([llength [dict get $domains $domain]]) / $pieces}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr pieces_of $longest
    incr used
}

set chains {}
foreach domain $clock_ports {
    if {![dict exists $domains $domain]} continue
    set flops [serpentine [dict get $domains $domain] $band]
    set count [llength $flops]
    set pieces [dict get $pieces_of $domain]
    set start 0
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set end [expr {($count * ($piece + 1)) / $pieces}]
        set chain [lrange $flops $start [expr {$end - 1}]]
        set start $end

        # A chain must not end on a synchronizer's first stage, whose output
        # would then also drive the scan-out port. The last other flop of
        # the chain moves to its end instead.
        for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
            if {![string match $sync_first [[lindex $chain $index] getName]]} break
        }
        if {$index < 0} {
            puts stderr "scan_stitch: a chain of $domain holds only synchronizer first stages"
            exit 1
        }
        set last [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $last]]
        lappend chains [list $domain $chain]
    }
}
if {[llength $chains] > $chain_ports} {
    puts stderr "scan_stitch: [llength $chains] chains needed, $chain_ports scan ports"
    exit 1
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# scan_in[i] feeds the first flop's SI, each QN feeds the next SI, and the
# last QN drives scan_out[i]. SDFH has only QN, so the data inverts at
# every flop. The RTL ties scan_out low; that tie is cut here.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts stderr "scan_stitch: no port $name"
        exit 1
    }
    return $bterm
}

set listing [open $::env(SCAN_CHAIN_FILE) w]
puts $listing "chain\tposition\tdomain\tinstance"
set index 0
foreach entry $chains {
    lassign $entry domain chain
    set in_port  [port_net "scan_in\[$index\]"]
    set out_port [port_net "scan_out\[$index\]"]

    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $in_net
    }
    set previous $in_net
    set position 0
    foreach flop $chain {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
            $qn connect $previous
        }
        puts $listing "$index\t$position\t$domain\t[$flop getName]"
        incr position
    }
    $out_port disconnect
    $out_port connect $previous
    puts [format "scan_stitch: chain %2d  %-8s %4d flops  %s -> %s" $index $domain [llength $chain] [$in_port getName] [$out_port getName]]
    incr index
}
close $listing

# Ports of unused chains keep their tie, or stay open for an input.
puts "scan_stitch: [llength $chains] chains of $chain_ports, list in $::env(SCAN_CHAIN_FILE)"
