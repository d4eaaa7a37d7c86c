# ============================================================================
# make_bad_layout.tcl  Bad inputs for the layout checks' self-tests
# ============================================================================

# BAD_KIND vt:   every third LVT standard cell swapped for its SLVT twin
# BAD_KIND util: one scan flop moved into the notch
# BAD_KIND hold: one hold buffer's loads moved onto its input net
# Reads BAD_IN and writes BAD_OUT. The copies serve only to show that the
# checks fail; they are never routed or signed off.

read_db $::env(BAD_IN)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(BAD_KIND) {
    vt {
        set count 0
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $name]} continue
            if {[incr count] % 3 != 0} continue
            set twin [$db findMaster [regsub {_L$} $name _SL]]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "swapped $swapped of $count LVT cells for SLVT"
    }
    util {
        source [file join [file dirname [info script]] layout_regions.tcl]
        lassign [notch_box] x0 y0 x1 y1
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            puts "moved [$inst getName] into the notch"
            break
        }
    }
    hold {
        set moved ""
        foreach inst [$block getInsts] {
            if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
            set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {![llength $loads]} continue
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $input
            }
            set moved [$inst getName]
            puts "moved the loads of $moved onto its input net [$input getName]"
            break
        }
        if {$moved eq ""} {
            puts stderr "make_bad_layout: no hold buffer with loads found"
            exit 1
        }
    }
    default {
        puts stderr "make_bad_layout: unknown BAD_KIND '$::env(BAD_KIND)'"
        exit 1
    }
}
write_db $::env(BAD_OUT)
