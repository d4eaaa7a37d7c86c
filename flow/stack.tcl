# ============================================================================
# stack.tcl  Derive the seven-metal ASAP7 technology from the kit
# ============================================================================
#
# Run with tclsh: tclsh flow/stack.tcl KIT_DIR OUT_DIR
#
# The kit's technology LEF is copied block by block. Layers M8, M9 and the
# cuts V7 and V8 are dropped, and so is every via or via rule that names one
# of them. V9 and Pad go as well: with M9 gone, V9 would otherwise join M7 to
# Pad, a connection the kit does not have. Every other line stays as written,
# so the kit's rule decks still apply to the layout.

lassign $argv kit_dir out_dir
if {$kit_dir eq "" || $out_dir eq ""} {
    puts stderr "usage: tclsh flow/stack.tcl KIT_DIR OUT_DIR"
    exit 2
}
file mkdir $out_dir

set removed_layers {V7 M8 V8 M9 V9 Pad}
set kept_routing   {M1 M2 M3 M4 M5 M6 M7}
set kept_cuts      {V1 V2 V3 V4 V5 V6}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

set kit_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set lines [split [read_text $kit_lef] "\n"]

# A block opens with LAYER, VIA or VIARULE and closes with END and its name.
# Its layer names decide whether it stays.
set output {}
set block {}
set block_name ""
set dropped {}
foreach line $lines {
    if {$block_name eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && ![string match "*STRING*" $line]} {
            set block_name $name
            set block_kind $kind
            set block [list $line]
            continue
        }
        lappend output $line
        continue
    }
    lappend block $line
    if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
        set names {}
        if {$block_kind eq "LAYER"} {
            lappend names $block_name
        } else {
            foreach body_line $block {
                if {[regexp {^\s*LAYER\s+(\S+)\s*;} $body_line -> layer]} { lappend names $layer }
            }
        }
        set drop 0
        foreach name $names {
            if {$name in $removed_layers} { set drop 1 }
        }
        if {$drop} {
            lappend dropped "$block_kind $block_name"
        } else {
            lappend output {*}$block
        }
        set block_name ""
        set block {}
    }
}
if {$block_name ne ""} {
    puts stderr "stack: block $block_name in $kit_lef has no END"
    exit 1
}

set tech_lef [file join $out_dir asap7_tech_m7.lef]
write_text $tech_lef [join $output "\n"]

# Each removed layer must be gone, and each kept one still present.
set derived [read_text $tech_lef]
foreach name $removed_layers {
    if {[regexp "\\mLAYER\\s+$name\\s*(;|\n)" $derived]} {
        puts stderr "stack: $name is still named in $tech_lef"
        exit 1
    }
}
foreach name [concat $kept_routing $kept_cuts] {
    if {![regexp "\nLAYER $name\\s*\n" $derived]} {
        puts stderr "stack: layer $name is missing from $tech_lef"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Parasitics for M1 to M7 and V1 to V6
# ----------------------------------------------------------------------------

# The kit's correlated values are kept line for line. The V7 and V8 entries
# are left out with their layers.
set rc_lines {}
foreach line [split [read_text [file join $kit_dir setRC.tcl]] "\n"] {
    if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind name] && $name in $removed_layers} {
        lappend dropped "set_layer_rc $name"
        continue
    }
    lappend rc_lines $line
}
write_text [file join $out_dir set_rc.tcl] [join $rc_lines "\n"]

# ----------------------------------------------------------------------------
# KLayout technology
# ----------------------------------------------------------------------------

# The layer map and connectivity lose the removed layers. The LEF list points
# at the derived technology and the kit's cell and macro LEFs by absolute
# path, because KLayout resolves relative entries from the DEF's folder.
set lyt [read_text [file join $kit_dir KLayout asap7.lyt]]
foreach name $removed_layers {
    regsub -all "'$name : \[0-9\]+/\[0-9\]+';?" $lyt "" lyt
    regsub -all "'$name\\.(LABEL|PIN) : \[0-9\]+/\[0-9\]+';?" $lyt "" lyt
    regsub -all "\\s*<connection>\[^<\]*\\m$name\\M\[^<\]*</connection>" $lyt "" lyt
    regsub -all "\\s*<symbols>$name='\[^<\]*</symbols>" $lyt "" lyt
}
regsub -all {;'\)} $lyt "')" lyt
set lef_files [list $tech_lef]
foreach pattern {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef} {
    lappend lef_files [file join $kit_dir lef $pattern]
}
set lef_entries ""
foreach path $lef_files {
    append lef_entries "<lef-files>[file normalize $path]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_entries lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>[file normalize $out_dir]</base-path>" lyt
file copy -force [file join $kit_dir KLayout asap7.lyp] [file join $out_dir asap7.lyp]
write_text [file join $out_dir asap7_m7.lyt] $lyt

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [list "source $kit_lef" "routing layers [join $kept_routing { }]" "cut layers [join $kept_cuts { }]"]
foreach item $dropped {
    lappend record "removed $item"
}
write_text [file join $out_dir stack.txt] "[join $record \n]\n"
puts [join $record "\n"]
