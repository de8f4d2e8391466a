# ============================================================================
# drt_retry.tcl
# Detailed route of an ECO with a fresh start on DRT-1231
# ============================================================================

# On the routed start, the router can stop with DRT-1231 (a pin without an
# access point inside its window) on a net of the start that the ECO did not
# touch, when the net's old wire meets the pin where this run's pin access
# finds no access point. Routed again from its global route, the net takes
# this run's access points. Such nets are listed in a file beside the
# database: each run removes their wires first, and a run that stops on
# DRT-1231 adds its net to the list and fails, so that make runs it again
# (at most three runs). The list goes when the stage before is made again.

proc pin_iterm {block pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

# Removes the wires of the listed nets; returns how many had wires
proc clear_fresh_nets {block list_file} {
    if {![file exists $list_file]} {
        return 0
    }
    set source [open $list_file]
    set names [split [string trim [read $source]] \n]
    close $source
    set cleared 0
    foreach name $names {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "drt_retry: no net $name in the database ($list_file)"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# Routes; on DRT-1231 adds the pin's net to the list and stops with an error
proc route_or_list {block list_file drc_report} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc            $drc_report \
            -drc_report_iter_step  5 \
            -verbose               1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
        error $message
    }
    set iterm [pin_iterm $block $pin]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
        error "drt_retry: DRT-1231 on $pin, whose net was not found"
    }
    set target [open $list_file a]
    puts $target [[$iterm getNet] getName]
    close $target
    error "drt_retry: DRT-1231 on $pin; net [[$iterm getNet] getName] added to $list_file, route again"
}

# The nets whose wire ends on a line of the global-route grid inside a pin's
# M2 shape (planar_nets.py) are the ones that stopped the router; their wires
# go before each run. Returns how many had wires.
proc clear_grid_contacts {block start_def work_prefix} {
    set script [file join [file dirname [file normalize [info script]]] planar_nets.py]
    if {![file exists $script]} {
        set script [file join $::flow_dir planar_nets.py]
    }
    write_def $work_prefix.def
    set grid [$block getGCellGrid]
    set target [open $work_prefix.gcells w]
    puts $target [$grid getGridX]
    puts $target [$grid getGridY]
    close $target
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set lef_dir $::platform_dir/lef
    set lefs [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] \
                     $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeram7_256x34.lef]
    set summary [exec $python $script $work_prefix.def $start_def $work_prefix.gcells $work_prefix.txt 0 {*}$lefs]
    note "pass_check: $summary"
    set cleared [clear_fresh_nets $block $work_prefix.txt]
    file delete $work_prefix.def $work_prefix.gcells
    return $cleared
}
