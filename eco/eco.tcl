# ============================================================================
# eco.tcl
# Leakage recovery by Vt swaps on the routed database
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set corners  {ss ff}
source $flow_dir/corners.tcl

# OpenROAD 26Q2 has modes (define_scene -mode, read_sdc -mode), but its
# set_scene lacks the command behind it, and the port-delay helper that the
# SDC sources refuses a second input delay with a reference pin on a port,
# which a second mode in the session needs. Each mode is therefore timed in
# a session of its own, and the ECO runs in three passes on the closed
# database. The pick pass chooses the swaps and checks them batch by batch
# in func. The shift pass replays the batches and checks each in shift. The
# check pass applies what stayed in one batch, checks it in func once more
# and writes the ECO database.
set pass    [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "pick"}]
set input   [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$results_dir/6_final.odb"}]
set started [clock seconds]

if {$pass ni {pick shift check}} {
    error "eco: ECO_PASS is $pass, not pick, shift or check"
}
set mode [expr {$pass eq "shift" ? "shift" : "func"}]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The floor is 30 % RVT. The pass stops a little above it, so that the
# share holds against later repairs.
set rvt_target_pct  32.0
set batch_size      2500
set split_floor     50
set backout_rounds  4

# Guard bands against sign-off, which times one corner a session and so
# picks other port reference registers. The hold guard is the route ECO's
# hold margin, so that the swaps keep what that repair gave. A slack change
# under the tolerance is the rounding of the incremental update.
set guard_ps        [dict create max 5.0 min 7.0]
set tolerance_ps    0.01

# Every pin that a swap touches stays 10 % inside the kit's max_transition
# and its driver's max_capacitance, the margin that the route ECO repairs to.
# This session's slews equal sign-off's to 0.01 ps.
set slew_limit_ps   320.0
set margin_pct      10.0
set slew_ceiling_ps [expr {$slew_limit_ps * (1.0 - $margin_pct / 100.0)}]

# ----------------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------------

read_eco_db $input
set db    [ord::get_db]
set block [ord::get_db_block]

# The parasitics come first, because the SDC places the port delays at the
# registers nearest the mean clock arrival of the routed tree.
foreach corner $corners {
    read_spef -corner $corner [file rootname $input]_$corner.spef
}

set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/alcor_smp_$mode.sdc
set_propagated_clock [all_clocks]

set report [open $reports_dir/7_eco_$pass.txt w]
proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}
note "eco: $pass pass in $mode mode on $input"

# ----------------------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------------------

# The closed database still misses timing, so the rule is "no new or worse
# violation". An endpoint may not fall below the guard band unless it was
# below it before the ECO, and then it may not lose slack. A swap that
# breaks hold is backed out like one that breaks setup, so the ECO needs no
# hold repair and no routing.

proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

# find_timing_paths takes -slack_max in the session's unit (ps) and returns
# slacks in seconds.

# {corner side pin} -> slack
proc endpoints_below_guard {} {
    set found [dict create]
    foreach corner $::corners {
        foreach side {max min} {
            foreach end [sta::find_timing_paths -path_delay $side -scenes $corner \
                             -group_path_count 10000000 -endpoint_path_count 1 \
                             -slack_max [dict get $::guard_ps $side]] {
                dict set found [list $corner $side [get_full_name [$end pin]]] [$end slack]
            }
        }
    }
    return $found
}

# The cells whose swap can move a path: those on it and those loading its
# nets, since a lighter load speeds the driver
proc path_cells {end} {
    set names [dict create]
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        dict set names [[sta::sta_to_db_inst [$pin instance]] getName] 1
        if {[$pin net] eq "NULL"} continue
        foreach load [sta::net_pins [$pin net]] {
            if {![$load is_top_level_port]} {
                dict set names [[sta::sta_to_db_inst [$load instance]] getName] 1
            }
        }
    }
    return [dict keys $names]
}

# Each check after a batch is an incremental update, since swapMaster tells
# the timer which instances changed. A path end lives only until the next
# search, so the cells of a broken path are listed at once.
proc broken_endpoints {} {
    set tolerance [sta::time_ui_sta $::tolerance_ps]
    set broken {}
    foreach corner $::corners {
        foreach side {max min} {
            set guard [sta::time_ui_sta [dict get $::guard_ps $side]]
            foreach end [sta::find_timing_paths -path_delay $side -scenes $corner \
                             -group_path_count 10000000 -endpoint_path_count 1 \
                             -slack_max [dict get $::guard_ps $side]] {
                set key [list $corner $side [get_full_name [$end pin]]]
                set limit $guard
                if {[dict exists $::baseline $key]} {
                    set limit [expr {min($limit, [dict get $::baseline $key])}]
                }
                if {[$end slack] < $limit - $tolerance} {
                    lappend broken [list $key [$end slack] $limit [path_cells $end]]
                }
            }
        }
    }
    return $broken
}

proc worst_slacks {} {
    set words {}
    foreach corner $::corners {
        foreach side {max min} {
            set worst ""
            foreach end [sta::find_timing_paths -path_delay $side -scenes $corner \
                             -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$end slack] < $worst} {
                    set worst [$end slack]
                }
            }
            lappend words "$corner/[expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst eq "" ? "none" : [ps $worst]}]"
        }
    }
    return [join $words ", "]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Master of each swapped instance before the ECO
set original [dict create]

proc swap {name master_name} {
    set inst   [$::block findInst $name]
    set master [$::db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot swap $name to $master_name"
    }
    if {![dict exists $::original $name]} {
        dict set ::original $name [[$inst getMaster] getName]
    }
    if {![$inst swapMaster $master]} {
        error "eco: swapMaster refused $name to $master_name"
    }
}

proc restore {name} {
    swap $name [dict get $::original $name]
}

proc is_register {master_name} {
    regexp {^(DFF|SDF|DHL|DLL)} $master_name
}

# Every pin on the nets of the instance, inputs and outputs, since a new
# input capacitance also slows the net that feeds it
proc touched_pins {name} {
    set pins {}
    foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            lappend pins [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
    }
    return $pins
}

proc slew_of {pin} {
    set slew [get_property $pin slew_max]
    expr {$slew eq "" ? 0.0 : $slew}
}

# Worst slack of each electrical check over the design, as a share of its
# limit, at both corners
proc electrical_margins {} {
    dict create slew [sta::max_slew_check_slack_limit] \
                capacitance [sta::max_capacitance_check_slack_limit]
}

# A margin may not fall under 10 %, or under its value before the ECO where
# it was already lower.
proc electrical_broken {} {
    set floor [expr {$::margin_pct / 100.0}]
    set broken {}
    dict for {check margin} [electrical_margins] {
        set limit [expr {min($floor, [dict get $::electrical_before $check])}]
        if {$margin < $limit - 1e-6} {
            lappend broken $check
        }
    }
    return $broken
}

proc margin_line {} {
    set words {}
    dict for {check margin} [electrical_margins] {
        lappend words [format "%s margin %.1f %%" $check [expr {100.0 * $margin}]]
    }
    return [join $words ", "]
}

# Swaps one batch and backs out what breaks. Returns the swaps that stay and
# the names of those backed out.
proc apply_batch {batch members} {
    set slews [dict create]
    foreach member $members {
        foreach pin [touched_pins [lindex $member 0]] {
            dict set slews $pin [slew_of $pin]
        }
    }
    set swapped [dict create]
    foreach member $members {
        swap {*}$member
        dict set swapped {*}$member
    }
    set backed_out {}

    # Slew inside the margin on every touched pin
    foreach member $members {
        set name [lindex $member 0]
        foreach pin [touched_pins $name] {
            set slew [slew_of $pin]
            if {$slew > $::slew_ceiling_ps && $slew > [dict get $slews $pin] + $::tolerance_ps} {
                note [format "  batch %s: %s slew %.1f ps (was %.1f), %s backed out" \
                          $batch [get_full_name $pin] $slew [dict get $slews $pin] $name]
                restore $name
                dict unset swapped $name
                lappend backed_out $name
                break
            }
        }
    }

    # Broken paths
    for {set round 1} {$round <= $::backout_rounds} {incr round} {
        set broken [broken_endpoints]
        if {![llength $broken]} break
        set culprits [dict create]
        foreach item $broken {
            lassign $item key slack limit names
            note [format "  batch %s round %d: %s %s %s at %s ps (limit %s ps)" \
                      $batch $round {*}$key [ps $slack] [ps $limit]]
            foreach name $names {
                if {[dict exists $swapped $name]} {
                    dict set culprits $name 1
                }
            }
        }
        if {![dict size $culprits]} {
            set culprits $swapped
        }
        foreach name [dict keys $culprits] {
            restore $name
            dict unset swapped $name
            lappend backed_out $name
        }
    }

    # Dropping the whole batch returns the design to the last checked state.
    # The capacitance check has no culprit list, so a batch that spends that
    # margin is dropped whole and tried again in parts.
    set electrical [electrical_broken]
    if {[llength $electrical]} {
        note "  batch $batch: [join $electrical { and }] margin under 10 % ([margin_line])"
    }
    if {[llength $electrical] || [llength [broken_endpoints]]} {
        foreach name [dict keys $swapped] {
            restore $name
            lappend backed_out $name
        }
        set swapped [dict create]
        if {[llength [electrical_broken]] || [llength [broken_endpoints]]} {
            error "eco: batch $batch still breaks timing or the electrical margins with every swap backed out"
        }
    }
    return [list $swapped $backed_out]
}

# A batch dropped whole is tried again in four parts, down to the split
# floor, so that one elusive culprit costs few swaps. Returns {id swapped
# backed_out} for each part that was tried.
proc run_batch {id members} {
    lassign [apply_batch $id $members] swapped backed_out
    if {[dict size $swapped] || [llength $members] <= $::split_floor} {
        return [list [list $id $swapped $backed_out]]
    }
    note "eco: batch $id dropped whole, tried again in four parts"
    set parts {}
    set size [expr {int(ceil([llength $members] / 4.0))}]
    for {set part 0} {$part < 4} {incr part} {
        set slice [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {[llength $slice]} {
            lappend parts {*}[run_batch $id.[expr {$part + 1}] $slice]
        }
    }
    return $parts
}

# ----------------------------------------------------------------------------
# Vt census
# ----------------------------------------------------------------------------

# Logic cells as the Vt-share report counts them, without taps, fill, decap,
# macros and spares
proc census {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
        if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
        dict incr counts $flavour
    }
    return $counts
}

proc share_line {counts} {
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    set words {}
    foreach {flavour label} {R RVT L LVT SL SLVT} {
        lappend words [format "%s %d (%.1f %%)" $label [dict get $counts $flavour] \
                           [expr {100.0 * [dict get $counts $flavour] / $total}]]
    }
    return "[join $words {, }] of $total cells"
}

# ----------------------------------------------------------------------------
# Baseline
# ----------------------------------------------------------------------------

set baseline [endpoints_below_guard]
set before   [census]
set electrical_before [electrical_margins]
note "eco: before: [share_line $before]"
note "eco: before: [worst_slacks]"
note "eco: before: [margin_line]"
note "eco: before: [dict size $baseline] endpoint checks below the guard band"

set total      [expr {[dict get $before R] + [dict get $before L] + [dict get $before SL]}]
set rvt_target [expr {int(ceil($rvt_target_pct / 100.0 * $total))}]

# ----------------------------------------------------------------------------
# Pick pass: candidates and batches
# ----------------------------------------------------------------------------

# Clock-tree cells stay as they are: the buffers, the gates and the dummy
# loads that balance the tree. The clocks check judges skew and slew at the
# registers, which the slack loop does not see. Registers stay as well:
# their clock pins load the tree, and a lighter tree moves its mean arrival,
# so that sign-off picks another port reference register and every port
# budget moves (by 0.9 ps at TT with the registers swapped).
if {$pass eq "pick"} {
    set candidates  {}
    set clock_cells 0
    set registers   0
    set spares      0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isDoNotTouch]} {
            incr spares
            continue
        }
        if {![regexp {^(\w+?)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
        if {[is_register $base]} {
            incr registers
            continue
        }
        set clock 0
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
            if {[$iterm isOutputSignal]} {
                lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$clock} {
            incr clock_cells
            continue
        }
        set slack 1e30
        foreach pin $pins {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && $value < $slack} {
                set slack $value
            }
        }
        lappend candidates [list [$inst getName] $slack ${base}_ASAP7_75t_R]
    }

    # Most slack first, by name where the slack is equal
    set candidates [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]]
    note "eco: [llength $candidates] candidates, $clock_cells clock-tree cells, $registers registers and $spares dont-touch spares left out, RVT target $rvt_target cells"

    set batch 0
    set next  0
    set rvt   [dict get $before R]
    set list  [open $results_dir/7_eco_pick.tsv w]
    puts $list "batch\tinstance\tfrom\tto\tslack_ps"
    while {$rvt < $rvt_target && $next < [llength $candidates]} {
        incr batch
        set members {}
        set slacks  [dict create]
        foreach candidate [lrange $candidates $next [expr {$next + min($batch_size, $rvt_target - $rvt) - 1}]] {
            lassign $candidate name slack target
            lappend members [list $name $target]
            dict set slacks $name $slack
        }
        incr next [llength $members]

        foreach part [run_batch $batch $members] {
            lassign $part id swapped backed_out
            dict for {name target} $swapped {
                puts $list [format "%s\t%s\t%s\t%s\t%.1f" $id $name [dict get $original $name] $target [dict get $slacks $name]]
            }
            incr rvt [dict size $swapped]
            note [format "eco: batch %-7s %4d swapped, %4d backed out, RVT %d, %s, at %d s" \
                      $id [dict size $swapped] [llength $backed_out] $rvt [worst_slacks] [expr {[clock seconds] - $started}]]
        }
        set last [dict get $slacks [lindex $members end 0]]
        note "eco: batch $batch took the candidates down to [expr {$last < 1e29 ? [format "%.0f ps" $last] : "unconstrained"}]"
    }
    close $list
}

# ----------------------------------------------------------------------------
# Shift and check passes: the swaps of the pass before
# ----------------------------------------------------------------------------

if {$pass in {shift check}} {
    set replay [dict create]
    set file [open $results_dir/7_eco_[expr {$pass eq "shift" ? "pick" : "shift"}].tsv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] batch name from target
        if {$pass eq "check"} {
            set batch all
        }
        dict lappend replay $batch [list $name $target]
    }
    close $file

    set list [open $results_dir/7_eco_$pass.tsv w]
    puts $list "batch\tinstance\tfrom\tto"
    dict for {batch members} $replay {
        foreach part [run_batch $batch $members] {
            lassign $part id swapped backed_out
            dict for {name target} $swapped {
                puts $list "$id\t$name\t[dict get $original $name]\t$target"
            }
            note [format "eco: batch %-7s %4d swapped, %4d backed out, %s, at %d s" \
                      $id [dict size $swapped] [llength $backed_out] [worst_slacks] [expr {[clock seconds] - $started}]]
        }
    }
    close $list
}

set after [census]
note "eco: after: [share_line $after]"
note "eco: after: [worst_slacks]"
note "eco: after: [margin_line]"

# ----------------------------------------------------------------------------
# Steering and merge paths
# ----------------------------------------------------------------------------

# The netlist is flat, and only the registers keep their unit's name
# (u_steer). The steering and merge logic is taken as the logic in the
# fan-in of their D pins.
if {$pass eq "check"} {
    set steer_inputs {}
    foreach pin [get_pins -of_objects [get_cells {u_steer.*}]] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend steer_inputs $pin
        }
    }
    set steer_cells 0
    set steer_swaps 0
    foreach cell [get_fanin -flat -only_cells -to $steer_inputs] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master] || [is_register $master]} continue
        incr steer_cells
        if {[dict exists $original [$inst getName]] && [string match *_R $master]} {
            incr steer_swaps
        }
    }
    note "eco: steering and merge: $steer_swaps of $steer_cells cells swapped"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

if {$pass eq "check"} {
    write_db      $results_dir/7_eco.odb
    write_def     $results_dir/7_eco.def
    write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/7_eco.v
}
note "eco: $pass pass took [expr {[clock seconds] - $started}] s"
close $report
