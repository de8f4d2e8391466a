# ============================================================================
# cts.tcl
# Clock trees and timing repair at SS and FF
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

read_db $results_dir/3_scan.odb

set sdc_file $flow_dir/../constraints/alcor_smp_func.sdc
set flow_scan_free 1
read_sdc $sdc_file

# The platform's clock wire is 51 ohm/um, but the tree runs on M5 with 19.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives the SRAMs a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off before the tree and hung
# on the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# ----------------------------------------------------------------------------
# Architectural clock gates
# ----------------------------------------------------------------------------

# The bins gate drives the one gated branch that the tree builder does not pad,
# and every other branch is padded to it. An ICGx1 there drives its branch at
# 243 ps slew, so the four unit gates take the strongest SLVT gate.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
    if {[string match *u_icg [$inst getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $gates unit clock gates set to [$gate_master getName]"

detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder moves every sink onto a leaf buffer, so the spare flops
# are freed from dont-touch until the tree and its trimming are done. They
# sit on clk itself, so each lands on a leaf of the ungated tree. odb refuses
# connections to dont-touch cells (ODB-0369).
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
puts "cts: [llength $spare_flops] spare flops on the tree"

clock_tree_synthesis \
    -root_buf                     BUFx16f_ASAP7_75t_SL \
    -buf_list                     {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Returns the nets below a clock net that drive registers, following the
# buffers that the tree builder added.
proc leaf_nets {net} {
    set leaves {}
    set below  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend below $output
            }
        } else {
            set leaves [list $net]
        }
    }
    foreach output $below {
        lappend leaves {*}[leaf_nets $output]
    }
    return [lsort -unique $leaves]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set macro_feeds {}
foreach pair $macro_clocks {
    lassign $pair iterm name
    set root [$block findNet $name]
    set box  [$iterm getBBox]
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
        set driver [net_driver $leaf]
        if {$driver eq ""} {
            set distance 0
        } else {
            set other [[$driver getInst] getBBox]
            set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best $root
    }

    # The SRAM inputs need 50 ps of hold, so the macro is clocked one buffer
    # ahead of the registers that drive it, and the read data gains the same
    # time. Its 25 fF pins would slow a register branch, so each macro gets a
    # buffer of its own, fed from the net above the leaf buffer's parent.
    set feed $best
    for {set level 0} {$level < 2} {incr level} {
        set driver [net_driver $feed]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    lappend macro_feeds [list $iterm $feed $box $best_distance]
}

foreach entry $macro_feeds {
    lassign $entry iterm feed box best_distance
    set key "[[$iterm getInst] getName] [$feed getName]"
    if {![info exists macro_net($key)]} {
        set index  [array size macro_net]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_macro_$index]
        set macro_net($key) [odb::dbNet_create $block clknet_macro_$index]
        $macro_net($key) setSigType CLOCK
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $macro_net($key)
    }
    $iterm connect $macro_net($key)
    puts [format "cts: %-40s on %-20s from %-32s, nearest leaf driver %.1f um away" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$macro_net($key) getName] [$feed getName] \
        [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------

# The latency balancer pads the yosys clock gates and the ungated registers
# with chains of delay buffers, and the chains overshoot where a branch is
# long below its gate. In R20's tree only two gates' branches were unpadded
# (mean 379 ps, latest 393 ps at SS), while gates with 7 delay buffers above
# them reached 410 to 425 ps and took the register mean to 396 ps. Each round
# times the tree again. It first moves every late register with a long leaf
# wire to the nearest leaf buffer below its own gate. A round without such a
# move takes each gate with late registers up its own chain of buffers
# (below), and a round without either removes the delay buffer nearest above
# each late register, unless a register below that buffer would fall under
# the floor. The floor is 30 ps under the round's register mean, so a port
# register keeps 10 ps of its 40 ps window for routing and the mean's shift.
# A register is late 20 ps over that mean, and at most at the insertion
# bound, which leaves 10 ps of the specification's 400 ps to routing.
set late_depth   20
set insertion_bound 390
set long_wire    10
set floor_depth  30
set trim_rounds  10

# A removed buffer's sinks join the net above it, and a long wire there
# slows their clock edge, as the register on a trunk net below shows. A
# buffer stays where any of its sinks would lie further than this, in um,
# from the driver above it.
set trim_reach   20

# Largest Manhattan distance, in um, from the driver of net to the sinks of
# the buffer output that iterm is
proc trim_reach {iterm net} {
    set above [net_driver $net]
    if {$above eq ""} {
        return 1e9
    }
    set origin [[$above getInst] getBBox]
    set reach 0
    foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        set box  [[$sink getInst] getBBox]
        set span [ord::dbu_to_microns [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]]
        if {$span > $reach} {
            set reach $span
        }
    }
    return $reach
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set output [$inst getFirstOutput]
        if {[regexp {^(BUF|ICG)} [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[clock_sinks [$output getNet]]
        } else {
            lappend sinks [pin_name $iterm]
        }
    }
    return $sinks
}

proc pin_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc register_iterm {block name} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    return [$inst findITerm [file tail $name]]
}

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

set_propagated_clock [get_clocks clk]
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
        lappend register_pins $pin
    }
}

# Registers on trunk nets. The tree builder can leave a register on a net
# that drives leaf buffers. In R19 and again in R20, g_lane[4].u_lane.q[0]
# hung on a trunk of the lane clock 47 um from its driver, at 89.6 ps of
# clock slew at TT in R19's sign-off (at most 60) and 103.7 ps at SS on R20's
# placement estimates. Each such register moves to the nearest leaf net of
# its own root that drives registers alone.
proc root_net {net} {
    while {[set driver [net_driver $net]] ne ""} {
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} break
        set net [[clock_input $cell] getNet]
    }
    return $net
}

proc drives_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set off_trunk 0
foreach pin $register_pins {
    set iterm [register_iterm $block [get_full_name $pin]]
    set net   [$iterm getNet]
    if {![drives_buffers $net]} continue
    set box  [[$iterm getInst] getBBox]
    set best ""
    set best_distance ""
    foreach leaf [leaf_nets [root_net $net]] {
        if {[drives_buffers $leaf]} continue
        set driver [net_driver $leaf]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set other    [[$driver getInst] getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    puts [format "cts: register %s off trunk net %s onto leaf net %s, %.1f um from its driver" \
        [get_full_name $pin] [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    $iterm disconnect
    $iterm connect $best
    incr off_trunk
}
puts "cts: $off_trunk registers moved off trunk nets"

set moved   0
set trimmed {}
for {set round 0} {$round < $trim_rounds} {incr round} {
    estimate_parasitics -placement
    array unset arrival
    set total 0.0
    foreach pin $register_pins {
        set name [get_full_name $pin]
        set arrival($name) [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival($name)}]
    }
    set mean         [expr {$total / [llength $register_pins]}]
    set floor        [expr {$mean - $floor_depth}]
    set late_arrival [expr {min($mean + $late_depth, $insertion_bound)}]

    set late {}
    foreach name [lsort [array names arrival]] {
        if {$arrival($name) > $late_arrival} {
            lappend late [list $name $arrival($name)]
        }
    }
    set late [lsort -real -decreasing -index 1 $late]

    # Long leaf wires
    set moves 0
    foreach entry $late {
        lassign $entry name time
        set iterm  [register_iterm $block $name]
        set leaf   [$iterm getNet]
        set driver [net_driver $leaf]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {$time - [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise] < $long_wire} continue

        set root $leaf
        while {[set driver [net_driver $root]] ne ""} {
            set cell [$driver getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} break
            set root [[clock_input $cell] getNet]
        }
        set box  [[$iterm getInst] getBBox]
        set best $leaf
        set best_distance ""
        foreach net [leaf_nets $root] {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            set registers 0
            foreach sink [$net getITerms] {
                if {[info exists arrival([pin_name $sink])]} {
                    set registers 1
                }
            }
            if {!$registers} continue
            set other    [[$driver getInst] getBBox]
            set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne $leaf} {
            $iterm disconnect
            $iterm connect $best
            incr moves
        }
    }
    if {$moves > 0} {
        puts [format "cts: round %d, %d registers over %.1f ps, %d moved to a nearer leaf buffer" $round [llength $late] $late_arrival $moves]
        incr moved $moves
        continue
    }

    # Late clock gates. A delay chain above a root leaf often feeds several
    # gates, so removing one of its buffers would take early registers under
    # the floor. A gate whose registers are late is instead moved up its own
    # delay chain, one buffer at a time, while its latest register stays over
    # the bound and its earliest stays over the floor, and while the chain's
    # driver lies within the trim reach of the gate.
    set gate_moves 0
    set seen {}
    foreach entry $late {
        lassign $entry name time
        set net [[register_iterm $block $name] getNet]
        set gate ""
        while {[set driver [net_driver $net]] ne ""} {
            set cell [$driver getInst]
            if {[string match ICG* [[$cell getMaster] getName]]} {
                set gate $cell
                break
            }
            if {![string match BUF* [[$cell getMaster] getName]]} break
            set net [[clock_input $cell] getNet]
        }
        if {$gate eq "" || [$gate getName] in $seen} continue
        lappend seen [$gate getName]
        set low  ""
        set high ""
        foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
            if {![info exists arrival($sink)]} continue
            if {$low eq "" || $arrival($sink) < $low} {
                set low $arrival($sink)
            }
            if {$high eq "" || $arrival($sink) > $high} {
                set high $arrival($sink)
            }
        }
        if {$high eq "" || $high <= $late_arrival} continue
        set clock  [$gate findITerm CLK]
        set target [$clock getNet]
        set gain   0.0
        set steps  0
        set origin [$gate getBBox]
        while {$high - $gain > $late_arrival} {
            set driver [net_driver $target]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set buffer [$driver getInst]
            set delay  [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
            if {$low - $gain - $delay < $floor} break
            set upper [[$buffer findITerm A] getNet]
            set above [net_driver $upper]
            if {$above eq ""} break
            set box  [[$above getInst] getBBox]
            if {[ord::dbu_to_microns [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]] > $trim_reach} break
            set target $upper
            set gain   [expr {$gain + $delay}]
            incr steps
        }
        if {$steps == 0} continue
        puts [format "cts: clock gate %s (%.1f to %.1f ps) up %d delay buffers onto %s, %.1f ps earlier" \
            [$gate getName] $low $high $steps [$target getName] $gain]
        $clock disconnect
        $clock connect $target
        incr gate_moves
    }
    if {$gate_moves > 0} {
        puts [format "cts: round %d, %d registers over %.1f ps, %d clock gates moved up their delay chain" $round [llength $late] $late_arrival $gate_moves]
        incr moved $gate_moves
        continue
    }

    # Delay buffers above late registers
    set chosen {}
    array unset shift
    array unset below
    foreach entry $late {
        lassign $entry name time
        if {[info exists shift($name)]} {
            set time [expr {$time - $shift($name)}]
        }
        if {$time <= $late_arrival} continue
        set net [[register_iterm $block $name] getNet]
        while {[set driver [net_driver $net]] ne ""} {
            set cell [[$driver getInst] getName]
            set net  [[clock_input [$driver getInst]] getNet]
            if {![string match delaybuf_* $cell] || $cell in $chosen} continue
            if {[trim_reach $driver $net] > $trim_reach} continue
            if {![info exists below($cell)]} {
                set below($cell) {}
                foreach sink [clock_sinks [$driver getNet]] {
                    if {[info exists arrival($sink)]} {
                        lappend below($cell) $sink
                    }
                }
            }
            set delay [expr {[get_property [get_pins $cell/Y] arrival_max_rise] - [get_property [get_pins $cell/A] arrival_max_rise]}]
            set low ""
            foreach sink $below($cell) {
                set value [expr {$arrival($sink) - ([info exists shift($sink)] ? $shift($sink) : 0) - $delay}]
                if {$low eq "" || $value < $low} {
                    set low $value
                }
            }
            if {$low ne "" && $low >= $floor} {
                lappend chosen $cell
                foreach sink $below($cell) {
                    set shift($sink) [expr {([info exists shift($sink)] ? $shift($sink) : 0) + $delay}]
                }
                break
            }
        }
    }
    puts [format "cts: round %d, %d registers over %.1f ps, floor %.1f ps, %d delay buffers removed" \
        $round [llength $late] $late_arrival $floor [llength $chosen]]
    if {[llength $chosen] == 0} break

    foreach cell $chosen {
        set buffer [$block findInst $cell]
        set input  [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        lappend trimmed $cell
    }
}
puts "cts: $moved registers moved, [llength $trimmed] delay buffers removed: [lsort -dictionary $trimmed]"

# The registers' clock pins with the highest slew at SS, on placement
# estimates, so that a long leaf wire shows here before sign-off
set clock_slews {}
foreach pin $register_pins {
    lappend clock_slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $clock_slews] 0 4] {
    puts [format "cts: clock pin %-50s slew %.1f ps at SS" {*}$entry]
}

foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the built tree, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Every sign-off mode holds scan_en by case analysis, so its tree of 12,000
# loads has no timing target. The flow leaves the port free for hold repair
# of the shift paths, and this exception keeps setup repair off the tree.
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
repair_design

# The fakeram inputs need about 50 ps of hold at every corner. A hold
# margin of 10 ps covers the gap between placement estimates and routing.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns $repair_tns_percent -max_iterations $repair_iterations

# The LVT delay cells give several times the delay of a buffer for their
# area, so hold repair alone may use them. R10 took 6,882 hold buffers
# without them.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40
set_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/4_cts_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports_dir/4_cts_hold_$corner.txt
    report_clock_skew -scenes $corner -digits 1 > $reports_dir/4_cts_skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_cts_electrical.txt

write_db $results_dir/4_cts.odb
