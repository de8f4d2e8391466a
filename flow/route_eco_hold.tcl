# ============================================================================
# route_eco_hold.tcl
# Timing ECO on the routed database of alcor_smp, round 2: hold endpoints
# under the floor
# ============================================================================

set round  2
set input  5_2_1_route_eco
set output 5_2_route_eco
source [file dirname [file normalize [info script]]]/route_eco_common.tcl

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
    set changed [changed_cells]
    puts "route_eco: round 2, [llength $changed] cells added"
    legalise_and_route $changed
}

finish_round $changed

foreach name $under {
    set pin [get_pins $name]
    puts [format "route_eco: round 2, %s hold %.2f ps after" $name [get_property $pin slack_min]]
}
