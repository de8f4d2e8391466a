# ============================================================================
# route.tcl
# Detailed routing of alcor_smp
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

read_db $results_dir/5_1_grt.odb

set ::clock_tree_built 1
set flow_scan_free 1
read_sdc $flow_dir/../constraints/alcor_smp_func.sdc
set_propagated_clock [all_clocks]

# scan_en is held in every sign-off mode, as in the clock tree stage.
set_false_path -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![grt::have_routes]} {
    error "route: 5_1_grt.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router runs to convergence. Its result depends on the thread count,
# which make pins for this stage.
detailed_route \
    -output_drc            $reports_dir/5_route_drc.rpt \
    -drc_report_iter_step  5 \
    -verbose               1

# Violations left by the router are reported here and judged by the
# sign-off routing check, so the later stages still run.
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed route"

check_antennas -report_file $reports_dir/5_antenna_detailed.txt

# Extraction drops the router's patches, so the database is written first.
write_db $results_dir/5_route.odb

# ----------------------------------------------------------------------------
# Timing after routing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $results_dir/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# On R10 the stage stopped with a Tcl error after the last report below had
# been written (an invalid command named after that report's file), so the
# script no longer ends on a redirected report.
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/5_route_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports_dir/5_route_hold_$corner.txt
}
puts "route: timing reports written"
