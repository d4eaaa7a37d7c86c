# ============================================================================
# eco1_common.tcl  Patch log, legalization and routing for ECO 1
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# Every edit goes through these procedures. The netlist stage writes each
# call into the patch file, and the placement stage replays that file after
# global_route -start_incremental, because the router reroutes only the nets
# whose pins change inside its own session. Each net that an edit touches
# is kept in ::eco_touched.
set ::eco_touched [dict create]

proc patch_log {args} {
    if {[info exists ::patch_channel]} {
        puts $::patch_channel [list {*}$args]
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco_add_cell {name master} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} { error "eco: no master $master" }
    odb::dbInst_create $block $db_master $name
    patch_log eco_add_cell $name $master
}

proc eco_add_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block $name
    dict set ::eco_touched $name 1
    patch_log eco_add_net $name
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { error "eco: $inst_name/$pin is connected already" }
    $iterm connect [find_net $net_name]
    dict set ::eco_touched $net_name 1
    patch_log eco_connect $inst_name $pin $net_name
}

proc eco_disconnect {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
    dict set ::eco_touched [$net getName] 1
    $iterm disconnect
    patch_log eco_disconnect $inst_name $pin
}

proc eco_remove_cell {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
    }
    odb::dbInst_destroy $inst
    patch_log eco_remove_cell $name
}

proc eco_remove_net {name} {
    odb::dbNet_destroy [find_net $name]
    dict unset ::eco_touched $name
    patch_log eco_remove_net $name
}

# x and y are the cell's centre in database units.
proc eco_place_cell {name x y} {
    set inst [find_inst $name]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    patch_log eco_place_cell $name $x $y
}

# ----------------------------------------------------------------------------
# Net records
# ----------------------------------------------------------------------------

proc is_physical_master {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Each signal net's pins, with the master and place of their cells
proc net_pin_places {block} {
    set places [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

proc changed_nets {before after} {
    set names {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every cell that the stage found in place is locked, so that only new and
# resized cells move; each keeps its own status again afterwards.
proc legalize_changed_cells {block kept_masters} {
    set statuses [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $kept_masters $name]} continue
        if {[dict get $kept_masters $name] ne [[$inst getMaster] getName]} continue
        dict set statuses $name [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

# Masters of every cell but fill, by name
proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

proc routing_settings {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# The router splits its wires on the edges of the global-routing cells. Read
# back from the database, a wire that ends there with no extension leaves its
# pin without an access point inside the router's window, and the route
# stops with DRT-1231 on nets that did not change. Those nets are routed
# again as well (the same search as the release's ECO stage).
proc nets_ending_on_gcell_edges {block} {
    set grid [$block getGCellGrid]
    set columns [dict create]
    foreach x [$grid getGridX] { dict set columns $x 1 }
    set rows [dict create]
    foreach y [$grid getGridY] { dict set rows $y 1 }
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint_ext] x y extension
            if {$extension == 0 && ([dict exists $columns $x] || [dict exists $rows $y])} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Signal nets of the pins and ports that the router's DRT-1231 lines name
proc nets_without_access {block route_log} {
    set nets {}
    foreach line [lsearch -all -inline [split $route_log \n] *DRT-1231*] {
        foreach word [split $line] {
            set word [string trimright $word .,:;]
            set net NULL
            if {[string first / $word] > 0} {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            } elseif {[set bterm [$block findBTerm $word]] ne "NULL"} {
                set net [$bterm getNet]
            }
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Wires of the named nets and of the nets ending on gcell edges removed,
# global route closed, fill put back, detailed route. Returns the names of
# the nets routed again and the router's violation count.
proc route_changed_nets {block names report_name} {
    set touched {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
    }
    destroy_wires $touched
    set edge_nets [nets_ending_on_gcell_edges $block]
    destroy_wires $edge_nets
    puts "eco: wires of [llength $touched] changed nets and [llength $edge_nets] nets ending on gcell edges removed"
    global_route -end_incremental -congestion_report_file [stage_report ${report_name}_congestion.rpt]

    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect

    # A pin of a net that kept its wires can still stop the router with
    # DRT-1231. That net loses its wires too, and the route starts again.
    set stuck {}
    set attempts 0
    while {[catch {tee -variable route_log \
            [list detailed_route -output_drc [stage_report ${report_name}_drc.rpt] -verbose 1]} route_error]} {
        set nets [nets_without_access $block $route_log]
        if {![string match *DRT-1231* $route_error] || [llength $nets] == 0 || [incr attempts] > 2} {
            error "eco: detailed route failed ($route_error)"
        }
        destroy_wires $nets
        lappend stuck {*}$nets
        puts "eco: DRT-1231, wires of [llength $nets] more nets removed, routing again"
    }
    set drc [drt::detailed_route_num_drvs]
    check_antennas -report_file [stage_report ${report_name}_antennas.rpt]
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets after the detailed route"
    }
    global_connect
    set rerouted [lsort -unique [lmap net [concat $touched $edge_nets $stuck] {$net getName}]]
    puts "eco: [llength $rerouted] nets routed again ([llength $edge_nets] on gcell edges, [llength $stuck] for DRT-1231), $drc DRC"
    return [list $rerouted $drc [llength $edge_nets] [llength $stuck]]
}

proc write_lines {path lines} {
    set channel [open $path w]
    foreach line $lines { puts $channel $line }
    close $channel
}
