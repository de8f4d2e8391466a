# ============================================================================
# netlist.tcl
# Verilog netlist of a flow database
# ============================================================================

# The scan shift simulation and the logic checks before routing read the
# scan-stitched database's netlist.
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_V)
