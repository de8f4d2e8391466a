# ============================================================================
# netlist_db.tcl
# Synthesised netlist as a database without layout
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

# Sign-off's logic checks read a database. This one holds the netlist that
# synthesis wrote, with no floorplan, so that the checks run before layout.
read_verilog $results_dir/1_synth.v
link_design alcor_smp

write_db $results_dir/1_synth.odb
