# ============================================================================
# port_timing.tcl  Setup, hold and clock-to-output at chosen block pins
# ============================================================================

# PORT_TIMING_DESIGN flat:  the final layout with its parasitics (openroad)
# PORT_TIMING_DESIGN model: the timing model in a wrapper of its own (sta)
# Both read the same constraints with their derates unset, since the model
# is written without them, and write one line per figure to PORT_TIMING_OUT.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design $::env(PORT_TIMING_DESIGN)
if {$design ni {flat model}} {
    error "port_timing: PORT_TIMING_DESIGN is '$design', not flat or model"
}
if {$design eq "flat"} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

if {$design eq "flat"} {
    set_thread_count $::env(THREADS)
    read_db $::env(CHECK_ODB)
    read_spef $::env(CHECK_SPEF)
} else {
    # The late model serves max analysis and the early one min analysis, as
    # the integration notes tell the top level to read them.
    read_liberty -max $::env(MODEL_LIB)
    read_liberty -min $::env(MODEL_EARLY_LIB)
    set cell {}
    foreach candidate [get_lib_cells -quiet */spu] {
        if {![string match *_early [get_name [$candidate liberty_library]]]} { lappend cell $candidate }
    }
    if {[llength $cell] != 1} { error "port_timing: $::env(MODEL_LIB) holds no cell spu" }
    set library [get_name [$cell liberty_library]]

    # The wrapper's ports are the model's pins, connected one to one.
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [$port name]
        set direction [get_property [get_lib_pins $library/spu/$name] direction]
        set range ""
        if {[$port is_bus]} {
            set indices {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> index
                lappend indices $index
            }
            $members finish
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend names $name
        lappend declarations "  $direction $range$name;"
    }
    $ports finish
    set wrapper [file rootname $::env(PORT_TIMING_OUT)].v
    set stream [open $wrapper w]
    puts $stream "module spu_wrapper ([join $names {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "  spu u_spu ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design spu_wrapper
}

# Both timings drive each input pin as the models were written: without the
# constraints' driving cell and with the slew that it gives the pin. The
# driving cell would add a top-level timer's lumped-load delay into the pin
# net, which the models cannot hold and the integration notes give apart.
proc set_driving_cell {args} {}

set mode $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) spu_${mode}.sdc]
read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]
source $::env(PORT_SLEWS)
# The layout in shift mode is timed as the shift models are written.
if {$design eq "flat" && $mode eq "shift"} {
    source flow/shift_mode.tcl
}
unset_timing_derate

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------

set groups {
    video_in  {vid_in_valid vid_in_sof vid_in_eol vid_in_y[0] vid_in_cb[5] vid_in_cr[9]}
    video_out {vid_out_valid vid_out_sof vid_out_eol vid_out_y[0] vid_out_cb[5] vid_out_cr[9]}
    stream    {s_axis_tvalid s_axis_tlast s_axis_tdata[0] s_axis_tdata[127] s_axis_tready}
    registers {s_axil_awvalid s_axil_awaddr[2] s_axil_wvalid s_axil_wdata[0] s_axil_wdata[31]
               s_axil_wstrb[3] s_axil_bready s_axil_arvalid s_axil_araddr[11] s_axil_rready
               s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid
               s_axil_rdata[0] s_axil_rdata[31]}
    irq       {irq}
    scan      {scan_in[0] scan_in[15] scan_out[0] scan_out[15]}
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# {group port clock edge figure transition} -> ps, the worst over paths
array set figures {}

proc record {key value worst} {
    if {![info exists ::figures($key)]} {
        set ::figures($key) $value
    } else {
        set ::figures($key) [tcl::mathfunc::$worst $::figures($key) $value]
    }
}

# Clock-to-output: each register-launched arrival at the pin, from its clock
# edge at the clock source. The latest meets the late model's arc and the
# earliest the early model's.
proc output_figures {group port} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
        foreach {side figure} {max clock_to_output_max min clock_to_output_min} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[regexp {crpr_pin null|Filter} $tag]} continue
                if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) clk_src} $tag -> clock mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set value [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
                record [list $group [get_full_name $port] $clock $edge $figure $transition] $value $side
            }
            $paths finish
        }
    }
}

# Setup and hold: for each register that the pin reaches, the data delay from
# the pin's input delay, against the capture clock's delay from its source
# and the register's own check, as write_timing_model forms them.
proc input_figures {group port} {
    foreach transition {rise fall} {
        foreach {side figure} {max setup min hold} {
            set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_output_delay] || [$end is_path_delay]} {
                    error "port_timing: [get_full_name $port] reaches an output or a path delay, which this check does not compare"
                }
                # The points' arrivals leave out the launch edge's offset,
                # which a path between two clocks carries.
                set points [get_property $end points]
                set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
                set margin [sta::time_sta_ui [$end margin]]
                set edge [$end target_clk_edge]
                set clock [get_name [$edge clock]]
                set edge_name [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
                set value [expr {$side eq "max" ? $data - $clock_delay + $margin : $clock_delay - $data + $margin}]
                record [list $group [get_full_name $port] $clock $edge_name $figure $transition] $value max
            }
        }
    }
}

# The arrivals at the outputs are read from the graph, so the search runs
# first.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach {group names} $groups {
    foreach name $names {
        set port [get_ports -quiet $name]
        if {$port eq ""} { error "port_timing: no port $name" }
        if {[get_property $port direction] eq "output"} { output_figures $group $port }
    }
}
foreach {group names} $groups {
    foreach name $names {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} { input_figures $group $port }
    }
}

set output [open $::env(PORT_TIMING_OUT) w]
puts $output "group\tport\tclock\tedge\tfigure\ttransition\tps"
foreach key [lsort [array names figures]] {
    puts $output "[join $key \t]\t[format %.3f $figures($key)]"
}
close $output
puts "port_timing: $design, mode $mode, [array size figures] figures"
