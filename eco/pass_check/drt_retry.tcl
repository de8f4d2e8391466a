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
