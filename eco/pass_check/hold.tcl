# ============================================================================
# hold.tcl
# Hold ECO on the routed second-pass check database: edit and global route
# ============================================================================

# The edit balanced the new clock branches and repaired hold on parasitics
# estimated from the placement. On the global routes six endpoints were below
# zero at FF (R15), and only the extracted routes tell. This stage times the
# routed database on its extracted parasitics, takes delay buffers out of a
# new clock gate's branch whose registers are clocked late against the start
# registers' mean, mends the hold misses with slower new buffers or hold
# cells, and routes the changed nets globally; hold_route.tcl routes them in
# detail in a session of its own, as the router needs most of the memory.
# Cells of the start are never resized or moved. A miss between two cells of
# the start is mended by hold cells in front of its pin as well, since the
# frozen logic allows buffers; each miss's path before the ECO goes to
# 8_3_pass_hold_paths.txt.
set flow_dir [file dirname [file normalize [info script]]]
set corners  {ss ff}
source $flow_dir/../corners.tcl
source $flow_dir/../../flow/settings.tcl
source $flow_dir/hold_common.tcl
set started [clock seconds]

set input [expr {[info exists ::env(PASS_HOLD_INPUT)] ? $::env(PASS_HOLD_INPUT) : "$results_dir/8_pass.odb"}]

set report [open $reports_dir/8_3_pass_hold.txt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# ----------------------------------------------------------------------------
# Database, extraction and constraints
# ----------------------------------------------------------------------------

read_eco_db $input
set db    [ord::get_db]
set block [ord::get_db_block]

set start_cells [load_start_cells $results_dir/7_eco.def]
set new_count 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {[is_new $inst]} {
        incr new_count
    }
}
note "pass_check: [dict size $start_cells] cells in the start, $new_count new cells in the routed ECO database"
if {$new_count == 0 || $new_count > 1100} {
    error "pass_check: $new_count new cells; the start's names do not match the database"
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The routed database's parasitics come from extract.tcl, whose session
# does not write the database (extraction rewrites the wires).
foreach corner $corners {
    read_spef -corner $corner $results_dir/8_pass.spef
}
read_constraints

note "pass_check: $input and its extracted parasitics read at [expr {[clock seconds] - $started}] s"
note "pass_check: routed, before: [worst_slacks]"
report_timing_files 8_3_pass_before
report_misses "on the routed database"

# ----------------------------------------------------------------------------
# Clock branches of the new gates
# ----------------------------------------------------------------------------

set new_gates [new_gates]
lassign [mean_arrivals [start_clock_pins]] mean_late mean_soon
note [format "pass_check: start registers' mean clock arrival %.1f ps at SS, %.1f ps at FF (extracted)" $mean_late $mean_soon]

set changed_nets [dict create]
set removed_cells {}
global_route -start_incremental

foreach gate $new_gates {
    lassign [branch_of $gate] delays leaf_buffers pins
    lassign [mean_arrivals $pins] late soon
    set before [format "%.1f ps at SS (%+.1f), %.1f ps at FF (%+.1f)" $late [expr {$late - $mean_late}] \
                    $soon [expr {$soon - $mean_soon}]]
    set taken 0
    while {[llength $delays] && $soon - $mean_soon > $delay_step_ps / 2} {
        # The last delay buffer of the chain goes, and what it drove (the
        # trunk or the leaf buffer) reads the net above it.
        set delay [lindex $delays 0]
        set delays [lrange $delays 1 end]
        set above [[$delay findITerm A] getNet]
        set below [[$delay findITerm Y] getNet]
        set loads {}
        foreach iterm [$below getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                $iterm disconnect
            }
        }
        [$delay findITerm A] disconnect
        [$delay findITerm Y] disconnect
        foreach iterm $loads {
            $iterm connect $above
        }
        lappend removed_cells [$delay getName]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $below
        dict set changed_nets $above 1
        incr taken
        lassign [mean_arrivals $pins] late soon
    }
    note [format "pass_check: clock gate %s: %s; %d delay buffers taken out, now %.1f ps at SS (%+.1f), %.1f ps at FF (%+.1f)" \
              [$gate getName] $before $taken $late [expr {$late - $mean_late}] $soon [expr {$soon - $mean_soon}]]
}

# ----------------------------------------------------------------------------
# Hold misses
# ----------------------------------------------------------------------------

# A miss may be mended where its endpoint is a new cell's pin or its net is
# driven by a new cell (a scan segment's end buffer, the new logic in front
# of result bit 31). A new single-load buffer in front of the pin takes the
# next slower hold cell; otherwise hold cells go in front of the pin, at most
# three in series, while the endpoint's setup slack stays above its floor.
# A miss between two cells of the start gets hold cells in front of its pin
# in the same way; a miss at an output port is listed and left.
set added_cells {}
set resized_cells [dict create]
set left {}
set buffer_index 0

proc slower_cells {master} {
    set order [concat BUFx2_ASAP7_75t_L $::hold_cells]
    set at [lsearch -exact $order $master]
    return [expr {$at < 0 ? {} : [lrange $order [expr {$at + 1}] end]}]
}

proc mend {pin_name} {
    global block db hold_margin setup_floor hold_cells hold_series added_cells resized_cells changed_nets buffer_index
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return "port"
    }
    set inst [$block findInst [odb_name [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
        error "pass_check: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "pass_check: no pin $pin_name"
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    set sink_new [is_new [$iterm getInst]]
    set driver_new [expr {$driver ne "" && [is_new [$driver getInst]]}]
    set kind [expr {$sink_new || $driver_new ? "new" : "start"}]

    # A new buffer that drives this pin alone is slowed first.
    if {$driver_new} {
        set buffer [$driver getInst]
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads == 1 && [llength [slower_cells [[$buffer getMaster] getName]]]} {
            foreach master [slower_cells [[$buffer getMaster] getName]] {
                set hold [pin_slack $pin_name min]
                if {$hold eq "" || $hold >= $hold_margin} break
                set previous [$buffer getMaster]
                $buffer swapMaster [$db findMaster $master]
                set setup [pin_slack $pin_name max]
                if {$setup ne "" && $setup < $setup_floor} {
                    $buffer swapMaster $previous
                    break
                }
                dict set resized_cells [$buffer getName] $master
                dict set changed_nets $net 1
            }
        }
    }

    # Hold cells in front of the pin
    for {set count 0} {$count < $hold_series} {incr count} {
        set hold [pin_slack $pin_name min]
        if {$hold eq "" || $hold >= $hold_margin} break
        # A hold cell takes about 20 ps at SS, so one goes in only where
        # setup has that to spare above its floor.
        set setup [pin_slack $pin_name max]
        if {$setup ne "" && $setup < $setup_floor + 20.0} break
        set net [$iterm getNet]
        set name "pass_check_hold_$buffer_index"
        lassign [centre [$iterm getInst]] x y
        dict set changed_nets $net 1
        # The hold cell takes the pin's place on its net and drives the pin.
        set buffer [odb::dbInst_create $block [$db findMaster [lindex $hold_cells 0]] $name]
        set out_net [odb::dbNet_create $block "pass_check_hold_net_$buffer_index"]
        incr buffer_index
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $iterm connect $out_net
        # Beside its load; the legaliser finds it a site.
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added_cells $buffer
        dict set changed_nets [[$buffer findITerm Y] getNet] 1
        # Slower cells while hold is short and setup allows
        foreach master [lrange $hold_cells 1 end] {
            set hold [pin_slack $pin_name min]
            if {$hold eq "" || $hold >= $hold_margin} break
            set previous [$buffer getMaster]
            $buffer swapMaster [$db findMaster $master]
            set setup [pin_slack $pin_name max]
            if {$setup ne "" && $setup < $setup_floor} {
                $buffer swapMaster $previous
                break
            }
        }
        set setup [pin_slack $pin_name max]
        if {$setup ne "" && $setup < $setup_floor} break
    }
    return $kind
}

set start_mended 0
file delete $reports_dir/8_3_pass_hold_paths.txt
foreach entry [hold_misses] {
    lassign $entry pin slack corner
    if {[string first / $pin] >= 0} {
        report_checks -path_delay min -to [get_pins $pin] -scenes $corner -digits 1 \
            >> $reports_dir/8_3_pass_hold_paths.txt
    }
    set kind [mend $pin]
    set after [pin_slack $pin min]
    if {$kind eq "port"} {
        lappend left $entry
        note [format "pass_check: %s %.1f ps at %s: an output port, left" $pin $slack $corner]
    } else {
        if {$kind eq "start"} {
            incr start_mended
        }
        note [format "pass_check: %s %.1f ps at %s (%s): now %s ps, setup %s ps" $pin $slack $corner \
                  [expr {$kind eq "start" ? "between cells of the start" : "new logic"}] \
                  [expr {$after eq "" ? "untimed" : [format %.1f $after]}] \
                  [expr {[pin_slack $pin max] eq "" ? "untimed" : [format %.1f [pin_slack $pin max]]}]]
    }
}
note "pass_check: [llength $added_cells] hold cells added, [dict size $resized_cells] new buffers slowed, [llength $removed_cells] delay buffers taken out, $start_mended misses between cells of the start among the mended, [llength $left] misses at output ports left"

# ----------------------------------------------------------------------------
# Placement of the hold cells
# ----------------------------------------------------------------------------

set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers $inst
    }
}
set filler_list {}
foreach inst $fillers {
    lappend filler_list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
unset fillers

# A slowed buffer may be wider than before, so it is legalised with the hold
# cells, and its nets are routed again.
set movable $added_cells
foreach name [dict keys $resized_cells] {
    set inst [$block findInst $name]
    lappend movable $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets $net 1
        }
    }
}
if {[llength $movable]} {
    set free [dict create]
    foreach inst $movable {
        dict set free $inst 1
        $inst setPlacementStatus PLACED
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [dict create]
    foreach inst $movable {
        dict set before $inst [$inst getLocation]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set worst 0
    foreach inst $movable {
        set worst [expr {max($worst, [distance [dict get $before $inst] [$inst getLocation]])}]
    }
    note [format "pass_check: hold cells and slowed buffers placed, largest legalising move %.1f um" [ord::dbu_to_microns $worst]]
}

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------

foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets $net 1
        }
    }
}
set wires 0
foreach net [dict keys $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
note "pass_check: wires of $wires nets removed, [dict size $changed_nets] nets to route"
global_route -end_incremental

filler_placement -prefix PASS_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                                       FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set old_fillers [dict create]
foreach entry $filler_list {
    lassign $entry name master_name x y orient
    dict set old_fillers "$x $y $master_name" $name
}
set renamed 0
set new_fillers 0
foreach inst [$block getInsts] {
    if {![string match PASS_FILLER_* [$inst getName]]} continue
    set key "[join [$inst getLocation]] [[$inst getMaster] getName]"
    if {[dict exists $old_fillers $key]} {
        $inst rename [dict get $old_fillers $key]
        incr renamed
    } else {
        incr new_fillers
    }
}
note "pass_check: fillers: [llength $filler_list] before, $renamed back under their names, $new_fillers new"
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $results_dir/8_3_pass_hold_grt.odb
note "pass_check: hold edit took [expr {[clock seconds] - $started}] s"
close $report
