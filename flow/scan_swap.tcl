# ============================================================================
# scan_swap.tcl  Replace functional flops with SDFH scan flops
# ============================================================================

read_db $::env(STAGE_IN)
source $::env(FLOW_DIR)/common.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# OpenROAD's scan_replace does not run on ASAP7, so each DFFHQN is replaced
# here, drive and flavour kept. SDFH has only QN, like DFFHQN, so D and QN
# keep their nets. The reset synchronizers' DFFASRHQN flops have an
# asynchronous clear that no scan flop offers; they stay out of the chains.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    puts stderr "scan_swap: the design has no scan_en net"
    exit 1
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
        if {[string match "DFF*" $master_name]} { dict incr kept $master_name }
        continue
    }
    set target [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$target eq "NULL"} {
        puts stderr "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
        exit 1
    }

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $target $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# SI stays open until the chains are stitched after global placement.
set report [open [stage_report scan_swap.txt] w]
puts $report "swapped to SDFH: $swapped"
dict for {master count} $kept {
    puts $report "kept $master: $count"
}
close $report
puts "scan_swap: $swapped flops swapped to SDFH, kept [dict size $kept] other flop masters"

write_db $::env(STAGE_OUT)
