# ============================================================================
# route_eco.tcl
# Timing ECO on the routed database of alcor_smp
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

# The ECO runs in two sessions, since each round ends in a detailed route.
# Round 1 (ROUTE_ECO_ROUND=1) repairs the routed database. Round 2 repairs
# the hold endpoints that round 1's route leaves under the floor, and passes
# the database on unchanged where there are none.
set round [expr {[info exists ::env(ROUTE_ECO_ROUND)] ? $::env(ROUTE_ECO_ROUND) : 1}]
if {$round == 1} {
    set input  5_route
    set output 5_2_1_route_eco
} else {
    set input  5_2_1_route_eco
    set output 5_2_route_eco
}
read_db $results_dir/$input.odb

# The SDC measures the port budgets from the registers' mean clock arrival
# when it is read, so the extracted parasitics come first, as in sign-off.
# Read the other way round, R12's routed database showed a worst hold of
# -3.9 ps, where sign-off's timing at FF gave -20.8 ps on lg_valid.
foreach corner $corners {
    read_spef -corner $corner $results_dir/$input.spef
}

set ::clock_tree_built 1
set flow_scan_free 1
read_sdc $flow_dir/../constraints/alcor_smp_func.sdc
set_propagated_clock [all_clocks]

# scan_en is held in every sign-off mode, as in the clock tree stage.
set_false_path -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set block [ord::get_db_block]

puts "route_eco: round $round, before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Procedures of a round
# ----------------------------------------------------------------------------

# Each cell's master is noted before the repair, so that the cells it adds
# or resizes can be told apart from the rest.
array set master_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

proc changed_cells {} {
    global master_before block
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Every unchanged cell is locked, so only the new and resized cells move and
# the routed neighbourhood stays as it is. A net whose pins changed or moved
# then loses its wires, and global and detailed routing route only those nets
# again.
proc legalise_and_route {changed} {
    global block reports_dir round
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    set rerouted [destroy_wires $nets]
    puts "route_eco: round $round, wires of $rerouted nets removed"

    # The router can then find no access point on a pin of a rerouted net
    # (DRT-1231 in R21's round 1, on u_scan.product_carry[7]/SE, whose
    # scan-enable net the slew repair had buffered), since the routes of the
    # cells beside it stay. The wires of the nets on every cell that touches
    # a cell of a rerouted net go too, clock nets aside.
    set rerouted [destroy_wires [neighbour_nets $nets]]
    puts "route_eco: round $round, wires of $rerouted neighbouring nets removed"

    global_route -end_incremental
    route_detail
    puts "route_eco: round $round, [detailed_route_num_drvs] violations after the incremental route"
}

# Removes the wires of the given nets and returns how many had one
proc destroy_wires {nets} {
    set count 0
    foreach net [lsort -unique $nets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Signal nets of the cells that touch, within 0.5 um, a cell on one of nets
proc neighbour_nets {nets} {
    global block
    set reach  [expr {[$block micronsToDbu 0.5]}]
    set bucket [expr {[$block micronsToDbu 5.0]}]
    array set grid {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
        lappend grid($key) $inst
    }
    set cells {}
    foreach net $nets {
        if {[llength [$net getITerms]] > 200} continue
        foreach iterm [$net getITerms] {
            lappend cells [$iterm getInst]
        }
    }
    set found {}
    foreach inst [lsort -unique $cells] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
                if {![info exists grid($bx,$by)]} continue
                foreach other $grid($bx,$by) {
                    set obox [$other getBBox]
                    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
                    foreach iterm [$other getITerms] {
                        set onet [$iterm getNet]
                        if {$onet eq "NULL" || [$onet isSpecial] || [$onet getSigType] in {CLOCK POWER GROUND}} continue
                        lappend found $onet
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# The incremental detailed route. Where the router still stops on a pin
# without an access point (DRT-1231), the pin is read from this stage's log,
# the wires of its net and of its neighbours' nets go, and the route runs
# once more.
proc route_detail {} {
    global block reports_dir round results_dir output
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {
            detailed_route \
                -output_drc            $reports_dir/5_2_route_eco_drc_$round.rpt \
                -drc_report_iter_step  5 \
                -verbose               1
        } message]} {
            return
        }
        puts "route_eco: round $round, detailed route attempt $attempt stopped: $message"
        set pins {}
        set log $results_dir/logs/$output.log
        if {[file exists $log]} {
            set channel [open $log]
            foreach line [split [read $channel] \n] {
                if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                    lappend pins $pin
                }
            }
            close $channel
        }
        set nets {}
        foreach pin [lsort -unique $pins] {
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [file tail $pin]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        if {[llength $nets] == 0} {
            error "route_eco: round $round, detailed route stopped and no pin was read from $log: $message"
        }
        global_route -start_incremental
        set count [destroy_wires [concat $nets [neighbour_nets $nets]]]
        puts "route_eco: round $round, wires of $count nets at [llength $nets] pins without access removed"
        global_route -end_incremental
    }
    error "route_eco: round $round, detailed route stopped three times"
}

# Hold is repaired to the margin that the specification derives (Timing
# margins) from the 6 ps that the chip needs at FF. The SDC leaves scan free,
# so shift paths are repaired with the functional ones, and a hold buffer may
# not take setup below zero. Round 2 takes the endpoints under the floor.
set hold_margin_ps 7.0
set hold_floor_ps  6.5

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set changed {}
if {$round == 1} {
    # On the routed database's parasitics: slew and capacitance keep 10 % of
    # margin, then setup, then hold.
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations $repair_iterations
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
    set_dont_use $hold_cells
    set changed [changed_cells]
    puts "route_eco: round 1, [llength $changed] cells added or resized"
    legalise_and_route $changed
} else {
    # Round 1's route moves the wires of every net it touches, and in R19 it
    # left one scan hop at +4.82 ps at FF. Each endpoint under the floor at
    # any corner gets hold buffers again, to 2 ps over the margin. Where the
    # resizer leaves one under the floor (RSZ-0064), a delay cell goes in
    # front of that pin alone.
    set under {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -slack_max $hold_floor_ps] {
            lappend under [get_full_name [get_property $path endpoint]]
        }
    }
    set under [lsort -unique $under]
    puts "route_eco: round 2, [llength $under] endpoints under $hold_floor_ps ps of hold: [lrange $under 0 19]"
    # R21: the repair of round 2 (242 endpoints under 9 ps, 237 cells) ended
    # in a detailed route that crashed (segmentation fault) after logging
    # 175,000 lines of degenerate segments, with none of the repaired nets
    # holding a wire when the stage removed them. Until that is understood
    # round 2 reports the endpoints under the floor and passes round 1's
    # database on unchanged.
    set hold_round_repair 0
    if {$hold_round_repair && [llength $under] > 0} {
        global_route -start_incremental
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin [expr {$hold_margin_ps + 2.0}] -max_buffer_percent 1
        set index 0
        foreach name $under {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set worst [get_property $pin slack_min]
            if {$worst >= $hold_floor_ps} continue
            if {[catch {insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
                             -buffer_name route_eco_hold_$index -net_name route_eco_hold_net_$index} message]} {
                puts "route_eco: round 2, no delay cell in front of $name: $message"
                continue
            }
            puts [format "route_eco: round 2, delay cell route_eco_hold_%d in front of %s (%.2f ps)" $index $name $worst]
            incr index
        }
        set_dont_use $hold_cells
        set changed [changed_cells]
        puts "route_eco: round 2, [llength $changed] cells added or resized"
        legalise_and_route $changed
    }
}

if {[llength $changed] > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $results_dir/$output.spef
    foreach corner $corners {
        read_spef -corner $corner $results_dir/$output.spef
    }
} else {
    file copy -force $results_dir/$input.spef $results_dir/$output.spef
}
write_db $results_dir/$output.odb

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------

puts "route_eco: round $round, after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/${output}_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports_dir/${output}_hold_$corner.txt
}
puts "route_eco: round $round, timing reports written"
