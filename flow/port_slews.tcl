# ============================================================================
# port_slews.tcl  Slew of the constraints' driver at each input
# ============================================================================

set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(VIEW_SPEF)

# Every mode drives the inputs with the same cell, so the functional
# constraints serve for both.
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) spu_func.sdc]
read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]

set output [open $::env(STAGE_OUT) w]
puts $output "# [file tail $::env(STAGE_OUT)]  written by flow/port_slews.tcl"
set count 0
foreach port [get_ports -filter "direction == input"] {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    foreach side {max min} {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_${side}_${edge}]
            puts $output [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $side $slew $name]
        }
    }
    incr count
}
close $output
puts "port_slews: $count inputs"
