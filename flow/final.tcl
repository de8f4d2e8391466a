# ============================================================================
# final.tcl
# Fill, final database, GDS, netlist and SDC
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set corners  ss
source $flow_dir/corners.tcl

read_db $results_dir/5_3_route_eco.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, in both flavours, because the placer matches each gap
# to the implant of its neighbours. Decap placed after routing can break
# spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Database, DEF, netlist and SDC
# ----------------------------------------------------------------------------

write_db  $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/6_final.v

set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/alcor_smp_func.sdc
write_sdc -no_timestamp $results_dir/6_final.sdc

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The fakeram and fakeregfile views have no layout, so their cells stay
# empty in the GDS and sign-off treats them as black boxes.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lef_files $platform_dir/lef/$macro.lef
}
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_dir/stream.py \
    $results_dir/6_final.def \
    $results_dir/6_final.gds \
    $platform_dir/KLayout/asap7.lyt \
    {fake(ram|regfile).*} \
    [join $lef_files] \
    [join $gds_files] >@ stdout 2>@ stderr
