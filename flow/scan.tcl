# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching of alcor_smp
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set skip_lef 1
source $flow_dir/setup.tcl
source $flow_dir/settings.tcl

read_db $results_dir/3_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------------

# SDFHx* is DFFHQNx* with a scan mux and the same QN, so only the pins move.
# The odb swap rebuilds each instance, because swapMaster wants equal pins.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|ICG|DLL|TAPCELL|TIE)} $master] || [[$inst getMaster] isBlock]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        if {[regexp {^(DFF|DHL|ASYNC|SDF)} $master]} {
            error "scan: $master at [$inst getName] has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name   [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set nets   {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    $inst setPlacementStatus PLACED
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

# Follows a net back through buffers and clock gates to the port that
# drives it, and gives "" for any other driver.
proc source_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
        error "scan: clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
}
puts "scan: $gates clock gates enabled by scan_en"

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set domains [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock'"
    }
    set box [$inst getBBox]
    set net [[[$inst findITerm CLK] getNet] getName]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

set chain_count 16
set core_chains [expr {$chain_count - 1}]
set row_dbu     [ord::microns_to_dbu 0.270]

# Orders flops along a U: down the west half of a strip in serpentine bands,
# then up the east half, so that both chain ends lie near the north edge
# where the scan pins are.
proc u_order {flops band_dbu} {
    set xs    [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set west  {}
    set east  {}
    foreach flop $flops {
        if {[lindex $flop 1] < $split} {
            lappend west $flop
        } else {
            lappend east $flop
        }
    }
    set order {}
    foreach {half direction} [list $west down $east up] {
        set bands [dict create]
        foreach flop $half {
            dict lappend bands [expr {[lindex $flop 2] / $band_dbu}] $flop
        }
        set band_keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set band_keys [lreverse $band_keys]
        }
        set eastward 1
        foreach key $band_keys {
            set band [lsort -integer -index 1 [dict get $bands $key]]
            if {!$eastward} {
                set band [lreverse $band]
            }
            lappend order {*}[lmap flop $band {lindex $flop 0}]
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# Flops behind different clock gates are tens of picoseconds apart once the
# tree is built, so a chain that alternates between them needs a hold buffer
# at nearly every stage. Each strip is therefore chained one gated clock at a
# time, north to south by the mean height of its flops.
proc chain_order {flops band_dbu} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set keyed {}
    dict for {net members} $groups {
        set height [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
        lappend keyed [list $height $members]
    }
    set order {}
    foreach entry [lsort -integer -decreasing -index 0 $keyed] {
        lappend order {*}[u_order [lindex $entry 1] $band_dbu]
    }
    return $order
}

# Chain 0 starts with the APB domain (about 80 flops), scan_in[0] nearest
# to it on the north edge, and continues into the westmost core flops
# through a lock-up latch, so that all 16 chains have about equal length.
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set apb_flops  [dict get $domains apb_pclk]
set length     [expr {([llength $core_flops] + [llength $apb_flops] + $chain_count - 1) / $chain_count}]
set lead       [expr {$length - [llength $apb_flops]}]
set total      [expr {[llength $core_flops] - $lead}]
set core       [$block getCoreArea]

proc strip_order {strip row_dbu core} {
    set width [expr {[lindex $strip end 1] - [lindex $strip 0 1] + 1}]
    set pitch [expr {sqrt(double($width) * [$core dy] / [llength $strip])}]
    set band  [expr {max(1, round(2 * $pitch / $row_dbu)) * $row_dbu}]
    return [chain_order $strip $band]
}

set apb_order  [chain_order $apb_flops [expr {8 * $row_dbu}]]
set lead_order [strip_order [lrange $core_flops 0 $lead-1] $row_dbu $core]
set chains     [list [list apb_pclk $apb_order clk $lead_order]]
for {set i 0} {$i < $core_chains} {incr i} {
    set first [expr {$lead + $i * $total / $core_chains}]
    set last  [expr {$lead + ($i + 1) * $total / $core_chains - 1}]
    lappend chains [list clk [strip_order [lrange $core_flops $first $last] $row_dbu $core]]
}

# A chain never ends on a synchroniser's first stage, whose output would
# reach scan_out unsynchronised.
proc first_stage {inst} {
    return [regexp {(^|\.)meta(\$|$)} [$inst getName]]
}
set ordered {}
foreach chain $chains {
    set flops [lindex $chain end]
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [first_stage [lindex $flops $end]]} {
        incr end -1
    }
    set flops [concat [lrange $flops 0 $end-1] [lrange $flops $end+1 end] [list [lindex $flops $end]]]
    lappend ordered [lreplace $chain end end $flops]
}
set chains $ordered

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The spare flops are dont-touch from their insertion, which odb enforces on
# every connection. They are freed for the stitching alone and marked again
# below. The resizer stops with an error on a net that it wants to buffer
# when a load pin is dont-touch (RSZ-3006), so no spare input may sit on a
# net of the design. Each spare flop's scan input is driven by a delay cell
# of its own, whose output net is the spare's, and each cluster's scan
# enable by a buffer of its own. The delay cell keeps the hold margin that
# the resizer can no longer repair on that net.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
puts "scan: [llength $spare_flops] spare flops join the chains"
set spare_input_master  [$db findMaster HB2xp67_ASAP7_75t_L]
set spare_enable_master [$db findMaster BUFx2_ASAP7_75t_L]
set spare_nets          {}
set spare_enables       [dict create]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set enable_pins {}
set out_buffer  [$db findMaster BUFx2_ASAP7_75t_L]
set description [open $results_dir/scan_chains.txt w]
puts $description [format "# %-5s %-9s %7s  %-13s %s" chain clock flops scan_in scan_out]
# A segment of a second clock starts behind a lock-up latch that is open
# while the first segment's clock is low. It holds the last bit for half a
# period, which covers the skew between the two trees in shift.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set index 0
set listing {}
foreach chain $chains {
    set previous [port_net $block "scan_in\[$index\]"]
    set flops    {}
    set clocks   {}
    set lines    {}
    set last     ""
    foreach {clock segment} $chain {
        if {$last ne ""} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
            $latch setOrigin {*}[$last getOrigin]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_net_$index"]
            [$latch findITerm Q] connect $previous
            lappend lines "  [$latch getName] lock-up"
        }
        foreach inst $segment {
            if {[lsearch -exact $spare_flops $inst] >= 0} {
                set name    [$inst getName]
                set cluster [join [lrange [split $name _] 0 2] _]
                set cell    [odb::dbInst_create $block $spare_input_master scan_spare_input_$name]
                $cell setOrigin {*}[$inst getOrigin]
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $previous
                set net [odb::dbNet_create $block ${name}_si]
                [$cell findITerm Y] connect $net
                [$inst findITerm SI] connect $net
                lappend spare_nets $net
                if {![dict exists $spare_enables $cluster]} {
                    set buffer [odb::dbInst_create $block $spare_enable_master scan_spare_enable_[string range $cluster 6 end]]
                    $buffer setOrigin {*}[$inst getOrigin]
                    $buffer setPlacementStatus PLACED
                    set net [odb::dbNet_create $block ${cluster}_se]
                    [$buffer findITerm Y] connect $net
                    lappend spare_nets $net
                    lappend enable_pins [$buffer findITerm A]
                    dict set spare_enables $cluster $net
                }
                [$inst findITerm SE] connect [dict get $spare_enables $cluster]
            } else {
                [$inst findITerm SI] connect $previous
                lappend enable_pins [$inst findITerm SE]
            }
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_net_[$inst getName]"]
            }
            set previous [$output getNet]
            lappend lines "  [$inst getName]"
        }
        lappend flops {*}$segment
        lappend clocks $clock
        set last [lindex $segment end]
    }

    # The RTL ties scan_out low. The tie cell goes, and a buffer beside the
    # last flop drives the port.
    set out_net [port_net $block "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan: scan_out\[$index\] is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$index"]
    $buffer setOrigin {*}[[lindex $flops end] getOrigin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    puts $description [format "  %-5d %-9s %7d  %-13s %s" $index [join $clocks +] [llength $flops] "scan_in\[$index\]" "scan_out\[$index\]"]
    lappend listing $lines
    incr index
}

set index 0
foreach lines $listing {
    puts $description ""
    puts $description "chain $index"
    puts $description [join $lines \n]
    incr index
}
close $description

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# repair_design strings 12,000 enable loads into one chain of about sixty
# buffers, so a three-level tree is built here instead. Groups follow the
# chain order, which keeps each group together on the die.
proc drive_group {block master name iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setOrigin [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    return [$buffer findITerm A]
}

set loads $enable_pins
set level 1
foreach {size cell} {24 BUFx4_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L 8 BUFx12f_ASAP7_75t_L} {
    set inputs {}
    for {set i 0} {$i < [llength $loads]} {incr i $size} {
        set group [lrange $loads $i [expr {$i + $size - 1}]]
        lappend inputs [drive_group $block [$db findMaster $cell] scan_enable_${level}_[llength $inputs] $group]
    }
    set loads $inputs
    incr level
}
set enable_net [port_net $block scan_en]
foreach iterm $loads {
    $iterm connect $enable_net
}
global_connect
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "scan: [llength $spare_nets] spare scan input and enable nets"

# ----------------------------------------------------------------------------
# Electrical repair and legalisation
# ----------------------------------------------------------------------------

set flow_scan_free 1
read_sdc $flow_dir/../constraints/alcor_smp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_scan_electrical.txt
report_wns > $reports_dir/3_scan_wns.txt
report_tns > $reports_dir/3_scan_tns.txt

write_db $results_dir/3_scan.odb
