# ============================================================================
# views.tcl
# Hand-off views of the second-pass check database
# ============================================================================

# VIEW is lef, a corner (ss, tt, ff) for Liberty and SPEF, or a mode (func,
# shift) for its SDC. One corner a session: with several loaded, the fast
# view takes the slow clock-to-output and hides hold at the top level.
set flow_dir [file dirname [file normalize [info script]]]
set view     $::env(VIEW)
set corners  [expr {$view in {ss tt ff} ? $view : "ss"}]
source $flow_dir/../corners.tcl

read_eco_db $results_dir/8_pass_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/8_pass_final.lef
    exit
}

# ----------------------------------------------------------------------------
# Constraints of a mode
# ----------------------------------------------------------------------------

# The SDC places the port delays at the registers nearest the mean clock
# arrival, so it is read over the routed parasitics.
if {$view in {func shift}} {
    read_spef -corner ss $results_dir/8_pass_final_ss.spef
    set ::clock_tree_built 1
    read_sdc $flow_dir/../../constraints/alcor_smp_$view.sdc
    write_sdc -no_timestamp $results_dir/8_pass_final_$view.sdc
    exit
}

# ----------------------------------------------------------------------------
# Constraints of the timing model
# ----------------------------------------------------------------------------

# The port driving cell would be counted into every arc of the model, so the
# view reads a run-time copy of the SDC without it.
set source [open $flow_dir/../../constraints/alcor_smp_func.sdc]
set copy   [open $results_dir/8_pass_final_views_$view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $results_dir/8_pass_final_views_$view.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so every corner gets the same RC.
# The SPEF is read after the SDC, because a later set_load is timed wrongly
# until the parasitics are read again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_pass_final_$view.spef
read_spef -corner $view $results_dir/8_pass_final_$view.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name alcor_smp_$view -cell_name alcor_smp $results_dir/8_pass_final_$view.lib
