# ============================================================================
# route.tcl
# Detailed route of the second-pass check's nets
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set corners  {ss ff}
source $flow_dir/../corners.tcl
source $flow_dir/../../flow/settings.tcl
set started [clock seconds]

read_eco_db $results_dir/8_1_pass_grt.odb

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

if {![grt::have_routes]} {
    error "pass_check: 8_1_pass_grt.odb holds no global routes"
}

set report [open $reports_dir/8_2_pass_route.txt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The nets that the edit touched have global routes and no wires, and the
# router fills them in among the wires of the start, with the nets of
# earlier runs' DRT-1231 stops (drt_retry.tcl).
source $flow_dir/drt_retry.tcl
set fresh_list $results_dir/8_2_pass_route_fresh.txt
set cleared [clear_fresh_nets [ord::get_db_block] $fresh_list]
note "pass_check: wires of $cleared nets of earlier DRT-1231 stops removed"
set cleared [clear_grid_contacts [ord::get_db_block] $results_dir/7_eco.def $results_dir/8_2_pass_route_grid]
note "pass_check: wires of $cleared nets with a grid-line end inside an M2 pin removed"
route_or_list [ord::get_db_block] $fresh_list $reports_dir/8_2_pass_route_drc.rpt

set violations [detailed_route_num_drvs]
note "pass_check: $violations violations after the incremental route"

# Extraction drops the router's patches, so the database is written first.
write_db      $results_dir/8_pass.odb
write_def     $results_dir/8_pass.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/8_pass.v
note "pass_check: route took [expr {[clock seconds] - $started}] s"
close $report
