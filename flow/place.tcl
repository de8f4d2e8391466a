# ============================================================================
# place.tcl
# Placement repair and legalisation of alcor_smp
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set skip_lef 1
source $flow_dir/setup.tcl
source $flow_dir/settings.tcl

read_db $results_dir/3_1_global_place.odb

set flow_scan_free 1
read_sdc $flow_dir/../constraints/alcor_smp_func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# RVT is kept for the leakage recovery, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
# Repair is capped, because paths that miss the clock by most of a period
# need pipelining in the RTL and would hold the run for hours.
repair_timing -setup -skip_last_gasp -repair_tns $repair_tns_percent -max_iterations $repair_iterations

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement

sta::redirect_file_begin $reports_dir/3_place_check_setup.txt
check_setup -verbose
sta::redirect_file_end

report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports_dir/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_place_electrical.txt
report_tns > $reports_dir/3_place_tns.txt
report_wns > $reports_dir/3_place_wns.txt

set cells     0
set slvt      0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]

set summary [open $reports_dir/3_place_summary.txt w]
puts $summary [format "setup_wns_ps       %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps       %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps        %.1f" [worst_slack -min]]
puts $summary [format "placed_cells       %d" $cells]
puts $summary [format "cell_area_um2      %.1f" $cell_area]
puts $summary [format "utilisation        %.3f" [expr {$used_area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]]
puts $summary [format "slvt_share         %.3f" [expr {double($slvt) / $cells}]]
close $summary

write_db  $results_dir/3_place.odb
write_def $results_dir/3_place.def
