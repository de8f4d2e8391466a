# ============================================================================
# eco.tcl
# Second-pass check added to the routed ECO database
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set corners  {ss ff}
source $flow_dir/../corners.tcl
source $flow_dir/../../flow/settings.tcl

set input   [expr {[info exists ::env(PASS_INPUT)] ? $::env(PASS_INPUT) : "$results_dir/7_eco.odb"}]
set cones   [expr {[info exists ::env(PASS_CONES)] ? $::env(PASS_CONES) : "$results_dir/8_pass_cones.tcl"}]
set started [clock seconds]

set report [open $reports_dir/8_1_pass_edit.txt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# New registers join a clock leaf or a scan enable net a few at a time, so
# that no leaf of the built tree changes much.
set leaf_share      4
set enable_share    4
set enable_group    24

# Cells follow the mean position of what they connect to. A net of more
# pins than this is a tree of its own and does not pull.
set place_rounds    40
set place_fanout    24

# Delay buffers of a new clock gate's branch: a BUFx16f adds about 12 ps at
# FF, and a branch takes at most eight
set delay_step_ps    12.0
set delay_buffer_cap 8

# Read buffers on the fan-in nets of the start (ps, pins, cells)
set read_slack_ps   60.0
set read_slew_ps    150.0
set read_loads      2
set read_buffer_cap 220

# Repair margins of the route ECO, in ps and percent
set hold_margin     7
set slew_margin     10
set cap_margin      10

# ----------------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------------

read_eco_db $input
set db    [ord::get_db]
set block [ord::get_db_block]

# New nets have no extracted parasitics, so every net is estimated from the
# placement first and the extracted ones replace the estimates where they
# exist. The SDC comes last, as in the other ECO sessions, because it places
# the port delays at the registers nearest the routed mean clock arrival.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners {
    read_spef -corner $corner [file rootname $input]_$corner.spef
}

set ::clock_tree_built 1
set flow_scan_free 1
read_sdc $flow_dir/../../constraints/alcor_smp_func.sdc
set_propagated_clock [all_clocks]

# scan_en is held in every sign-off mode, as in the route ECO. scan_mode is
# held at 0 as in sign-off's functional mode: left free, the flow's SDC
# times rst_n through the test-mode reset bypass against the 1 ns reset
# budget, a path that no sign-off mode has (0 in func, 10 ns clocks in
# shift), and on which the leakage-recovery ECO spent slack. The scan-input
# paths of shift stay timed, since scan_en is free.
set_false_path -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Worst setup and hold slack over both corners, in ps
proc worst_slacks {} {
    set words {}
    foreach side {max min} {
        set worst ""
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [$end slack] < $worst} {
                set worst [$end slack]
            }
        }
        lappend words "[expr {$side eq "max" ? "setup" : "hold"}] [format %.1f [sta::time_sta_ui $worst]] ps"
    }
    return [join $words ", "]
}

note "pass_check: $input read at [expr {[clock seconds] - $started}] s"
note "pass_check: before: [worst_slacks]"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports_dir/8_1_pass_before_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/8_1_pass_before_hold.txt

# Setup slack and slew of every driver pin of the start, in ps, for the
# choice of the fan-in nets that get a read buffer
proc start_pin_figures {pin_name} {
    set pin [get_pins $pin_name]
    set slack [get_property $pin slack_max]
    set slew  [get_property $pin slew_max]
    return [list [expr {$slack eq "" || $slack eq "INF" ? 1e6 : double($slack)}] \
                 [expr {$slew eq "" ? 0.0 : double($slew)}]]
}

# Every cell of the start and its place, for the counts at the end
array set start_place {}
foreach inst [$block getInsts] {
    set start_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The database escapes the brackets of flattened names.
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "pass_check: no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_of {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net and the nets below it through plain buffers
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[buffered_nets $output]
            }
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Result bit 31
# ----------------------------------------------------------------------------

# The RTL tied the bit low, and the tie cell drives the port. It goes, and
# the new result register drives the port in its place.
source $cones
set removed {}
set port_nets [dict create]
foreach entry $eco_outputs {
    lassign $entry port reference
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "pass_check: no net on port $port"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            error "pass_check: $port is driven by [$inst getName], not by a tie cell"
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict set port_nets [lindex $reference 1] $net
}
note "pass_check: removed [llength $removed] tie cells: $removed"

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Flops become their SDFH twins, as the scan stage makes them. Gates and
# nets get names of their own, registers keep theirs.
set added      {}
set registers  {}
set gates      {}
set new_nets   $port_nets
set net_index  0
set clock_refs {}
set enable_pins {}

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block "pass_check_net_$::net_index"]
        incr ::net_index
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}

proc reference_net {reference} {
    switch [lindex $reference 0] {
        net {
            return [new_net [lindex $reference 1]]
        }
        pin {
            set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "pass_check: no net on [lindex $reference 1]/[lindex $reference 2]"
            }
            return [$iterm getNet]
        }
        port {
            return [[$::block findBTerm [lindex $reference 1]] getNet]
        }
        default {
            error "pass_check: reference $reference"
        }
    }
}

# Existing nets that the new cells read, by pin, for the choice of a
# nearer buffered copy after placement
set read_pins {}

foreach entry $eco_cells {
    lassign $entry name master kind pins
    if {$kind eq "register"} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            error "pass_check: register $name is a $master"
        }
        set master SDFHx${drive}_ASAP7_75t_$vt
        set inst_name [odb_name $name]
    } else {
        set inst_name "pass_check[string map {_ {}} $name]"
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "pass_check: no master $master"
    }
    if {[$block findInst $inst_name] ne "NULL"} {
        error "pass_check: $inst_name is already in the database"
    }
    set inst [odb::dbInst_create $block $lib_master $inst_name]
    lappend added $inst
    if {$kind eq "register"} {
        lappend registers $inst
    } elseif {$kind eq "gate"} {
        lappend gates $inst
    }
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "pass_check: $master has no pin $pin"
        }
        switch [lindex $reference 0] {
            clock {
                lappend clock_refs [list $inst [lindex $reference 1]]
            }
            scan_en {
                lappend enable_pins $iterm
            }
            default {
                set net [reference_net $reference]
                $iterm connect $net
                if {[lindex $reference 0] eq "pin"} {
                    lappend read_pins $iterm
                }
            }
        }
    }
}
foreach inst $gates {
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
}
note "pass_check: [llength $added] cells added, [llength $registers] registers, [llength $gates] clock gates, [dict size $new_nets] new nets"

# ----------------------------------------------------------------------------
# Placement near the fan-in
# ----------------------------------------------------------------------------

# Each new cell moves to the mean of the cells that it connects to, drivers
# counted twice, until the positions settle. Clock, scan and scan enable
# pins are not connected yet and do not pull.
set is_new [dict create]
foreach inst $added {
    dict set is_new $inst 1
}
array set position {}
set anchors [dict create]
foreach inst $added {
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > $place_fanout} {
            if {[$iterm isOutputSignal]} continue
            set pins [list [net_driver $net]]
        }
        foreach other $pins {
            if {$other eq "" || [$other getInst] eq $inst} continue
            set weight [expr {[$other isOutputSignal] ? 2 : 1}]
            lappend links [list [$other getInst] $weight]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend links [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 2]
        }
    }
    dict set anchors $inst $links
}

proc link_position {link} {
    set object [lindex $link 0]
    if {[llength $object] == 2} {
        return $object
    }
    if {[dict exists $::is_new $object]} {
        return $::position($object)
    }
    return [centre $object]
}

# Start from the fixed neighbours alone
set core [$block getCoreArea]
set fallback [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $added {
    set x 0.0; set y 0.0; set total 0
    foreach link [dict get $anchors $inst] {
        if {[dict exists $is_new [lindex $link 0]]} continue
        lassign [link_position $link] px py
        set weight [lindex $link 1]
        set x [expr {$x + $weight * $px}]
        set y [expr {$y + $weight * $py}]
        incr total $weight
    }
    set position($inst) [expr {$total ? [list [expr {$x / $total}] [expr {$y / $total}]] : $fallback}]
}
for {set round 0} {$round < $place_rounds} {incr round} {
    foreach inst $added {
        set x 0.0; set y 0.0; set total 0
        foreach link [dict get $anchors $inst] {
            lassign [link_position $link] px py
            set weight [lindex $link 1]
            set x [expr {$x + $weight * $px}]
            set y [expr {$y + $weight * $py}]
            incr total $weight
        }
        if {$total} {
            set position($inst) [list [expr {$x / $total}] [expr {$y / $total}]]
        }
    }
}
foreach inst $added {
    lassign $position($inst) x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(int($x - $width / 2), [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(int($y - $height / 2), [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The routed database is filled, so the fillers go while cells are placed.
# Those that no new cell covers come back afterwards under their own names
# and places.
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
note "pass_check: [llength $filler_list] fillers taken out"

# Every other cell is locked, so only the new ones move.
proc legalise {movable} {
    set free [dict create]
    foreach inst $movable {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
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
    return [ord::dbu_to_microns $worst]
}
set shift [legalise $added]
note [format "pass_check: new cells placed, largest legalising move %.1f um" $shift]

# A read of a buffered net takes the copy whose driver is nearest.
set moved_reads 0
foreach iterm $read_pins {
    set net  [$iterm getNet]
    set here [centre [$iterm getInst]]
    set best $net
    set best_distance ""
    foreach candidate [buffered_nets $net] {
        set driver [net_driver $candidate]
        if {$driver eq ""} continue
        set gap [distance $here [centre [$driver getInst]]]
        if {$best_distance eq "" || $gap < $best_distance} {
            set best $candidate
            set best_distance $gap
        }
    }
    if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved_reads
    }
}
note "pass_check: $moved_reads reads moved to a nearer buffered copy"

# A net of the start that the new cells read keeps its own timing when the
# new loads hang on a buffer beside its driver: the net then gains one input
# pin and a short wire. The buffers count towards the cells added, so only
# the nets where the load matters get one: a driver whose setup slack at SS
# is under read_slack_ps, or whose slew is over read_slew_ps, or that drives
# more than read_loads new pins. The rest read the net directly.
set read_nets [dict create]
foreach iterm $read_pins {
    dict lappend read_nets [$iterm getNet] $iterm
}
set candidates {}
dict for {net pins} $read_nets {
    set driver [net_driver $net]
    if {$driver eq "" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    lassign [start_pin_figures [pin_of $driver]] slack slew
    if {$slack < $read_slack_ps || $slew > $read_slew_ps || [llength $pins] > $read_loads} {
        lappend candidates [list $slack $net $driver $pins]
    }
}
set read_buffers {}
foreach candidate [lsort -real -index 0 $candidates] {
    if {[llength $read_buffers] >= $read_buffer_cap} break
    lassign $candidate slack net driver pins
    set index [llength $read_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "pass_check_read_$index"]
    lassign [centre [$driver getInst]] px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set copy [odb::dbNet_create $block "pass_check_read_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $copy
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $copy
    }
    lappend read_buffers $buffer
    lappend added $buffer
    dict set is_new $buffer 1
}
note "pass_check: [dict size $read_nets] start nets read, [llength $candidates] of them critical, [llength $read_buffers] read buffers added"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A register on a clock of the start joins the leaf of the nearest register
# that shares that clock in the new netlist, a few new sinks a leaf.
set leaf_use [dict create]
set gate_clocks {}
foreach entry $clock_refs {
    lassign $entry inst clock
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_clocks $entry
        continue
    }
    set here [centre $inst]
    set candidates {}
    foreach sibling [dict get $eco_clocks $clock] {
        set other [find_inst $sibling]
        lappend candidates [list [distance $here [centre $other]] [[$other findITerm CLK] getNet]]
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set leaf [lindex $candidate 1]
        if {![dict exists $leaf_use $leaf] || [dict get $leaf_use $leaf] < $leaf_share} {
            set chosen $leaf
            break
        }
    }
    dict incr leaf_use $chosen
    [$inst findITerm CLK] connect $chosen
}

# Each gate of the built tree drives its registers through a BUFx16f, the
# tree's only buffer. A new gate gets one at the centre of its registers, so
# that its clock keeps the slew and the insertion delay of the tree.
set clock_buffers {}
set gate_buffer [dict create]
foreach entry $gate_clocks {
    set inst [lindex $entry 0]
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
    set x 0; set y 0
    foreach iterm $sinks {
        lassign [centre [$iterm getInst]] px py
        incr x $px; incr y $py
    }
    set index [llength $clock_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] "pass_check_clkbuf_$index"]
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    # The gate stands beside its buffer, as the tree's gates stand beside
    # their roots, so that the gated net is short.
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks] + [[$inst getMaster] getHeight]}]
    set leaf [odb::dbNet_create $block "pass_check_clknet_$index"]
    $leaf setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $leaf
    lappend clock_buffers $buffer
    dict set gate_buffer $inst $buffer
    lappend added $buffer
    dict set is_new $buffer 1
    note "pass_check: clock gate [$inst getName] drives [llength $sinks] registers through [$buffer getName]"
}

# A new clock gate hangs where the gates of the built tree hang: on the
# clock input net of the nearest gate of the start. Its branch, one gate and
# one buffer, is then a little shorter than theirs (one gate and three
# buffer levels), so its registers are clocked no later than the others.
set start_gate_list {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $is_new $inst]} {
        lappend start_gate_list $inst
    }
}
foreach entry $gate_clocks {
    lassign $entry inst clock
    set here [centre $inst]
    set best ""
    foreach other $start_gate_list {
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set gap [distance $here [centre $other]]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
            set best_gate $other
        }
    }
    [$inst findITerm CLK] connect $best
    note [format "pass_check: clock gate %s on %s, beside gate %s of the start (%.1f um)" \
              [$inst getName] [$best getName] [$best_gate getName] [ord::dbu_to_microns $best_gap]]
}
note "pass_check: new registers on [dict size $leaf_use] clock leaves"

# The start's gates reach their registers through three buffer levels below
# their root, the new gates through one buffer, so the new registers would be
# clocked about 60 ps early at FF, which costs hold where a new register
# feeds a register of the start. Each new gate's branch gets BUFx16f delay
# buffers, as the tree's own delay chains, until the mean early arrival of
# its registers at FF is within half a buffer of the start registers' mean.
# The new clock nets are estimated from the placement for this, the start's
# nets keep their extracted parasitics.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner [file rootname $input]_$corner.spef
}
proc mean_arrivals {pins} {
    set late 0.0; set soon 0.0; set count 0
    foreach pin $pins {
        set a [get_property $pin arrival_max_rise]
        set b [get_property $pin arrival_min_rise]
        if {$a eq "" || $b eq ""} continue
        set late [expr {$late + $a}]
        set soon [expr {$soon + $b}]
        incr count
    }
    return [list [expr {$late / $count}] [expr {$soon / $count}]]
}
set start_clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macros} continue
    if {[dict exists $is_new [sta::sta_to_db_inst $cell]]} continue
    lappend start_clock_pins $pin
}
lassign [mean_arrivals $start_clock_pins] mean_late mean_soon
note [format "pass_check: start registers' mean clock arrival %.1f ps at SS, %.1f ps at FF" $mean_late $mean_soon]
foreach entry $gate_clocks {
    set inst [lindex $entry 0]
    set leaf_buffer [dict get $gate_buffer $inst]
    set sink_pins {}
    foreach iterm [[[$leaf_buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sink_pins [get_pins [pin_of $iterm]]
        }
    }
    set count 0
    while {1} {
        lassign [mean_arrivals $sink_pins] late soon
        if {$mean_soon - $soon <= $delay_step_ps / 2 || $count >= $delay_buffer_cap} break
        set delay [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] "pass_check_clkdelay_[llength $clock_buffers]"]
        $delay setLocation {*}[$leaf_buffer getLocation]
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block "pass_check_clkdelay_net_[llength $clock_buffers]"]
        $net setSigType CLOCK
        set above [[$leaf_buffer findITerm A] getNet]
        [$leaf_buffer findITerm A] disconnect
        [$delay findITerm A] connect $above
        [$delay findITerm Y] connect $net
        [$leaf_buffer findITerm A] connect $net
        lappend clock_buffers $delay
        lappend added $delay
        dict set is_new $delay 1
        incr count
    }
    note [format "pass_check: clock gate %s: %d delay buffers, its registers' mean arrival %.1f ps at SS (%+.1f), %.1f ps at FF (%+.1f)" \
              [$inst getName] $count $late [expr {$late - $mean_late}] $soon [expr {$soon - $mean_soon}]]
}

# ----------------------------------------------------------------------------
# Scan enables
# ----------------------------------------------------------------------------

# A new gate takes its test enable from the nearest gate of the start.
set start_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $is_new $inst]} {
        lappend start_gates $inst
    }
}
foreach iterm $enable_pins {
    set here [centre [$iterm getInst]]
    set best ""
    foreach other $start_gates {
        set gap [distance $here [centre $other]]
        if {$best eq "" || $gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    $iterm connect [[$best findITerm SE] getNet]
}

# Scan flops of the start, for the enables and the chains
set start_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new $inst]} {
        lappend start_flops [list $inst {*}[centre $inst]]
    }
}

proc nearest_flop {here} {
    set best ""
    foreach entry $::start_flops {
        set gap [expr {abs([lindex $entry 1] - [lindex $here 0]) + abs([lindex $entry 2] - [lindex $here 1])}]
        if {$best eq "" || $gap < $best_gap} {
            set best [lindex $entry 0]
            set best_gap $gap
        }
    }
    return $best
}

# New scan flops share the enable net of the nearest flop of the start, a
# few at a time. Where a net would take more, they get a buffer of their
# own from the net above it, as the scan stage builds the enable tree.
set enable_groups [dict create]
foreach inst $registers {
    set leaf [[[nearest_flop [centre $inst]] findITerm SE] getNet]
    dict lappend enable_groups $leaf [$inst findITerm SE]
}
set enable_buffers {}
dict for {leaf pins} $enable_groups {
    if {[llength $pins] <= $enable_share} {
        foreach iterm $pins {
            $iterm connect $leaf
        }
        continue
    }
    set driver [net_driver $leaf]
    set parent [expr {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] ?
                      [[[$driver getInst] findITerm A] getNet] : $leaf}]
    for {set i 0} {$i < [llength $pins]} {incr i $enable_group} {
        set group  [lrange $pins $i [expr {$i + $enable_group - 1}]]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "pass_check_enable_[llength $enable_buffers]"]
        set x 0; set y 0
        foreach iterm $group {
            lassign [centre [$iterm getInst]] px py
            incr x $px; incr y $py
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "pass_check_enable_net_[llength $enable_buffers]"]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        lappend enable_buffers $buffer
        lappend added $buffer
        dict set is_new $buffer 1
    }
}
note "pass_check: [llength $enable_buffers] scan enable buffers added"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chain file of the start lists each chain in shift order.
set chain_file [open $results_dir/scan_chains.txt]
set chains {}
set chain -1
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+)$} $line -> chain]} {
        lappend chains {}
    } elseif {$chain >= 0 && [regexp {^  (\S+)( lock-up)?$} $line -> name lockup]} {
        lset chains $chain [concat [lindex $chains $chain] [list [list $name [expr {$lockup ne ""}]]]]
    }
}
close $chain_file
if {[llength $chains] != 16} {
    error "pass_check: [llength $chains] chains in $results_dir/scan_chains.txt"
}

# Each chain is checked against the database: every stage shifts from the
# one before it, through any hold buffers that repair put between them.
proc shift_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A link is a stage and the scan input that it feeds. New flops go in
# ahead of that input, behind any hold buffers of the link.
set lengths {}
set links {}
for {set c 0} {$c < 16} {incr c} {
    set previous ""
    set count 0
    set chain_links {}
    foreach entry [lindex $chains $c] {
        lassign $entry name lockup
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "pass_check: chain $c lists $name, which is not in the database"
        }
        set scan_input [$inst findITerm [expr {$lockup ? "D" : "SI"}]]
        if {$previous ne "" && [shift_source $scan_input] ne $previous} {
            error "pass_check: chain $c does not shift from [$previous getName] to $name"
        }
        if {$lockup} {
            # Only the clk segment of a chain takes new flops.
            set chain_links {}
        } else {
            if {$previous ne "" && ![string match DLL* [[$previous getMaster] getName]]} {
                lappend chain_links [list $previous $scan_input]
            }
            incr count
        }
        set previous $inst
    }

    # The chain end, ahead of its scan_out buffer
    set out_net [[$block findBTerm "scan_out\[$c\]"] getNet]
    set buffer [[net_driver $out_net] getInst]
    if {[shift_source [$buffer findITerm A]] ne $previous} {
        error "pass_check: chain $c does not end on scan_out\[$c\]"
    }
    lappend chain_links [list $previous [$buffer findITerm A]]
    lappend lengths $count
    lappend links $chain_links
}
note "pass_check: chain lengths before: $lengths"

# Chains stay within one flop of each other: the longest ones after the ECO
# are those that were longest before it.
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $registers]}]
set floor [expr {$total / 16}]
set extra [expr {$total % 16}]
set order [lsort -integer -decreasing -index 1 [lmap c [lsearch -all [lrepeat 16 x] x] {list $c [lindex $lengths $c]}]]
set need [lrepeat 16 0]
set rank 0
foreach entry $order {
    lassign $entry c length
    lset need $c [expr {$floor + ($rank < $extra ? 1 : 0) - $length}]
    if {[lindex $need $c] < 0} {
        error "pass_check: chain $c is already longer than $floor flops"
    }
    incr rank
}

# Each new flop goes to a chain that passes near it, nearest pairs first.
set pairs {}
foreach inst $registers {
    set here [centre $inst]
    for {set c 0} {$c < 16} {incr c} {
        set best ""
        foreach link [lindex $links $c] {
            set gap [distance $here [centre [lindex $link 0]]]
            if {$best eq "" || $gap < $best} {
                set best $gap
            }
        }
        lappend pairs [list $best $c $inst]
    }
}
set assigned [dict create]
set members [lrepeat 16 {}]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap c inst
    if {[dict exists $assigned $inst] || [llength [lindex $members $c]] >= [lindex $need $c]} continue
    dict set assigned $inst $c
    lset members $c [concat [lindex $members $c] [list $inst]]
}

# Each chain's new flops form one segment, ordered nearest first, which is
# spliced in where it adds the least wire.
proc segment_order {flops} {
    set order [list [lindex $flops 0]]
    set left [lrange $flops 1 end]
    while {[llength $left]} {
        set here [centre [lindex $order end]]
        set best 0
        for {set i 1} {$i < [llength $left]} {incr i} {
            if {[distance $here [centre [lindex $left $i]]] < [distance $here [centre [lindex $left $best]]]} {
                set best $i
            }
        }
        lappend order [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return $order
}

set spliced       [dict create]
set splice_points [dict create]
set splice_wire 0
for {set c 0} {$c < 16} {incr c} {
    set flops [lindex $members $c]
    if {![llength $flops]} continue
    set orders {}
    foreach start $flops {
        set segment [segment_order [concat [list $start] [lsearch -all -inline -not -exact $flops $start]]]
        set inner 0
        for {set i 1} {$i < [llength $segment]} {incr i} {
            incr inner [distance [centre [lindex $segment $i-1]] [centre [lindex $segment $i]]]
        }
        lappend orders [list $segment [centre [lindex $segment 0]] [centre [lindex $segment end]] $inner]
    }
    set best ""
    foreach link [lindex $links $c] {
        lassign $link from target
        set a [centre $from]
        set b [centre [$target getInst]]
        foreach order $orders {
            lassign $order segment first last inner
            set cost [expr {[distance $a $first] + $inner + [distance $last $b] - [distance $a $b]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $from $target $segment]
                set best_cost $cost
            }
        }
    }
    lassign $best from target segment
    set splice_wire [expr {$splice_wire + $best_cost}]

    # from -> head buffer -> segment -> end buffer -> target. The head
    # buffer stands beside the stage before the segment, so that the start's
    # net gains one short branch and the hold repair may work on the rest.
    set net [$target getNet]
    $target disconnect
    set head [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "pass_check_scan_head_$c"]
    lassign [centre $from] px py
    $head setLocation $px $py
    $head setPlacementStatus PLACED
    [$head findITerm A] connect $net
    set net [odb::dbNet_create $block "pass_check_scan_start_$c"]
    [$head findITerm Y] connect $net
    lappend added $head
    dict set is_new $head 1
    foreach inst $segment {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "pass_check_scan_net_[dict size $spliced]"]
        }
        set net [$output getNet]
        dict set spliced $inst $c
    }
    # The segment ends on a buffer of its own beside the stage that it feeds,
    # so that no net of the repair drives an input of the start.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "pass_check_scan_buf_$c"]
    lassign [centre [$target getInst]] px py
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "pass_check_scan_end_$c"]
    [$buffer findITerm Y] connect $net
    $target connect $net
    lappend added $buffer
    dict set is_new $buffer 1
    dict set splice_points $c [list [$from getName] $segment]
}
if {[dict size $spliced] != [llength $registers]} {
    error "pass_check: [expr {[llength $registers] - [dict size $spliced]}] new flops left out of the chains"
}

# The chain file of the ECO database, in the scan stage's layout
set new_lengths {}
set description [open $results_dir/8_pass_scan_chains.txt w]
puts $description [format "# %-5s %-9s %7s  %-13s %s" chain clock flops scan_in scan_out]
for {set c 0} {$c < 16} {incr c} {
    set length [expr {[lindex $lengths $c] + [llength [lindex $members $c]]}]
    lappend new_lengths $length
    set clock [expr {$c == 0 ? "apb_pclk+clk" : "clk"}]
    puts $description [format "  %-5d %-9s %7d  %-13s %s" $c $clock $length "scan_in\[$c\]" "scan_out\[$c\]"]
}
for {set c 0} {$c < 16} {incr c} {
    puts $description ""
    puts $description "chain $c"
    set inserted [expr {[dict exists $splice_points $c] ? [dict get $splice_points $c] : {}}]
    foreach entry [lindex $chains $c] {
        lassign $entry name lockup
        puts $description "  $name[expr {$lockup ? " lock-up" : ""}]"
        if {[llength $inserted] && $name eq [lindex $inserted 0]} {
            foreach inst [lindex $inserted 1] {
                puts $description "  [$inst getName]"
            }
        }
    }
}
close $description
note [format "pass_check: chain lengths after: %s, %.0f um of splice wire" $new_lengths [ord::dbu_to_microns $splice_wire]]
if {[tcl::mathfunc::max {*}$new_lengths] - [tcl::mathfunc::min {*}$new_lengths] > 1} {
    error "pass_check: chains differ by more than one flop"
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Only the new logic may change. Every cell of the start and every net that
# no new cell touches is held, so the repair buffers and sizes the new nets
# and the start nets that gained a load, and leaves the rest as it signed
# off.
proc hold_start {} {
    global block added is_new port_nets held_insts held_nets fanin_nets touched
    set touched [dict create]
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict values $port_nets] {
        dict set touched $net 1
    }
    set held_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $is_new $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_insts $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $touched $net] && ![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }

    # A touched net that also feeds a cell of the start is held as well: the
    # repair would buffer in front of that held cell, which it cannot rewire
    # (RSZ-3006). These are the fan-in nets that the new cells read; the scan
    # segments end on a buffer of their own, so no new driver feeds the start.
    set fanin_nets {}
    foreach net [dict keys $touched] {
        if {[$net isDoNotTouch]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $is_new [$iterm getInst]]} {
                $net setDoNotTouch 1
                lappend held_nets $net
                lappend fanin_nets $net
                break
            }
        }
    }
    set new_driven 0
    foreach net $fanin_nets {
        set driver [net_driver $net]
        if {$driver ne "" && [dict exists $is_new [$driver getInst]] &&
            ![string match pass_check_scan_end_* [$net getName]]} {
            incr new_driven
        }
    }
    if {$new_driven} {
        error "pass_check: $new_driven nets of new drivers other than the scan segment ends feed cells of the start"
    }
    note "pass_check: [llength $fanin_nets] nets into cells of the start held (fan-in and scan segment ends), [expr {[dict size $touched] - [llength $fanin_nets]}] nets free for repair"
}

proc release_start {} {
    foreach inst $::held_insts {
        $inst setDoNotTouch 0
    }
    foreach net $::held_nets {
        $net setDoNotTouch 0
    }
}

hold_start

# The new nets and the start nets that changed are estimated from the
# placement. The others keep their extracted parasitics.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner [file rootname $input]_$corner.spef
}
report_parasitic_annotation > $reports_dir/8_1_pass_annotation.txt
note "pass_check: after the edit: [worst_slacks]"

array set master_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations $repair_iterations
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use $hold_cells

# The scan input that a segment ends on belongs to the start, so the repair
# cannot buffer in front of it. Where its hold slack at FF is under the
# margin, the segment's end buffer takes the next slower hold cell.
proc fix_scan_ends {} {
    global block db hold_cells hold_margin
    set end_cells [concat BUFx2_ASAP7_75t_L $hold_cells]
    set end_swaps 0
    for {set c 0} {$c < 16} {incr c} {
        set buffer [$block findInst "pass_check_scan_buf_$c"]
        if {$buffer eq "NULL"} continue
        set sink ""
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set sink [pin_of $iterm]
            }
        }
        set step [lsearch -exact $end_cells [[$buffer getMaster] getName]]
        while {$step < [llength $end_cells] - 1} {
            set slack [get_property [get_pins $sink] slack_min]
            if {$slack eq "" || $slack eq "INF" || double($slack) >= $hold_margin} break
            incr step
            $buffer swapMaster [$db findMaster [lindex $end_cells $step]]
            incr end_swaps
        }
        set slack [get_property [get_pins $sink] slack_min]
        note [format "pass_check: chain %d ends on %s through %s, hold slack %s ps" $c $sink \
                  [[$buffer getMaster] getName] $slack]
    }
}
fix_scan_ends

release_start

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
        lappend repaired $inst
        lappend added $inst
        dict set is_new $inst 1
    } elseif {$master_before($name) ne [[$inst getMaster] getName] && ![dict exists $is_new $inst]} {
        error "pass_check: repair resized $name of the start"
    }
}
note "pass_check: repair added [llength $repaired] cells"

set shift [legalise $added]
note [format "pass_check: repair cells placed, largest legalising move %.1f um" $shift]


# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

# A net whose pins changed loses its wires, and only those nets are routed
# again.
set rerouted [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted $net 1
        }
    }
}
foreach net [dict values $port_nets] {
    dict set rerouted $net 1
}
set wires 0
foreach net [dict keys $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
note "pass_check: wires of $wires nets removed, [dict size $rerouted] nets to route"

global_route -end_incremental

# The rows are filled again. The filler placer does not see fillers that are
# already placed, so it fills every gap, and a filler that comes out where
# a filler of the start stood, with the same master, takes that filler's
# name back. The others keep the PASS_FILLER_ prefix.
# The leakage-recovery ECO left RVT cells beside the gaps, so the RVT
# fillers join the flow's two flavours.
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
note "pass_check: fillers: [llength $filler_list] in the start, $renamed back under their names, [expr {[llength $filler_list] - $renamed}] gone, $new_fillers new"
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Counts and timing on the global routes
# ----------------------------------------------------------------------------

set counts [dict create added 0 removed 0 resized 0 moved 0]
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set present $name 1
    if {![info exists start_place($name)]} {
        dict incr counts added
        continue
    }
    lassign $start_place($name) master x y
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        dict incr counts moved
    }
}
foreach name [array names start_place] {
    if {![dict exists $present $name] && ![string match FILLER* [lindex $start_place($name) 0]]} {
        dict incr counts removed
    }
}
note "pass_check: cells added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], moved [dict get $counts moved], fillers aside"

estimate_parasitics -global_routing
foreach corner $corners {
    read_spef -corner $corner [file rootname $input]_$corner.spef
}
note "pass_check: on global routes: [worst_slacks]"
report_check_types -max_slew -max_capacitance -violators > $reports_dir/8_1_pass_electrical.txt

# Release 1.0.1 keeps every slew 10 % inside the kit's limit (Timing margins),
# so the pins over 288 ps are listed as well.
set_max_transition 288 [current_design]
report_check_types -max_slew -violators > $reports_dir/8_1_pass_slew_margin.txt
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/8_1_pass_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 > $reports_dir/8_1_pass_hold_$corner.txt
}

write_db $results_dir/8_1_pass_grt.odb
note "pass_check: edit took [expr {[clock seconds] - $started}] s"
close $report
