# ============================================================================
# hold_common.tcl
# Settings and procedures of the second-pass check's hold ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Hold margin at both corners, as the edit and the route ECO (ps); a hold
# cell may not take the setup slack of its endpoint below the setup floor.
set hold_margin  7.0
set setup_floor  5.0
# A branch whose registers' mean arrival at FF is later than the start
# registers' by more than half a delay buffer loses delay buffers.
set delay_step_ps 12.0
# Cells tried in front of a failing pin, fastest first, and how many may
# stand in series there
set hold_cells   {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_series  3

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc pin_of {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_new {inst} {
    return [expr {![dict exists $::start_cells [$inst getName]]}]
}

# Worst slack of a pin over both corners, in ps; empty when untimed
proc pin_slack {pin_name side} {
    set value [get_property [get_pins $pin_name] slack_$side]
    if {$value eq "" || $value eq "INF" || abs(double($value)) > 1e6} {
        return ""
    }
    return [expr {double($value)}]
}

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

# Endpoints whose hold slack is under the margin at either corner, worst
# first, as {pin slack corner}
proc hold_misses {} {
    set misses [dict create]
    foreach corner $::corners {
        foreach end [sta::find_timing_paths -path_delay min -scenes $corner -slack_max $::hold_margin \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set pin [string map {\\ {}} [get_full_name [$end pin]]]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $misses $pin] || $slack < [lindex [dict get $misses $pin] 0]} {
                dict set misses $pin [list $slack $corner]
            }
        }
    }
    set list {}
    dict for {pin entry} $misses {
        lappend list [list $pin {*}$entry]
    }
    return [lsort -real -index 1 $list]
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
    if {$count == 0} {
        error "pass_check: no clock arrival on [llength $pins] pins"
    }
    return [list [expr {$late / $count}] [expr {$soon / $count}]]
}

# The branch below a new gate: the delay buffers below the gate, nearest the
# leaves first, the leaf buffers (below a trunk buffer where the gate has
# several) and its registers' clock pins
proc branch_of {gate} {
    set gated [[$gate findITerm GCLK] getNet]
    set delays {}
    set leaf_buffers {}
    set net $gated
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[string match pass_check_clkdelay_* $name]} {
                lappend delays $inst
                set next [[$inst findITerm Y] getNet]
            } elseif {[string match pass_check_clkbuf_* $name]} {
                lappend leaf_buffers $inst
            } elseif {[string match pass_check_clktrunk_* $name]} {
                foreach below [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$below isInputSignal] && [string match pass_check_clkbuf_* [[$below getInst] getName]]} {
                        lappend leaf_buffers [$below getInst]
                    }
                }
            }
        }
        if {$next eq ""} break
        set net $next
    }
    if {$leaf_buffers eq {}} {
        error "pass_check: no leaf buffer below [$gate getName]"
    }
    set pins {}
    foreach leaf_buffer $leaf_buffers {
        foreach iterm [[[$leaf_buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [pin_of $iterm]]
            }
        }
    }
    return [list [lreverse $delays] $leaf_buffers $pins]
}

# The cells of the start, by name with their masters, from the
# leakage-recovery ECO's DEF
proc load_start_cells {def_file} {
    set cells [dict create]
    set source [open $def_file]
    set inside 0
    while {[gets $source line] >= 0} {
        if {!$inside} {
            if {[string match "COMPONENTS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] && ![string match FILLER* $master]} {
            dict set cells $name $master
        }
    }
    close $source
    if {[dict size $cells] == 0} {
        error "pass_check: no cells read from $def_file"
    }
    return $cells
}

# Extracted parasitics of the routed database at both corners. A net that
# the stage makes has none and is timed on its pin loads alone, which
# understates its delay: safe for hold. (A placement estimate under the
# extracted parasitics stopped the resizer's buffer insertion with EST-0104.)
proc extract_and_read {spef} {
    global corners platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# The edit's constraints: scan_en free for the shift paths, the scan_en port
# itself held, scan_mode at 0. Read after the parasitics, as the SDC places
# the port delays at the registers nearest the routed mean clock arrival.
proc read_constraints {} {
    global flow_dir
    set ::clock_tree_built 1
    set ::flow_scan_free 1
    read_sdc $flow_dir/../../constraints/alcor_smp_func.sdc
    set_propagated_clock [all_clocks]
    set_false_path -from [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Clock pins of the start's registers on clk, macros aside
proc start_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::macros} continue
        if {[is_new [sta::sta_to_db_inst $cell]]} continue
        lappend pins $pin
    }
    return $pins
}

proc new_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [is_new $inst]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc report_misses {label} {
    set misses [hold_misses]
    note "pass_check: [llength $misses] endpoints under the hold margin of $::hold_margin ps $label"
    foreach entry [lrange $misses 0 39] {
        note [format "pass_check:   %-60s %7.1f ps at %s" {*}$entry]
    }
    return $misses
}

proc report_timing_files {prefix} {
    foreach corner $::corners {
        report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
            > $::reports_dir/${prefix}_setup_$corner.txt
        report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 \
            > $::reports_dir/${prefix}_hold_$corner.txt
    }
}
