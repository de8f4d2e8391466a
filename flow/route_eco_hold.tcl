# ============================================================================
# route_eco_hold.tcl
# Route ECO round 2: setup and hold endpoints under their floors
# ============================================================================

set round  2
set input  5_2_1_route_eco
set output 5_2_route_eco
source [file dirname [file normalize [info script]]]/route_eco_common.tcl

# ----------------------------------------------------------------------------
# Setup endpoints under the floor
# ----------------------------------------------------------------------------

# Round 1's route can leave a setup endpoint just under zero (R24: -0.6 ps at
# u_cand_unit.a_at_count[3]). The LVT logic cells on each such path are
# swapped to their SLVT twins, whose abstracts differ only in the implant
# layers, so no wire changes. Registers, clock and hold cells stay, and so
# does a cell with less than 15 ps of hold at its output.
set setup_floor_ps 3.0
set swapped {}
for {set pass 0} {$pass < 3} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_floor_ps]
    if {[llength $paths] == 0} break
    # The paths are read whole before any other timing query or swap, each
    # of which ends them.
    set path_pins {}
    foreach path_end $paths {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                lappend path_pins [get_full_name $pin]
            }
        }
    }
    set count 0
    foreach name [lsort -unique $path_pins] {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_L $master] || [regexp {^(SDF|DFF|ICG|HB|TIE)} $master]} continue
        if {[get_property $pin slack_min] < 15.0} continue
        set twin [lindex [get_lib_cells -quiet */[string range $master 0 end-1]SL] 0]
        if {$twin eq ""} continue
        replace_cell $cell $twin
        lappend swapped [get_full_name $cell]
        incr count
    }
    puts "route_eco: round 2, pass $pass, [llength $paths] setup endpoints under $setup_floor_ps ps, $count cells swapped to SLVT"

    # A swap drops the parasitics of the cell's nets, so they are read again.
    foreach corner $corners {
        read_spef -corner $corner $results_dir/$input.spef
    }
    if {$count == 0} break
}
puts "route_eco: round 2, swapped to SLVT: [join $swapped {, }]"
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Hold endpoints under the floor
# ----------------------------------------------------------------------------

# Round 1's route moves the wires of every net it touches, and in R19 and
# R21 it left one scan hop (u_steer.s1_exp[290]/SI) at +4.8 to +5.0 ps at
# FF. R21's round 2 ran the hold repair again on 242 endpoints under 9 ps
# (237 cells) and its detailed route crashed. This round leaves the repair
# alone: each endpoint under the floor at any corner gets one delay cell in
# front of that pin alone, so that only its net and the new one are routed
# again.
set under {}
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -slack_max $hold_floor_ps] {
        lappend under [get_full_name [get_property $path endpoint]]
    }
}
set under [lsort -unique $under]
puts "route_eco: round 2, [llength $under] endpoints under $hold_floor_ps ps of hold: [lrange $under 0 19]"

# Round 1's margin reaches most endpoints, so a count over 20 points to a
# fault in round 1, not to endpoints for this round.
if {[llength $under] > 20} {
    error "route_eco: round 2, [llength $under] endpoints under the floor, more than the 20 that this round mends"
}

set changed {}
if {[llength $under] > 0} {
    global_route -start_incremental
    set index 0
    foreach name $under {
        set pin [get_pins $name]
        set worst [get_property $pin slack_min]
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net $net -load_pins $pin \
            -buffer_name route_eco_hold_$index -net_name route_eco_hold_net_$index
        puts [format "route_eco: round 2, delay cell route_eco_hold_%d in front of %s (%.2f ps before)" $index $name $worst]
        incr index
    }
    set changed [lsearch -all -inline -glob [lmap inst [changed_cells] {$inst getName}] route_eco_hold_*]
    set changed [lmap name $changed {$block findInst $name}]
    puts "route_eco: round 2, [llength $changed] cells added"
    legalise_and_route $changed
}

finish_round $changed

foreach name $under {
    set pin [get_pins $name]
    puts [format "route_eco: round 2, %s hold %.2f ps after" $name [get_property $pin slack_min]]
}
