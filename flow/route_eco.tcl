# ============================================================================
# route_eco.tcl
# Timing ECO on the routed database of alcor_smp, round 1
# ============================================================================

# The ECO runs in two sessions, since each round ends in a detailed route.
# Round 1 repairs the routed database (this script); round 2
# (route_eco_hold.tcl) mends the hold endpoints that round 1's route leaves
# under the floor.
set round  1
set input  5_route
set output 5_2_1_route_eco
source [file dirname [file normalize [info script]]]/route_eco_common.tcl

# ----------------------------------------------------------------------------
# Hold cells on failing setup paths
# ----------------------------------------------------------------------------

# The global route's hold repair may take setup below zero. A port that feeds
# both late-clocked registers and an early-clocked clock gate then carries its
# hold cells into the gate's path (R24: lg_last, -27 ps at global route). The
# hold cells on every failing setup path are removed, and the hold repair
# below puts back what hold needs where setup has room. The net that each
# removed cell joins is routed again.
global_route -start_incremental
set hold_path_cells {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[string match HB* [get_property $cell ref_name]]} {
            lappend hold_path_cells [get_full_name $cell]
        }
    }
}
set hold_path_cells [lsort -unique $hold_path_cells]

set joined_drivers {}
foreach name $hold_path_cells {
    set net [[[$block findInst $name] findITerm A] getNet]
    foreach bterm [$net getBTerms] {
        lappend joined_drivers [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend joined_drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
}
puts "route_eco: round $round, hold cells on failing setup paths: [join $hold_path_cells {, }]"
if {[llength $hold_path_cells] > 0} {
    remove_buffers [get_cells $hold_path_cells]
}

set joined_nets {}
foreach driver $joined_drivers {
    lassign $driver owner terminal
    if {$owner eq "port"} {
        lappend joined_nets [[$block findBTerm $terminal] getNet]
    } else {
        lappend joined_nets [[[$block findInst $owner] findITerm $terminal] getNet]
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# On the routed database's parasitics: slew and capacitance keep 10 % of
# margin, then setup, then hold.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations $repair_iterations
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
set_dont_use $hold_cells
set changed [changed_cells]
puts "route_eco: round 1, [llength $changed] cells added or resized"
legalise_and_route $changed $joined_nets

finish_round $changed
