# ============================================================================
# eco1_round.tcl  One ECO 1 repair round on a checkpoint
# ============================================================================

# Inputs: STAGE_IN (checkpoint), ECO_SPEF (its parasitics), STAGE_OUT,
# ECO_RESULT (file to write), ECO_ROUND (name of the round's reports).

source $::env(FLOW_DIR)/corners.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
set ::clock_tree_built 1

set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
read_repair_constraints
routing_settings

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set masters_before [cell_masters $block]
set pins_before [net_pin_places $block]

# On a routed block the resizer builds its buffer trees from the global
# router's routes, and it stopped with RSZ-0074 on patched nets whose route
# it could not follow to every load (found route to 1 pins, expected 10).
# A repair step that stops so keeps what it changed until then, and the
# round goes on with the next step; the round's own timing then decides.
# Buffer removal stays off: it crashed after RSZ-0075 on the same nets, and
# an ECO keeps the release's buffers anyway.
proc repair_step {command} {
    if {![catch {tee -variable ::repair_log $command} message]} { return }
    set line [lsearch -inline [split $::repair_log \n] {*RSZ-0074*}]
    if {$line eq ""} { error $message }
    puts "eco1 round: [lrange $command 0 1] stopped ($line), its changes so far stay"
    lappend ::stopped_steps [lrange $command 0 1]
}
set stopped_steps {}

global_route -start_incremental
repair_step [list repair_design -verbose]
repair_step [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal -verbose]
repair_step [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose]

set masters_after [cell_masters $block]
set added 0
set resized 0
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne $master} {
        incr resized
    }
}
set removed 0
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} { incr removed }
}
puts "eco1 round: $added cells added, $resized resized, $removed removed"

if {$added + $resized + $removed == 0} {
    global_route -end_incremental
    write_lines $::env(ECO_RESULT) [list [list changed 0]]
    exit
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

remove_fillers
legalize_changed_cells $block $masters_before
set changed [changed_nets $pins_before [net_pin_places $block]]
lassign [route_changed_nets $block $changed $::env(ECO_ROUND)] rerouted drc edge stuck

write_db $::env(STAGE_OUT)
write_lines $::env(ECO_RESULT) [list [list changed 1 added $added resized $resized removed $removed drc $drc \
    stopped $stopped_steps rerouted $rerouted]]
