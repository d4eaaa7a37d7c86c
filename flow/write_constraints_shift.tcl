# ============================================================================
# write_constraints_shift.tcl  Shift view with every register clocked
# ============================================================================

if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "shift"} {
    error "write_constraints_shift.tcl writes the shift view only, not $::env(VIEW_MODE)"
}

set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints as the shift timing models read them
# ----------------------------------------------------------------------------

# The port budgets resolve to delays against a reference register of the
# built tree, so the written file stands without the project's procedures.
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) spu_shift.sdc]
read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]

# OpenSTA passes only the falling edge through an ICG whose SE is held at 1,
# so scan_en moves from the port to the scan flops' own SE pins, as the flow
# holds it for the shift timing models.
source [file join $::env(FLOW_DIR) shift_mode.tcl]

set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enables] == 0 || [llength $gate_enables] == 0} {
    error "no scan flop or clock gate found ([llength $scan_enables] SE pins of SDFH cells, [llength $gate_enables] of ICG cells)"
}

set written $::env(STAGE_OUT).tmp
write_sdc -no_timestamp -digits 2 $written
set source [open $written r]
set lines [split [read $source] "\n"]
close $source
file delete $written

# ----------------------------------------------------------------------------
# Commands of the written file
# ----------------------------------------------------------------------------

set commands {}
set command ""
foreach line $lines {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command "\n"
        continue
    }
    lappend commands $command
    set command ""
}
if {$command ne ""} {
    lappend commands $command
}

# ----------------------------------------------------------------------------
# Reasons of the exceptions
# ----------------------------------------------------------------------------

# Each exception that write_sdc gives must match exactly one entry, and each
# entry exactly one exception, or no view is written.
set reasons {
    {^set_max_delay .*-to \[get_clocks \{clk_pix\}\]}
    {The FIFO words are read in clk_pix only once the synchronized write
     pointer shows them written. One pixel period bounds their skew.}
    {^set_false_path -hold.*-to \[get_clocks \{clk_pix\}\]}
    {A FIFO word is held stable while clk_pix reads it, so no hold check
     applies.}
    {^set_max_delay .*-to \[list \[get_cells \{u_stream_fifo\.u_write_gray_sync\.stage1}
    {The write pointer's Gray code reaches clk_pix asynchronously. One pixel
     period bounds the skew between its bits.}
    {^set_false_path -hold.*-to \[list \[get_cells \{u_stream_fifo\.u_write_gray_sync\.stage1}
    {The write pointer's Gray code ends in a synchronizer, so no hold check
     applies.}
    {^set_max_delay .*-to \[list \[get_cells \{u_stream_fifo\.u_read_gray_sync\.stage1}
    {The read pointer's Gray code reaches clk_fab asynchronously. One pixel
     period bounds the skew between its bits.}
    {^set_false_path -hold.*-to \[list \[get_cells \{u_stream_fifo\.u_read_gray_sync\.stage1}
    {The read pointer's Gray code ends in a synchronizer, so no hold check
     applies.}
}
set exception_pattern {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_disable_timing|set_clock_groups|set_clock_gating_check|set_data_check|set_disable_clock_gating_check|group_path|create_generated_clock)\M}

proc comment {text} {
    set words [regexp -all -inline {\S+} $text]
    set lines {}
    set line "#"
    foreach word $words {
        if {[string length "$line $word"] > 78} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# write_sdc gives one line a pin. They are joined into one command under
# one reason, and must be the SDFH cells' SE pins and test_mode alone.
set scan_enable_names [lsort [lmap pin $scan_enables {get_full_name $pin}]]
set case_pins {}
set case_ports {}
foreach command $commands {
    if {![string match "set_case_analysis *" $command]} continue
    if {[regexp {^set_case_analysis 1 \[get_pins \{([^\}]+)\}\]$} $command -> name]} {
        lappend case_pins $name
    } elseif {[regexp {^set_case_analysis 1 \[get_ports \{([^\}]+)\}\]$} $command -> name]} {
        lappend case_ports $name
    } else {
        error "unexpected case analysis in the written constraints: $command"
    }
}
if {$case_ports ne "test_mode"} {
    error "case analysis on ports {$case_ports}, where only test_mode is held at the port"
}
if {[lsort $case_pins] ne $scan_enable_names} {
    error "case analysis on [llength $case_pins] pins, which are not the [llength $scan_enable_names] SE pins of the scan flops"
}

set test_pins [comment "Shift mode: the reset pins bypass the reset synchronizers."]
append test_pins "\nset_case_analysis 1 \[get_ports {test_mode}\]\n"
append test_pins [comment "Shift mode: every SDFH takes SI. scan_en is held at 1 on the scan\
    flops' SE pins and left free at the port and at the [llength $gate_enables] ICG cells' SE\
    pins. With SE a constant 1, OpenSTA disables the gate's unconditional CLK to GCLK arc, the\
    only one that passes a rising edge, and every register behind the gate is left without\
    its clock. Each gate is open in shift all the same, and the paths from scan_en to the\
    gates' SE pins stay timed."]
set joined [lmap name $case_pins {format {[get_pins {%s}]} $name}]
append test_pins "\nset_case_analysis 1 \[list [join $joined "\\\n           "]\]"

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

set used [dict create]
set body {}
set test_pins_placed 0
foreach command $commands {
    if {[string match "set_case_analysis *" $command]} {
        if {!$test_pins_placed} {
            lappend body $test_pins
            set test_pins_placed 1
        }
        continue
    }
    if {[regexp $exception_pattern $command]} {
        set flat [string map [list "\\\n" " "] $command]
        set matched {}
        foreach {pattern reason} $reasons {
            if {[regexp $pattern $flat]} {
                lappend matched $pattern
                set text $reason
            }
        }
        if {[llength $matched] != 1} {
            error "exception with [llength $matched] reasons: [string range $flat 0 200]"
        }
        dict incr used [lindex $matched 0]
        lappend body [comment $text]
    }
    lappend body $command
}
foreach {pattern reason} $reasons {
    if {![dict exists $used $pattern] || [dict get $used $pattern] != 1} {
        error "reason matched [expr {[dict exists $used $pattern] ? [dict get $used $pattern] : 0}] exceptions: $pattern"
    }
}

set output [open $::env(STAGE_OUT) w]
puts $output "# spu_shift.sdc  written by flow/write_constraints_shift.tcl from constraints/spu_shift.sdc"
puts $output "# and constraints/spu.sdc on the final layout of design commit $::env(DESIGN_COMMIT); times in ps, loads in fF"
puts -nonewline $output [join $body "\n"]
close $output
