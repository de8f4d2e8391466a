# ============================================================================
# timing.tcl
# Timing report of one corner and one mode
# ============================================================================

# One corner a session, as sign-off times them, so that the port reference
# registers are picked at that corner alone.
set flow_dir [file dirname [file normalize [info script]]]
set corner   $::env(TIMING_CORNER)
set mode     $::env(TIMING_MODE)
set database $::env(TIMING_DB)
set prefix   $::env(TIMING_PREFIX)
set corners  $corner
source $flow_dir/corners.tcl

read_eco_db $database
read_spef -corner $corner [file rootname $database]_$corner.spef

set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/alcor_smp_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $reports_dir/${prefix}_${mode}_$corner.txt w]
puts $summary "database $database"
puts $summary "mode     $mode"
puts $summary "corner   $corner"
puts $summary ""
puts $summary [format "%-6s %12s %12s %12s" check worst_ps tns_ps violators]
foreach side {max min} {
    set worst ""
    set tns 0.0
    set count 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [sta::time_sta_ui [$end slack]]
        set tns [expr {$tns + $slack}]
        incr count
    }
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $summary [format "%-6s %12.2f %12.2f %12d" [expr {$side eq "max" ? "setup" : "hold"}] $worst $tns $count]
}
puts $summary ""
puts $summary "max slew violations         [sta::max_slew_violation_count]"
puts $summary "max capacitance violations  [sta::max_capacitance_violation_count]"

# Violating endpoints
puts $summary ""
puts $summary [format "%-6s %10s  %s" check slack_ps endpoint]
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
        puts $summary [format "%-6s %10.2f  %s" [expr {$side eq "max" ? "setup" : "hold"}] \
                           [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
    }
}
puts $summary ""
close $summary

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -format end -group_path_count 10 -digits 2 >> $reports_dir/${prefix}_${mode}_$corner.txt
report_checks -path_delay min -format end -group_path_count 10 -digits 2 >> $reports_dir/${prefix}_${mode}_$corner.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 2 >> $reports_dir/${prefix}_${mode}_$corner.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 2 >> $reports_dir/${prefix}_${mode}_$corner.txt
