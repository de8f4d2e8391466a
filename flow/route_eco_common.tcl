# ============================================================================
# route_eco_common.tcl
# Session set-up and procedures of the route ECO's rounds on alcor_smp
# ============================================================================

# The caller sets input and output, the databases that the round reads and
# writes, and round, its number.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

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

# Hold is repaired to the margin that the specification derives (Timing
# margins) from the 6 ps that the chip needs at FF. The SDC leaves scan free,
# so shift paths are repaired with the functional ones, and a hold buffer may
# not take setup below zero. Round 2 takes the endpoints under the floor.
set hold_margin_ps 7.0
set hold_floor_ps  6.5

set block [ord::get_db_block]

puts "route_eco: round $round, before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Changed cells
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

# ----------------------------------------------------------------------------
# Legalisation and the incremental route
# ----------------------------------------------------------------------------

# Every unchanged cell is locked, so only the new and resized cells move and
# the routed neighbourhood stays as it is. A net whose pins changed or moved
# then loses its wires, and global and detailed routing route only those nets
# again. R19 rerouted so 72 nets, and its GDS was clean. R21 also removed the
# wires of every net on a cell beside a cell of a rerouted net (7,335 nets);
# that blanket step is gone.
proc legalise_and_route {changed {joined_nets {}}} {
    global block round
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

    set nets $joined_nets
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    set rerouted [destroy_wires $nets]
    puts "route_eco: round $round, wires of $rerouted nets of the changed cells removed"

    # A detailed route that stopped on a pin without an access point
    # (DRT-1231) left the pin in the file that ROUTE_ECO_NOACCESS names
    # (scripts/route_eco_run.sh). In the next attempt the nets on that pin's
    # cell and on the cells within 0.5 um of it lose their wires too, clock
    # nets aside, as the tool notes advise for nets that the ECO did not
    # touch.
    set stuck [noaccess_cells]
    if {[llength $stuck] > 0} {
        set count [destroy_wires [neighbour_nets $stuck]]
        puts "route_eco: round $round, wires of $count nets at [llength $stuck] cells with a pin without access removed"
    }

    global_route -end_incremental
    detailed_route \
        -output_drc            $::reports_dir/${::output}_drc.rpt \
        -drc_report_iter_step  5 \
        -verbose               1
    puts "route_eco: round $round, [detailed_route_num_drvs] violations after the incremental route"
}

# Removes the wires of the given nets and returns how many had one. Special
# and dont-touch nets (the spares') keep theirs.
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

# Cells of the pins that earlier attempts of this round could not reach
proc noaccess_cells {} {
    global block round
    set cells {}
    if {![info exists ::env(ROUTE_ECO_NOACCESS)] || ![file exists $::env(ROUTE_ECO_NOACCESS)]} {
        return $cells
    }
    set channel [open $::env(ROUTE_ECO_NOACCESS)]
    foreach pin [split [string trim [read $channel]] \n] {
        set pin [string trim $pin]
        if {$pin eq "" || [string match "input *" $pin]} continue
        # The router prints the database's name, brackets escaped; the bare
        # form is tried too.
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "route_eco: round $round, no cell for the pin without access $pin"
        }
        puts "route_eco: round $round, pin without access in an earlier attempt: $pin"
        lappend cells $inst
    }
    close $channel
    return [lsort -unique $cells]
}

# Signal nets on the given cells and on every cell within 0.5 um of one
proc neighbour_nets {cells} {
    global block
    set reach [$block micronsToDbu 0.5]
    set found {}
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        foreach other [$block getInsts] {
            set obox [$other getBBox]
            if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
            foreach iterm [$other getITerms] {
                set onet [$iterm getNet]
                if {$onet eq "NULL" || [$onet isSpecial] || [$onet getSigType] in {CLOCK POWER GROUND}} continue
                lappend found $onet
            }
        }
    }
    return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# End of a round
# ----------------------------------------------------------------------------

# Writes the database, extracts it where it changed (or passes the input's
# parasitics on) and reports its timing. The database is written before the
# extraction, which drops the router's patches: written after it, as from
# commit 8282e2e, R21's database lost them, and its GDS broke the M2 to M5
# spacing and via enclosure rules in 22,410 places, and round 2's detailed
# route read about two million violations from R22's round 1 database.
proc finish_round {changed} {
    global results_dir reports_dir corners platform_dir input output round
    write_db $results_dir/$output.odb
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

    puts "route_eco: round $round, after"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1

    foreach corner $corners {
        report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/${output}_setup_$corner.txt
        report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports_dir/${output}_hold_$corner.txt
    }
    puts "route_eco: round $round, timing reports written"
}
