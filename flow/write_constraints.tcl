# ============================================================================
# write_constraints.tcl  Constraints of one mode as read on the block
# ============================================================================

set_thread_count $::env(THREADS)
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(VIEW_SPEF)

# The port budgets resolve to delays against a reference register of the
# built tree, so the written file stands without the project's procedures.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) spu_${mode}.sdc]
read_sdc [file join $::env(CONSTRAINTS_DIR) spu.sdc]

set written $::env(STAGE_OUT).tmp
write_sdc -no_timestamp -digits 2 $written
set source [open $written r]
set body [read $source]
close $source
file delete $written
set output [open $::env(STAGE_OUT) w]
puts $output "# spu_${mode}.sdc  written by flow/write_constraints.tcl from constraints/spu_${mode}.sdc"
puts $output "# and constraints/spu.sdc on the final layout of design commit $::env(DESIGN_COMMIT); times in ps, loads in fF"
puts -nonewline $output $body
close $output
