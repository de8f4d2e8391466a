# ============================================================================
# hold_route.tcl
# Hold ECO on the routed second-pass check database: detailed route
# ============================================================================

# The nets that hold.tcl changed have global routes and no wires; the router
# fills them in among the others. The database is then extracted, counted
# against the start and timed at both corners.
set flow_dir [file dirname [file normalize [info script]]]
set corners  {ss ff}
source $flow_dir/../corners.tcl
source $flow_dir/../../flow/settings.tcl
source $flow_dir/hold_common.tcl
set started [clock seconds]
set output $results_dir/8_pass_final

set report [open $reports_dir/8_4_pass_hold_route.txt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_eco_db $results_dir/8_3_pass_hold_grt.odb
set db    [ord::get_db]
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
note "pass_check: $open_nets nets without wires"
if {$open_nets} {
    if {![grt::have_routes]} {
        error "pass_check: 8_3_pass_hold_grt.odb holds no global routes"
    }
    source $flow_dir/drt_retry.tcl
    set fresh_list $results_dir/8_4_pass_hold_route_fresh.txt
    set cleared [clear_fresh_nets $block $fresh_list]
    note "pass_check: wires of $cleared nets of earlier DRT-1231 stops removed"
    set cleared [clear_grid_contacts $block $results_dir/7_eco.def $results_dir/8_4_pass_hold_route_grid]
    note "pass_check: wires of $cleared nets with a grid-line end inside an M2 pin removed"
    route_or_list $block $fresh_list $reports_dir/8_4_pass_hold_route_drc.rpt
    set violations [detailed_route_num_drvs]
} else {
    set violations 0
}
note "pass_check: $violations violations after the incremental route"

# Extraction drops the router's patches, so the database is written first.
write_db      $output.odb
write_def     $output.def
write_verilog -remove_cells {TAPCELL* FILLER*} $output.v

# ----------------------------------------------------------------------------
# Counts and timing on the extracted routes
# ----------------------------------------------------------------------------

set start_cells [load_start_cells $results_dir/7_eco.def]
set counts [dict create added 0 removed 0 resized 0]
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        dict incr counts added
    } elseif {[dict get $start_cells $name] ne $master} {
        dict incr counts resized
    }
}
dict for {name master} $start_cells {
    if {![dict exists $present $name]} {
        dict incr counts removed
    }
}
note "pass_check: against the start: cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], fillers aside"

set spef $results_dir/8_4_pass_hold_route.spef
extract_and_read $spef
read_constraints
note "pass_check: routed, after: [worst_slacks]"
report_misses "after the hold ECO"
lassign [mean_arrivals [start_clock_pins]] mean_late mean_soon
note [format "pass_check: start registers' mean clock arrival %.1f ps at SS, %.1f ps at FF" $mean_late $mean_soon]
foreach gate [new_gates] {
    lassign [branch_of $gate] delays leaf_buffers pins
    lassign [mean_arrivals $pins] late soon
    note [format "pass_check: clock gate %s: %d delay buffers, its registers' mean arrival %.1f ps at SS (%+.1f), %.1f ps at FF (%+.1f)" \
              [$gate getName] [llength $delays] $late [expr {$late - $mean_late}] $soon [expr {$soon - $mean_soon}]]
}
report_timing_files 8_4_pass
file delete $spef
note "pass_check: hold route took [expr {[clock seconds] - $started}] s"
close $report
