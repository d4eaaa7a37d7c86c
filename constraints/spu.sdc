# ============================================================================
# spu.sdc  Ports, derates, resets and crossings for every mode
# ============================================================================

# Read after spu_func.sdc or spu_shift.sdc, which create the clocks, hold the
# test pins and fill port_budget. Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they take 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set pix  [at_mean_arrival clk_pix]
set axil [at_mean_arrival clk_axil]
set fab  [at_mean_arrival clk_fab]

# Video, clk_pix
set video_in  [get_ports {vid_in_valid vid_in_sof vid_in_eol vid_in_y[*] vid_in_cb[*] vid_in_cr[*]}]
set video_out [get_ports {vid_out_valid vid_out_sof vid_out_eol vid_out_y[*] vid_out_cb[*] vid_out_cr[*]}]
set_input_delay  {*}$pix -max $port_budget(video_in)  $video_in
set_input_delay  {*}$pix -min 0                       $video_in
set_output_delay {*}$pix -max $port_budget(video_out) $video_out
set_output_delay {*}$pix -min 0                       $video_out

# Object stream, clk_fab
set stream_in  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set stream_out [get_ports s_axis_tready]
set_input_delay  {*}$fab -max $port_budget(stream_in)  $stream_in
set_input_delay  {*}$fab -min 0                        $stream_in
set_output_delay {*}$fab -max $port_budget(stream_out) $stream_out
set_output_delay {*}$fab -min 0                        $stream_out

# Registers and interrupt, clk_axil
set registers_in [get_ports {
    s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*]
    s_axil_wvalid  s_axil_wdata[*]  s_axil_wstrb[*]
    s_axil_bready
    s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*]
    s_axil_rready
}]
set registers_out [get_ports {
    s_axil_awready s_axil_wready
    s_axil_bvalid  s_axil_bresp[*]
    s_axil_arready
    s_axil_rvalid  s_axil_rdata[*] s_axil_rresp[*]
}]
set_input_delay  {*}$axil -max $port_budget(registers_in)  $registers_in
set_input_delay  {*}$axil -min 0                           $registers_in
set_output_delay {*}$axil -max $port_budget(registers_out) $registers_out
set_output_delay {*}$axil -min 0                           $registers_out
set_output_delay {*}$axil -max $port_budget(irq)           [get_ports irq]
set_output_delay {*}$axil -min 0                           [get_ports irq]

# Test enables, timed against clk_pix
set test_in [get_ports {test_mode scan_en}]
set_input_delay {*}$pix -max $port_budget(test_in) $test_in
set_input_delay {*}$pix -min 0                     $test_in

# Each scan port takes the clock of the chain that it starts or ends. The
# chain's register is found through the port's fanin or fanout, and its clock
# pin is traced back through buffers and clock gates to a clock port. A port
# that reaches no register yet (chains not stitched) is timed against clk_pix.
proc clock_port_of {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} { return [get_full_name $port] }
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return "" }
        set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == CLK || lib_pin_name == A"]
        if {[llength $pin] != 1} { return "" }
    }
    return ""
}

proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set registers [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
        set registers [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach register $registers {
        set clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin] != 1} continue
        set name [clock_port_of $clock_pin]
        if {$name in {clk_pix clk_axil clk_fab}} { return $name }
    }
    return clk_pix
}

set references [dict create clk_pix $pix clk_axil $axil clk_fab $fab]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set reference [dict get $references [chain_clock $port]]
    if {[get_property $port direction] eq "input"} {
        set_input_delay  {*}$reference -max $port_budget(test_in)  $port
        set_input_delay  {*}$reference -min 0                      $port
    } else {
        set_output_delay {*}$reference -max $port_budget(test_out) $port
        set_output_delay {*}$reference -min 0                      $port
    }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In functional mode the resets assert asynchronously. In shift mode the
# tester holds them like any other input, and each is timed against its own
# clock with the shift budget.
if {$port_budget(reset) eq "asynchronous"} {
    set resets [get_ports {rst_pix_n rst_axil_n rst_fab_n}]
    # Reset assertion is asynchronous, so one pixel period bounds each reset.
    set_max_delay 930 -ignore_clock_latency -from $resets
    # Reset release passes through the reset synchronizers, so no hold check applies.
    set_false_path -hold -from $resets
} else {
    foreach {port reference} [list rst_pix_n $pix rst_axil_n $axil rst_fab_n $fab] {
        set_input_delay {*}$reference -max $port_budget(reset) [get_ports $port]
        set_input_delay {*}$reference -min 0                   [get_ports $port]
    }
}

# ----------------------------------------------------------------------------
# Crossings between clk_fab and clk_pix
# ----------------------------------------------------------------------------

# The crossings are found by RTL name. The Gray pointers are bounded at
# their synchronizers' first stages, from the other clock's registers,
# because synthesis merges a Gray code's top bit with the binary pointer's;
# the synchronizers' own reset and scan paths, and in shift mode the reset
# pins, stay timed. The FIFO words are
# bounded from their registers into clk_pix. Each domain's reset reaches the
# other domains through reset synchronizers of their own, straight from the
# reset pins, which the bound above already covers.
set write_gray_sync [get_cells {u_stream_fifo.u_write_gray_sync.stage1*}]
set read_gray_sync  [get_cells {u_stream_fifo.u_read_gray_sync.stage1*}]
set fifo_words      [get_cells {u_stream_fifo.g_entry*entry_word*}]
set fab_registers   [all_registers -clock clk_fab]
set pix_registers   [all_registers -clock clk_pix]

# The write pointer's Gray code reaches clk_pix asynchronously; one pixel
# period bounds the skew between its bits.
set_max_delay 930 -ignore_clock_latency -from $fab_registers -to $write_gray_sync
# It ends in a synchronizer, so no hold check applies.
set_false_path -hold -from $fab_registers -to $write_gray_sync

# The FIFO words are read in clk_pix only once the synchronized write pointer
# shows them written; one pixel period bounds their skew.
set_max_delay 930 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_pix]
# A word is held stable while it is read, so no hold check applies.
set_false_path -hold -from $fifo_words -to [get_clocks clk_pix]

# The read pointer's Gray code reaches clk_fab asynchronously; one pixel
# period bounds the skew between its bits.
set_max_delay 930 -ignore_clock_latency -from $pix_registers -to $read_gray_sync
# It ends in a synchronizer, so no hold check applies.
set_false_path -hold -from $pix_registers -to $read_gray_sync
