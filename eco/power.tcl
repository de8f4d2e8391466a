# ============================================================================
# power.tcl
# Leakage and total power at TT on the workload activity
# ============================================================================

# The activity is the per-pin toggle and duty file of the workload run, as
# the sign-off power check uses it. Instance and pin names do not change in
# a Vt swap, so one file serves the database before and after the ECO.
set flow_dir          [file dirname [file normalize [info script]]]
set database          $::env(POWER_DB)
set activity          $::env(POWER_ACTIVITY)
set prefix            $::env(POWER_PREFIX)
set corners           tt
set icg_unconditional 0
source $flow_dir/corners.tcl

# The chip carries eight instances of the block
set instances 8

read_eco_db $database
read_spef -corner tt [file rootname $database]_tt.spef

set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/alcor_smp_func.sdc
set_propagated_clock [all_clocks]

# The activity file fills an array in the namespace of the sign-off run.
if {![file readable $activity]} {
    error "power: no activity file $activity"
}
namespace eval ::so {}
source $activity

# ----------------------------------------------------------------------------
# Leakage by flavour
# ----------------------------------------------------------------------------

set leakage [dict create RVT 0.0 LVT 0.0 SLVT 0.0 macros 0.0 other 0.0]
set total   [dict create internal 0.0 switching 0.0 leakage 0.0]
set spare_leakage 0.0
set spare_cells   0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak
    set cell [get_property $inst ref_name]
    if {[string match spare_* [get_full_name $inst]]} {
        set spare_leakage [expr {$spare_leakage + $leak}]
        incr spare_cells
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        set flavour [dict get {R RVT L LVT SL SLVT} $flavour]
    } elseif {$cell in $macros} {
        set flavour macros
    } else {
        set flavour other
    }
    dict set leakage $flavour [expr {[dict get $leakage $flavour] + $leak}]
    dict set total internal  [expr {[dict get $total internal] + $internal}]
    dict set total switching [expr {[dict get $total switching] + $switching}]
    dict set total leakage   [expr {[dict get $total leakage] + $leak}]
}

set file [open $reports_dir/${prefix}_power_tt.txt w]
puts $file "database $database"
puts $file "activity $activity"
puts $file ""
puts $file [format "%-10s %14s %14s" leakage "one (uW)" "$instances (uW)"]
foreach flavour {RVT LVT SLVT macros other} {
    set value [expr {[dict get $leakage $flavour] * 1e6}]
    puts $file [format "%-10s %14.2f %14.2f" $flavour $value [expr {$value * $instances}]]
}
set value [expr {[dict get $total leakage] * 1e6}]
puts $file [format "%-10s %14.2f %14.2f" total $value [expr {$value * $instances}]]
set spares [expr {$spare_leakage * 1e6}]
puts $file [format "%-10s %14.2f %14.2f" spares $spares [expr {$spares * $instances}]]
puts $file [format "%-10s %14.2f %14.2f" "no spares" [expr {$value - $spares}] [expr {($value - $spares) * $instances}]]
puts $file "spare cells $spare_cells"
puts $file ""
puts $file [format "%-10s %14s %14s" power "one (mW)" "$instances (mW)"]
foreach part {internal switching leakage} {
    set value [expr {[dict get $total $part] * 1e3}]
    puts $file [format "%-10s %14.3f %14.3f" $part $value [expr {$value * $instances}]]
}
set value [expr {([dict get $total internal] + [dict get $total switching] + [dict get $total leakage]) * 1e3}]
puts $file [format "%-10s %14.3f %14.3f" total $value [expr {$value * $instances}]]
puts $file ""
close $file

report_power -digits 4 >> $reports_dir/${prefix}_power_tt.txt
