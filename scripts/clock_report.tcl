# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew after the tree is built
# ============================================================================

set script_dir [file dirname [file normalize [info script]]]
set database   [expr {[info exists ::env(CLOCK_DB)]  ? $::env(CLOCK_DB)  : "build/alcor_smp/4_cts.odb"}]
set sdc        [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/alcor_smp_func.sdc"}]

# A routed database may be read with its extracted SPEF at SS (CLOCK_SPEF) in
# place of the placement estimate of the clock wires.
set spef       [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" ? $::env(CLOCK_SPEF) : ""}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Targets of the specification, section Clock tree
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 400}]
set skew_limit      [expr {[info exists ::env(CLOCK_SKEW_PS)]      ? $::env(CLOCK_SKEW_PS)      : 100}]

proc finish {verdict {message ""}} {
    if {$message ne ""} {
        puts $message
    }
    puts "CLOCK REPORT $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Late rise arrival at each pin, in ps, with the SDC's derates
proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        lappend times [get_property $pin arrival_max_rise]
    }
    return $times
}

# A Tcl error below ends in a FAIL line too.
if {[catch {

    # ------------------------------------------------------------------------
    # Design at SS
    # ------------------------------------------------------------------------

    foreach file [concat [list $database $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
        if {![file exists $file]} {
            finish FAIL "missing $file"
        }
    }

    foreach {name value} [list PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 \
                               RESULTS_DIR  build/alcor_smp \
                               REPORTS_DIR  build/own_checks/clock] {
        if {![info exists ::env($name)]} {
            set ::env($name) $value
        }
    }
    set skip_lef 1
    source $script_dir/../flow/setup.tcl
    set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
    read_db $database

    # A tree exists only if each clock port drives buffers rather than its
    # sinks, so a placed database is refused here.
    set block [ord::get_db_block]
    foreach clock {clk apb_pclk} {
        set buffers 0
        set sinks   0
        foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
            if {[regexp {^(BUF|CKINV|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            } else {
                incr sinks
            }
        }
        puts [format "%-9s port net: %d buffers, %d other sinks" $clock $buffers $sinks]
        if {$buffers == 0} {
            finish FAIL "no clock tree on $clock"
        }
    }

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl

    # The tree routes on M5 and above, and the platform's clock wire figure
    # has about 2.7 times the resistance of M5.
    set_wire_rc -clock -layer M5
    if {$spef eq ""} {
        estimate_parasitics -placement
        set parasitics "placement parasitics"
    } else {
        read_spef $spef
        set parasitics "extracted parasitics of $spef"
    }

    # ------------------------------------------------------------------------
    # Clock pins by group
    # ------------------------------------------------------------------------

    set macro_pins  {}
    set macro_names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
                lappend macro_pins  $pin
                lappend macro_names [get_full_name $pin]
            }
        }
    }

    foreach clock {clk apb_pclk} {
        set registers($clock) {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_full_name $pin] ni $macro_names} {
                lappend registers($clock) $pin
            }
        }
    }

    set port_inputs  [get_ports -filter "direction==input"  {lg_* desc_* sl_* res_*}]
    set port_outputs [get_ports -filter "direction==output" {lg_* desc_* sl_* res_*}]
    set capturing    [get_cells -of_objects [get_fanout -from $port_inputs -endpoints_only -flat]]
    set port_pins    [get_pins -of_objects $capturing -filter "is_register_clock==1"]
    foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend port_pins $pin
        }
    }

    # ------------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------------

    puts "$database at SS, propagated, $parasitics, late arrivals in ps"
    puts [format "%-9s %-15s %6s %7s %7s %7s %7s" clock sinks pins min mean max skew]
    foreach {clock group pins} [list clk      registers      $registers(clk) \
                                     clk      macros         $macro_pins \
                                     clk      port_registers $port_pins \
                                     apb_pclk registers      $registers(apb_pclk)] {
        set times [arrivals $pins]
        if {[llength $times] == 0} {
            finish FAIL "no $group on $clock"
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "%-9s %-15s %6d %7.1f %7.1f %7.1f %7.1f" \
                  $clock $group [llength $times] $low $mean $high [expr {$high - $low}]]
        if {$high <= 0} {
            finish FAIL "$clock is ideal at its $group"
        }
        set figures($clock,$group) [list $low $mean $high]
    }

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    # The spread at the port registers is listed only, because sign-off
    # judges it against the mean arrival.
    set failed 0
    proc judge {passed text} {
        upvar failed failed
        puts "[expr {$passed ? "pass" : "FAIL"}]  $text"
        if {!$passed} {
            incr failed
        }
    }
    foreach clock {clk apb_pclk} {
        lassign $figures($clock,registers) low mean high
        judge [expr {$high <= $insertion_limit}] [format "%-9s insertion at the registers %6.1f ps, at most %d" $clock $high $insertion_limit]
        judge [expr {$high - $low <= $skew_limit}] [format "%-9s skew between registers    %6.1f ps, at most %d" $clock [expr {$high - $low}] $skew_limit]
    }
    lassign $figures(clk,macros) low mean high
    judge [expr {$high < [lindex $figures(clk,registers) 1]}] [format "%-9s latest macro clock pin   %6.1f ps, before the register mean %.1f" clk $high [lindex $figures(clk,registers) 1]]

} error]} {
    finish FAIL "clock report stopped: $error"
}

finish [expr {$failed ? "FAIL" : "PASS"}]
