# ============================================================================
# global_place.tcl
# Global placement and port buffers of alcor_smp
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set skip_lef 1
source $flow_dir/setup.tcl
source $flow_dir/settings.tcl

read_db $results_dir/2_floorplan.odb

set flow_scan_free 1
read_sdc $flow_dir/../constraints/alcor_smp_func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# RVT is kept for the leakage recovery, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every input that reaches logic other than a register gets a buffer of its
# own. The core ports already end on their input registers, and the APB
# inputs fed the address decode straight from the pin in R10.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            set logic 1
            break
        }
    }
    if {!$logic} continue
    set name [$bterm getName]
    set base [regsub -all {[\[\]]} $name _]
    set pin  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $name \
        -location [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin yMin]]] \
        -buffer_name port_buffer_$base -net_name port_net_$base
    incr port_buffers
}
puts "global_place: $port_buffers input ports buffered"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# One target density serves the whole core. R10 capped the centre channel at
# 0.55 and left it sparse while the outer bands packed.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Synthesis leaves one tie cell for each level, so each load gets its own
# beside it before the electrical repair.
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------

sta::redirect_file_begin $reports_dir/3_1_global_place_check_setup.txt
check_setup -verbose
sta::redirect_file_end

write_db $results_dir/3_1_global_place.odb
