# ============================================================================
# route_eco.tcl
# Timing ECO on the routed database of alcor_smp, round 1
# ============================================================================

# The ECO runs in two sessions, since each round ends in a detailed route.
# Round 1 repairs the routed database (this script); round 2
# (route_eco_hold.tcl) mends the hold endpoints that round 1's route leaves
# under the floor.
set round  1
set input  5_route
set output 5_2_1_route_eco
source [file dirname [file normalize [info script]]]/route_eco_common.tcl

# On the routed database's parasitics: slew and capacitance keep 10 % of
# margin, then setup, then hold.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_iterations $repair_iterations
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
set_dont_use $hold_cells
set changed [changed_cells]
puts "route_eco: round 1, [llength $changed] cells added or resized"
legalise_and_route $changed

finish_round $changed
