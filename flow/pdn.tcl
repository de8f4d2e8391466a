# ============================================================================
# pdn.tcl
# Power grid of alcor_smp from M1 to M9
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set skip_lef 1
source $flow_dir/setup.tcl

read_db $results_dir/2_1_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 and M8 run at twice R10's density. R10's VSS dropped 3.87 % at bank 2,
# over which neither rail had an M7 strap, and each bump reached the grid
# through M8 crossings 20 um apart.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.0 -offset 7.48
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 4.0

# pdngen's default via arrays break the V6 to V8 spacing rules, so the
# upper connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps cross every M4 supply bar of the banks and candidate RAMs.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/2_2_pdn.odb
