# ============================================================================
# route_eco_round3.tcl
# Route ECO round 3: hold endpoints that round 2's route leaves under the
# floor
# ============================================================================

# Round 2 reads hold before it clones a leaf clock buffer among register
# clock pins over the slew guard, and the clone moves those registers'
# clock arrival. In R26 the clone of clknet_3_6__leaf__039485_ clocked
# u_ingress.rc_spare[*] about 57 ps before u_ingress.rc_head[*] at FF, and
# nine rc_spare[i] -> rc_head[i] paths read -8.2 to -0.5 ps of hold. This
# round reads hold on round 2's extracted database and puts one delay cell
# in front of each endpoint under the floor, the smallest that takes its
# hold over the margin with setup kept over the setup floor.
set round  3
set input  5_2_route_eco
set output 5_3_route_eco
source [file dirname [file normalize [info script]]]/route_eco_common.tcl

set setup_floor_ps 3.0

# The new cell's nets carry no extracted parasitics until the round ends, so
# each choice is judged with pin loads alone, and asks for this much more
# than the margin.
set choice_reserve_ps 2.0

# ----------------------------------------------------------------------------
# Hold endpoints under the floor
# ----------------------------------------------------------------------------

set under {}
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -slack_max $hold_floor_ps] {
        lappend under [get_full_name [get_property $path endpoint]]
    }
}
set under [lsort -unique $under]
puts "route_eco: round 3, [llength $under] endpoints under $hold_floor_ps ps of hold: [lrange $under 0 19]"

# Each endpoint gets a cell of its own, so a count over 20 points to a fault
# upstream, not to endpoints for this round.
if {[llength $under] > 20} {
    error "route_eco: round 3, [llength $under] endpoints under the floor, more than the 20 that this round mends"
}

set changed {}
if {[llength $under] > 0} {
    global_route -start_incremental
    set index 0
    foreach name $under {
        set pin [get_pins $name]
        set before_hold  [get_property $pin slack_min]
        set before_setup [get_property $pin slack_max]
        set net [get_nets -of_objects $pin]
        # insert_buffer may append a number to the names it is given, so the
        # new cell is found by its prefix, which the separator keeps unique.
        insert_buffer -buffer_cell [lindex $hold_cells 0] -net $net -load_pins $pin \
            -buffer_name route_eco_r3_hold_${index}_ -net_name route_eco_r3_hold_net_${index}_
        set found [lsearch -all -inline -glob [lmap inst [changed_cells] {$inst getName}] route_eco_r3_hold_${index}_*]
        if {[llength $found] != 1} {
            error "route_eco: round 3, [llength $found] new cells named route_eco_r3_hold_${index}_* in front of $name"
        }
        set cell_name [lindex $found 0]
        set inst [get_cells $cell_name]
        # The delay cells are tried from the shortest; the first that gives
        # the margin with the reserve and keeps setup over its floor stays.
        set chosen ""
        # Each corner loads its own library, so a master names one lib cell
        # a corner, and the first stands for them all.
        foreach master $hold_cells {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            set hold  [get_property [get_pins $name] slack_min]
            set setup [get_property [get_pins $name] slack_max]
            puts [format "route_eco: round 3, %s with %s: hold %.2f ps, setup %.2f ps" $name $master $hold $setup]
            if {$setup < $setup_floor_ps} break
            set chosen $master
            if {$hold >= $hold_margin_ps + $choice_reserve_ps} break
        }
        if {$chosen eq ""} {
            error "route_eco: round 3, no delay cell in front of $name keeps setup over $setup_floor_ps ps"
        }
        replace_cell $inst [lindex [get_lib_cells */$chosen] 0]
        set hold [get_property [get_pins $name] slack_min]
        if {$hold < $hold_floor_ps} {
            error [format "route_eco: round 3, %s reaches only %.2f ps of hold with %s" $name $hold $chosen]
        }
        puts [format "route_eco: round 3, %s (%s) in front of %s: hold %.2f -> %.2f ps, setup %.2f ps before" \
            $cell_name $chosen $name $before_hold $hold $before_setup]
        lappend changed [$block findInst $cell_name]
        incr index
    }
    legalise_and_route $changed
}

finish_round $changed

foreach name $under {
    set pin [get_pins $name]
    puts [format "route_eco: round 3, %s hold %.2f ps, setup %.2f ps after" $name \
        [get_property $pin slack_min] [get_property $pin slack_max]]
}

# The clock pins that round 2 mended keep their slew.
set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
}
puts [format "route_eco: round 3, worst register clock-pin slew %.1f ps" $worst_clock_slew]
