# ============================================================================
# route_eco_hold.tcl
# Route ECO round 2: setup and hold endpoints under their floors, and clock
# pins over the slew guard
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

# ----------------------------------------------------------------------------
# Clock pins over the slew guard
# ----------------------------------------------------------------------------

# The specification holds every register's clock pin to 60 ps of slew. R25's
# closed database read 63.7 ps at TT on 16 pins of one leaf net of the tree
# (clknet_3_6__leaf__039485_, u_ingress.rc_spare[*]): its buffer stands in
# the channel east of bank 1, and the net reaches 17 of its registers in the
# channel east of bank 2, across the macro. Such a group of pins gets a clone
# of its leaf buffer, driven from the same upper net and placed among them,
# so the pins stay at the same level of the tree. The guard is read at the
# loaded corners (SS is the slowest of them) and lies under the limit for
# the wires that the incremental route lays. The hold endpoints above are read
# before, with every net's extracted parasitics.
set clock_slew_guard_ps 55.0
set slow_pins {}
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_slew_guard_ps} {
        lappend slow_pins [list $pin $slew]
    }
}
puts "route_eco: round 2, [llength $slow_pins] register clock pins over $clock_slew_guard_ps ps of slew"
if {[llength $slow_pins] > 40} {
    error "route_eco: round 2, [llength $slow_pins] clock pins over the guard, more than the 40 that this round mends"
}

set changed {}
set joined_nets {}
set incremental 0
if {[llength $slow_pins] > 0} {
    global_route -start_incremental
    set incremental 1
    # The pins are grouped by their net.
    array set group {}
    foreach item $slow_pins {
        set iterm [sta::sta_to_db_pin [lindex $item 0]]
        lappend group([[$iterm getNet] getName]) $iterm
    }
    set index 0
    foreach net_name [lsort [array names group]] {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "route_eco: round 2, clock net $net_name has no driving cell"
        }
        set source [$driver getInst]
        set master [$source getMaster]
        set input_term {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { lappend input_term $iterm }
        }
        if {[llength $input_term] != 1} {
            error "route_eco: round 2, clock driver [$source getName] of $net_name is not a buffer"
        }
        set upper [[lindex $input_term 0] getNet]
        set clone_name route_eco_clk_$index
        set clone [odb::dbInst_create $block $master $clone_name]
        set clone_net [odb::dbNet_create $block route_eco_clk_net_$index]
        $clone_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $clone_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$clone findITerm [[[lindex $input_term 0] getMTerm] getName]] connect $upper
        [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
        set sum_x 0
        set sum_y 0
        foreach iterm $group($net_name) {
            $iterm disconnect
            $iterm connect $clone_net
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set count [llength $group($net_name)]
        $clone setOrient [$source getOrient]
        $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $clone setPlacementStatus PLACED
        puts "route_eco: round 2, $clone_name ([$master getName]) drives $count clock pins of $net_name from [$upper getName]"
        lappend changed $clone
        lappend joined_nets $net $upper
        incr index
    }
    global_connect
}

if {[llength $under] > 0} {
    if {!$incremental} {
        global_route -start_incremental
        set incremental 1
    }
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
    set hold_cells_added [lsearch -all -inline -glob [lmap inst [changed_cells] {$inst getName}] route_eco_hold_*]
    set hold_cells_added [lmap name $hold_cells_added {$block findInst $name}]
    puts "route_eco: round 2, [llength $hold_cells_added] delay cells added"
    lappend changed {*}$hold_cells_added
}
if {[llength $changed] > 0} {
    legalise_and_route $changed $joined_nets
}

finish_round $changed

foreach item $slow_pins {
    lassign $item pin before
    puts [format "route_eco: round 2, %s clock slew %.1f ps after (%.1f ps before)" [get_full_name $pin] \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $before]
}

foreach name $under {
    set pin [get_pins $name]
    puts [format "route_eco: round 2, %s hold %.2f ps after" $name [get_property $pin slack_min]]
}
