# ============================================================================
# global_route.tcl
# Pin access and global routing of alcor_smp
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/settings.tcl

read_db $results_dir/4_cts.odb

set ::clock_tree_built 1
set flow_scan_free 1
read_sdc $flow_dir/../constraints/alcor_smp_func.sdc
set_propagated_clock [all_clocks]

# scan_en is held in every sign-off mode, as in the clock tree stage.
set_false_path -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M8 and M9 carry only power, so no signal or clock goes above M7.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# M2 loses most of its tracks to the rails and the cell pins, so it gets the
# largest reduction. R08 filled M2 to 58 % with these values, and 60 % of the
# violations after its first detailed pass were on M2. Reductions of 0.60 and
# 0.45 on M2 and M3 had not cleared the overflow after 45 extra iterations
# (R09), so the values stay until the placement leaves M2 more room.
set_global_routing_layer_adjustment M2    0.40
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20

# ----------------------------------------------------------------------------
# Clock spacing rule
# ----------------------------------------------------------------------------

# Double spacing goes on the trunk only: nets whose every load is a clock
# buffer, inverter or gate. A leaf net that reaches registers or macros keeps
# normal spacing, because R11's global route could not keep the rule on them
# and dropped it net by net (GRT-0273).
set clock_spacing {}
foreach layer {M5 M6 M7} {
    lappend clock_spacing $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_double_spacing -spacing $clock_spacing

set block  [ord::get_db_block]
set rule   [$block findNonDefaultRule clock_double_spacing]
set trunks 0
set leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|ICG|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set trunk 0
            break
        }
        set trunk 1
    }
    if {$trunk} {
        $net setNonDefaultRule $rule
        incr trunks
    } else {
        incr leaves
    }
}
puts "route: double spacing on $trunks clock nets, $leaves leaf nets without"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Detailed routing takes an hour at this size, so an overflow stops the run
# here with its report.
pin_access
if {[catch {
    global_route \
        -congestion_iterations       100 \
        -congestion_report_file      $reports_dir/5_congestion.rpt \
        -verbose
} message]} {
    puts "route: global route failed: $message"
    puts "route: congestion in $reports_dir/5_congestion.rpt"
    exit 1
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Placement estimates miss the detours of the routed wires. On the first
# global route the core clock was 361 ps short, so both repairs run again on
# the global-route parasitics, and the nets they change are routed again.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# Both repairs keep a margin here for the detours of detailed routing. A hold
# margin of 15 ps put 6,239 endpoints in repair on R12, which had not ended
# after an hour, so hold keeps 5 ps and the routed database's timing ECO
# repairs the rest.
set route_setup_margin 10
set route_hold_margin  5
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp -repair_tns $repair_tns_percent \
    -max_iterations $repair_iterations
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations -max_buffer_percent 20
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ASAP7 has no antenna rules and no diode cell, so the repair finds nothing
# today. It stays so that a changed technology LEF is repaired.
repair_antennas -iterations 5
check_antennas -report_file $reports_dir/5_antenna_global.txt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 > $reports_dir/5_1_grt_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 > $reports_dir/5_1_grt_hold_$corner.txt
}

write_guides $results_dir/5_route.guide
write_db $results_dir/5_1_grt.odb

