# ============================================================================
# cts.tcl  Clock trees, post-tree repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
read_repair_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The kit's clock estimate is 51 ohm/um. The trees are routed on M4 to M7
# and mostly on M5, whose 19 ohm/um is taken instead.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, balanced with
# the registers only roughly. Their clock pins leave the net here and join
# the register tree after the build.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "cts: SRAM [$inst getName] has no connected clk pin"
    }
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the clock nets"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# One tree for each clock port on the bottom edge, through the clock gates.
# BUFx12 in LVT drives the sinks' slew at the slow corner.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

# Clock wires longer than 80 um get a buffer, here and once more after the
# SRAMs join the tree, which keeps the slew at every pin of the trees under
# the constraints' 80 ps at the slow corner. The default length of 151 um
# left 82 ps at an SRAM copy's input.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 80

# ----------------------------------------------------------------------------
# Tree helpers
# ----------------------------------------------------------------------------

proc is_tree_buffer {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# A clock gate has GCLK; a register is any other flop, the SRAMs aside.
proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# The clock nets that a net feeds through one buffer or inverter
proc child_nets {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_tree_buffer [$iterm getInst]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend children [$output getNet] }
        }
    }
    return $children
}

proc registers_on {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { lappend found $iterm }
    }
    return $found
}

proc gates_on {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# Nets below one clock net, through buffers and inverters only, that clock
# at least one register
proc register_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[llength [registers_on $net]]} { lappend leaves $net }
        lappend queue {*}[child_nets $net]
    }
    return $leaves
}

# Clock pins of the registers below a net, through buffers and clock gates
proc all_registers_below {net} {
    set found [registers_on $net]
    foreach child [child_nets $net] { lappend found {*}[all_registers_below $child] }
    foreach gate [gates_on $net] {
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend found {*}[all_registers_below $gated] }
    }
    return $found
}

proc mean_arrival {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            set total [expr {$total + $value}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

# count BUFx12f in series between a net's driver and its loads
proc delay_net {net count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set driver [driver_of $net]
    if {$driver ne ""} {
        lassign [[$driver getInst] getLocation] x y
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    for {set step 0} {$step < $count} {incr step} {
        set name ${prefix}_$step
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]]
}
proc port_net {port} {
    return [[[ord::get_db_block] findBTerm $port] getNet]
}

# ----------------------------------------------------------------------------
# Clock gate sizes
# ----------------------------------------------------------------------------

# Synthesis maps every gate to ICGx1, which drives a gated subtree of up to
# 16 buffers and then passes the clock 20 to 40 ps later than a free leaf,
# with a slow edge. Each gate takes the size that gives its registers the
# earliest arrival; the sizes stay out of the resizer's reach (DONT_USE), so
# that no later repair changes them again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set resized 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set output [get_pins [$inst getName]/GCLK]
    set best_size [[$inst getMaster] getName]
    set best_arrival [get_property $output arrival_max_rise]
    foreach size $gate_sizes {
        if {$size eq [[$inst getMaster] getName]} continue
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$size] 0]
        set value [get_property $output arrival_max_rise]
        if {$value < $best_arrival - 1.0} {
            set best_arrival $value
            set best_size $size
        }
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$best_size] 0]
    if {$best_size ne "ICGx1_ASAP7_75t_L"} { incr resized }
}
puts "cts: $resized clock gates sized up"

# ----------------------------------------------------------------------------
# Clock drivers
# ----------------------------------------------------------------------------

# A tree buffer or gate that drives its net's loads with a slow edge takes
# the next larger size. The tree builder gave one gated tree's root BUFx12f
# sixteen BUFx12f loads, whose inputs then saw 84 ps at the slow corner on
# the routed layout against 75 ps in the estimate, so the estimate is held
# to drive_limit_ps.
set drive_limit_ps 65.0
set larger_size {
    BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    BUFx2_ASAP7_75t_L   BUFx4f_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L  BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L   BUFx12f_ASAP7_75t_L
    ICGx1_ASAP7_75t_L   ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L   ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L   ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L   ICGx5_ASAP7_75t_L
}

proc clock_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        lappend queue {*}[child_nets $net]
        foreach gate [gates_on $net] {
            set gated [[$gate findITerm GCLK] getNet]
            if {$gated ne "NULL"} { lappend queue $gated }
        }
    }
    return $nets
}

proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {[string is double -strict $value] && $value > $worst} { set worst $value }
    }
    return $worst
}

proc strengthen_drivers {} {
    set block [ord::get_db_block]
    set upsized 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach port $::clock_ports {
            foreach net [clock_nets [port_net $port]] {
                set driver [driver_of $net]
                if {$driver eq "" || [load_slew $net] <= $::drive_limit_ps} continue
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {![dict exists $::larger_size $master]} continue
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[dict get $::larger_size $master]] 0]
                incr changed
            }
        }
        incr upsized $changed
        if {!$changed} break
    }
    puts "cts: $upsized clock drivers sized up for the slew at their loads"
}
strengthen_drivers

# ----------------------------------------------------------------------------
# Gated and free branches
# ----------------------------------------------------------------------------

# The tree builder balances the branches behind the clock gates against the
# free tree only coarsely: in an earlier layout the gated register groups of
# clk_pix spread over 130 ps at the slow corner. Each group is taken as a
# whole, the registers behind one gate or on one free leaf net, and a group
# that comes early gets BUFx2 stages ahead of its gate or leaf buffer, up to
# the arrival that most registers of its clock already have. Late groups are
# left as they are.

# Registers below a gate or on a free leaf, with the pin where stages go in
proc balance_groups {root} {
    set groups {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [driver_of $net]
        set leaf_registers [registers_on $net]
        set other_loads [expr {[llength [child_nets $net]] + [llength [gates_on $net]]}]
        if {[llength $leaf_registers] && !$other_loads && $driver ne "" && [is_tree_buffer [$driver getInst]]} {
            lappend groups [list [[$driver getInst] findITerm A] $leaf_registers]
        }
        foreach gate [gates_on $net] {
            set gated [[$gate findITerm GCLK] getNet]
            if {$gated eq "NULL"} continue
            set registers [all_registers_below $gated]
            if {[llength $registers]} { lappend groups [list [$gate findITerm CLK] $registers] }
        }
        lappend queue {*}[child_nets $net]
    }
    return $groups
}

# count BUFx2 stages in series ahead of one input pin
proc delay_pin {pin count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    lassign [[$pin getInst] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set name ${prefix}_$step
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        set feed [$pin getNet]
        $pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $pin connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set stage_ps 16.0
set balance_index 0
foreach port $clock_ports {
    set root [port_net $port]
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set groups [balance_groups $root]
        set arrivals {}
        foreach group $groups {
            foreach iterm [lindex $group 1] {
                set value [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
                if {[string is double -strict $value] && abs($value) < 1e6} { lappend arrivals $value }
            }
        }
        if {![llength $arrivals]} break
        set target [percentile $arrivals 0.8]
        set added 0
        set padded 0
        foreach group $groups {
            lassign $group pin registers
            set count [expr {int(round(($target - [mean_arrival $registers]) / $stage_ps))}]
            if {$count <= 0} continue
            delay_pin $pin $count clkbal_${balance_index}
            incr balance_index
            incr added $count
            incr padded
        }
        puts [format "cts: %s round %d, %d groups, %d registers from %.1f to %.1f ps, target %.1f ps, %d stages ahead of %d groups" \
            $port $round [llength $groups] [llength $arrivals] [percentile $arrivals 0.0] [percentile $arrivals 1.0] \
            $target $added $padded]
        if {!$added} break
    }
}

# clk_pix and clk_axil are timed as one clock domain. The earlier of the two
# trees gets stages at its root, so that their registers meet on average.
# A stage at the port also unloads the port's driver, so the gap is measured
# again after each round.
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set pix_mean  [mean_arrival [all_registers_below [port_net clk_pix]]]
    set axil_mean [mean_arrival [all_registers_below [port_net clk_axil]]]
    set count [expr {int(round(abs($pix_mean - $axil_mean) / 17.0))}]
    set earlier [expr {$pix_mean < $axil_mean ? "clk_pix" : "clk_axil"}]
    puts [format "cts: clk_pix registers at %.1f ps, clk_axil registers at %.1f ps, %d stages added to %s" \
        $pix_mean $axil_mean $count $earlier]
    if {$count == 0} break
    delay_net [port_net $earlier] $count clkdelay_${earlier}_${round}
}

# ----------------------------------------------------------------------------
# Reset synchronizers' last stages ahead of the balancing
# ----------------------------------------------------------------------------

# The last stage of each reset synchronizer drives the synchronous reset of
# its whole domain, and its fan-out paths are the longest of clk_pix: in
# run 012 every worst setup path started at u_pix_reset.stage2, launched
# 58 to 61 ps after its capture registers, since its leaf had been padded
# with the other early groups. That register is taken off its leaf and hung
# on the net above the leaf buffer and its balancing stages, so that it
# launches ahead of its loads. Its own paths are the only ones that move:
# every path from it passes at least the reset gating and a buffer tree, and
# its input comes from the synchronizer's first stage on the later leaf.
proc early_register {iterm} {
    set leaf [$iterm getNet]
    set driver [driver_of $leaf]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} { return "" }
    set net [input_net [$driver getInst]]
    while {$net ne ""} {
        set above [driver_of $net]
        if {$above eq "" || ![string match clkbal_* [[$above getInst] getName]]} break
        set net [input_net [$above getInst]]
    }
    if {$net eq "" || $net eq $leaf} { return "" }
    $iterm disconnect
    $iterm connect $net
    return [$net getName]
}

estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(RESET_LAST_STAGES) [$inst getName]] || ![is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    set before [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set net [early_register $clock_pin]
    if {$net eq ""} continue
    estimate_parasitics -placement
    set after [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    puts [format "cts: %s hung on %s, clock arrival %.1f ps, was %.1f ps" [$inst getName] $net $after $before]
}

# ----------------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM takes a copy of the leaf buffer nearest its clock pin, so that
# its 25 fF clock pin loads no register's buffer. The SRAM inputs need 50 ps
# of hold, which took most of the hold buffers of earlier layouts, so each
# SRAM is clocked up to lead_ps ahead of the registers of its leaf. An SRAM
# whose inputs then miss setup_floor_ps of setup slack gives lead back, down
# to min_lead_ps.
set lead_ps       100.0
set min_lead_ps    40.0
set setup_floor_ps 30.0
set copies {}
set index 0
dict for {name net_name} $sram_clocks {
    set inst  [$block findInst $name]
    set pin   [$inst findITerm clk]
    set root  [$block findNet $net_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [register_leaves $root] {
        set driver [driver_of $leaf]
        if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    # A clock net that reaches no register keeps the SRAM at its root.
    if {$best eq ""} {
        $pin connect $root
        puts "cts: $name clk on $net_name, which has no register tree"
        continue
    }
    set leaf_buffer [[driver_of $best] getInst]
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
    set net  [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    [$copy findITerm A] connect [input_net $leaf_buffer]
    $pin connect $net
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED

    # The head buffer drives the wire from the tree to the copy
    set head [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_head_$index]
    set head_net [odb::dbNet_create $block clknet_sram_head_$index]
    $head_net setSigType CLOCK
    [$copy findITerm A] disconnect
    [$head findITerm A] connect [input_net $leaf_buffer]
    [$head findITerm Y] connect $head_net
    [$copy findITerm A] connect $head_net
    $head setPlacementStatus PLACED
    lappend copies [list $name $head $best]
    incr index
}

# The copy stands at the SRAM's clock pin, and a head buffer beside the tree
# buffer that feeds it drives the wire between the two, so that neither the
# tree's net nor the copy sees a long branch. The head moves up one level at
# a time until the SRAM leads by lead_ps, and BUFx2 stages ahead of it then
# take back what it leads by beyond that.
proc place_head {head} {
    set upper [driver_of [input_net $head]]
    if {$upper ne ""} { $head setLocation {*}[[$upper getInst] getLocation] }
}
foreach entry $copies { place_head [lindex $entry 1] }
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach entry $copies {
        lassign $entry name head leaf
        set sram  [get_property [get_pins $name/clk] arrival_max_rise]
        set peers [mean_arrival [registers_on $leaf]]
        set feed  [input_net $head]
        set upper [driver_of $feed]
        set ahead [expr {$peers - $sram}]
        if {$ahead < $lead_ps && $upper ne "" && [is_tree_buffer [$upper getInst]] && [input_net [$upper getInst]] ne ""} {
            [$head findITerm A] disconnect
            [$head findITerm A] connect [input_net [$upper getInst]]
            place_head $head
            incr moved
        }
    }
    if {!$moved} break
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_repair_constraints
proc sram_lead {name leaf} {
    return [expr {[mean_arrival [registers_on $leaf]] - [get_property [get_pins $name/clk] arrival_max_rise]}]
}
proc sram_input_slack {name} {
    set worst 1e9
    foreach pin [get_pins $name/*_in*] {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && $value < $worst} { set worst $value }
    }
    return $worst
}
foreach entry $copies {
    lassign $entry name head leaf
    set count [expr {int(floor(([sram_lead $name $leaf] - $lead_ps) / $stage_ps))}]
    if {$count > 0} { delay_pin [$head findITerm A] $count clkbal_sram_[$head getName] }
    set index 0
    estimate_parasitics -placement
    while {[sram_input_slack $name] < $setup_floor_ps && [sram_lead $name $leaf] - $stage_ps >= $min_lead_ps} {
        delay_pin [$head findITerm A] 1 clkbal_sram_setup_[$head getName]_$index
        incr index
        estimate_parasitics -placement
    }
}
estimate_parasitics -placement
foreach entry $copies {
    lassign $entry name head leaf
    set ahead [expr {[mean_arrival [registers_on $leaf]] - [get_property [get_pins $name/clk] arrival_max_rise]}]
    puts [format "cts: %s clk from %s on %s, %.1f ps ahead of its leaf %s, input setup slack %.1f ps" $name \
        [$head getName] [[input_net $head] getName] $ahead [$leaf getName] [sram_input_slack $name]]
}
global_connect

estimate_parasitics -placement
repair_clock_nets -max_wire_length 80
strengthen_drivers
report_clock_skew -digits 1 > [stage_report cts_skew_before_repair.rpt]

# ----------------------------------------------------------------------------
# Scan order along the trees
# ----------------------------------------------------------------------------

# Each chain keeps the flops that global placement gave it, a compact patch
# of one clock domain, and is ordered again here by the built tree. The
# flops of one leaf net follow each other along the serpentine, and the
# leaves follow each other from the latest clock arrival to the earliest,
# so that no scan link captures later than it launches and none needs a
# hold buffer. Stitched by location alone, links between gated and free
# branches took some 6,000 of the 8,000 hold buffers of an earlier layout.
# The chain's ends are port registers, whose arrivals set the port budgets,
# so the first and the last flop are those nearest the domain's mean
# arrival, and the last is no synchronizer's first stage; only the two
# links next to them can need hold buffers.
proc clock_arrival {inst} {
    set value [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "cts: no clock arrival at [$inst getName]/CLK"
    }
    return $value
}

# Loads of a net: input pins and output ports
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc dict_value {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}]
}

proc serpentine_key {inst band} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set chain_rows [dict create]
set chain_domain [dict create]
set listing [open $::env(SCAN_CHAIN_FILE) r]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [split $line "\t"] chain position domain name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cts: scan flop $name of chain $chain not found" }
    dict lappend chain_rows $chain $inst
    dict set chain_domain $chain $domain
}
close $listing

set arrival [dict create]
set domain_total [dict create]
set domain_count [dict create]
dict for {chain flops} $chain_rows {
    set domain [dict get $chain_domain $chain]
    foreach flop $flops {
        set value [clock_arrival $flop]
        dict set arrival $flop $value
        dict set domain_total $domain [expr {[dict_value $domain_total $domain] + $value}]
        dict incr domain_count $domain
    }
}

set band [expr {round(5.4 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set sync_first $::env(SCAN_SYNC_PATTERN)
set order_file [open $::env(SCAN_ORDER_FILE) w]
puts $order_file "chain\tposition\tdomain\tinstance"
dict for {chain flops} $chain_rows {
    set domain [dict get $chain_domain $chain]
    set mean [expr {[dict get $domain_total $domain] / [dict get $domain_count $domain]}]

    # The ends, nearest the mean
    set by_mean [lsort -real -index 0 [lmap flop $flops {
        list [expr {abs([dict get $arrival $flop] - $mean)}] $flop
    }]]
    set last ""
    foreach item $by_mean {
        set flop [lindex $item 1]
        if {![string match $sync_first [$flop getName]]} { set last $flop; break }
    }
    if {$last eq ""} { error "cts: chain $chain holds only synchronizer first stages" }
    set first ""
    foreach item $by_mean {
        if {[lindex $item 1] ne $last} { set first [lindex $item 1]; break }
    }

    # The rest by leaf, latest leaf first, each leaf along the serpentine
    set leaf_total [dict create]
    set leaf_count [dict create]
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict set leaf_total $leaf [expr {[dict_value $leaf_total $leaf] + [dict get $arrival $flop]}]
        dict incr leaf_count $leaf
    }
    set keyed {}
    foreach flop $flops {
        if {$flop eq $first || $flop eq $last} continue
        set leaf [[[$flop findITerm CLK] getNet] getName]
        set leaf_mean [expr {[dict get $leaf_total $leaf] / [dict get $leaf_count $leaf]}]
        lassign [serpentine_key $flop $band] row along
        lappend keyed [list $leaf_mean $leaf $row $along $flop]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set keyed [lsort -real -decreasing -index 0 $keyed]
    set order [concat [list $first] [lmap item $keyed {lindex $item 4}] [list $last]]
    if {[llength $order] != [llength $flops]} { error "cts: chain $chain lost flops while ordering" }

    # The chain's source is the net on the first flop's SI, and its sink
    # the scan-out path on the last flop's QN: a port buffer or the port.
    set old_first [lindex $flops 0]
    set old_last  [lindex $flops end]
    set source [[$old_first findITerm SI] getNet]
    if {$source eq "NULL"} { error "cts: chain $chain has no scan-in net" }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set old_qn [[$old_last findITerm QN] getNet]
    # The port's buffers are followed back while each buffer's input net
    # serves the scan-out path alone. The input of the last such buffer is
    # what moves: a net that other loads share (the flop's own output, or a
    # repair buffer that also feeds logic) stays where it is, so that only
    # the scan-out path changes its source.
    set sink ""
    if {$out_net eq $old_qn} {
        set sink $out_port
    } else {
        set net $out_net
        set upstream ""
        for {set depth 0} {$depth < 16} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set input [[$driver getInst] findITerm A]
            set sink $input
            set upstream [$input getNet]
            if {$upstream eq $old_qn || [net_loads $upstream] != 1} break
            set net $upstream
        }
        # The shared net must itself come from the last flop through buffers.
        set source_net $upstream
        for {set depth 0} {$depth < 16 && $source_net ne $old_qn && $source_net ne ""} {incr depth} {
            set driver ""
            foreach iterm [$source_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { set source_net ""; break }
            set source_net [[[$driver getInst] findITerm A] getNet]
        }
        if {$source_net ne $old_qn} { set sink "" }
    }
    if {$sink eq ""} { error "cts: scan_out\[$chain\] is not driven from the chain's last flop" }

    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    set previous $source
    set position 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$flop findITerm QN] connect $previous
        }
        puts $order_file "$chain\t$position\t$domain\t[$flop getName]"
        incr position
    }
    $sink disconnect
    $sink connect $previous

    # Links where the capture clock comes later than the launch clock
    set late 0
    for {set k 1} {$k < [llength $order]} {incr k} {
        if {[dict get $arrival [lindex $order $k]] > [dict get $arrival [lindex $order [expr {$k - 1}]]] + 2.0} { incr late }
    }
    puts [format "cts: chain %2d %-8s %4d flops ordered by leaf, ends %+.1f and %+.1f ps from the mean, %d links capture over 2 ps later" \
        $chain $domain [llength $order] [expr {[dict get $arrival $first] - $mean}] \
        [expr {[dict get $arrival $last] - $mean}] $late]
}
close $order_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# With the tree in place the clocks are propagated, and each port budget is
# taken from the mean arrival at its registers.
set ::clock_tree_built 1
read_repair_constraints
estimate_parasitics -placement

# scan_en reaches every scan flop and clock gate. The placement held it at a
# constant and left it unbuffered, so it gets its tree here, with the slew
# and load repair that the clock tree's hookups need too.
repair_design -verbose

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1 > [stage_report cts_skew.rpt]
report_clock_latency -digits 1 > [stage_report cts_latency.rpt]
report_corner_slack [stage_report cts_timing.rpt]
report_design_area

write_db $::env(STAGE_OUT)
