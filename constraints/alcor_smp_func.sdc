# ============================================================================
# alcor_smp_func.sdc
# Functional-mode constraints of alcor_smp, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode holds scan and test mode off. The flow sets flow_scan_free
# and leaves both free, so that shift paths also get hold repair.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Test mode is static and is held by case analysis in every sign-off
    # mode, so the flow does not time its own transitions.
    set_false_path -from [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so the macros' delays and timing checks
# carry a 10 % derate at every corner. The early factor scales the hold check
# and the late factor the setup check, so both are 1.10.
foreach macro {fakeregfile_128x64 fakeram7_256x34} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_check 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set lg_inputs   [get_ports {lg_valid lg_data[*] lg_pmask[*] lg_last}]
set lg_outputs  [get_ports lg_ready]
set_input_delay  {*}$core -max 400 $lg_inputs
set_input_delay  {*}$core -min 0   $lg_inputs
set_output_delay {*}$core -max 400 $lg_outputs
set_output_delay {*}$core -min 0   $lg_outputs

set desc_inputs  [get_ports {desc_valid desc_data[*] desc_last}]
set desc_outputs [get_ports desc_ready]
set_input_delay  {*}$core -max 450 $desc_inputs
set_input_delay  {*}$core -min 0   $desc_inputs
set_output_delay {*}$core -max 450 $desc_outputs
set_output_delay {*}$core -min 0   $desc_outputs

set sl_inputs   [get_ports sl_ready]
set sl_outputs  [get_ports {sl_valid sl_data[*] sl_last}]
set_input_delay  {*}$core -max 450 $sl_inputs
set_input_delay  {*}$core -min 0   $sl_inputs
set_output_delay {*}$core -max 450 $sl_outputs
set_output_delay {*}$core -min 0   $sl_outputs

set res_inputs  [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core -max 500 $res_inputs
set_input_delay  {*}$core -min 0   $res_inputs
set_output_delay {*}$core -max 500 $res_outputs
set_output_delay {*}$core -min 0   $res_outputs

# Scan ports are held to half the core period. Chain 0 starts with the APB
# flops, so its scan input has the APB budget below.
set scan_inputs  [get_ports {scan_en scan_mode scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11]
                             scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4]
                             scan_in[3] scan_in[2] scan_in[1]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max 500 $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 500 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------

set apb [at_mean_arrival apb_pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[0]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4500 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter two-flop synchronisers.
# Each path to a register is bounded and has no hold check. The test-mode
# bypass from a reset pin to apb_pready is timed only in shift mode.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb  0 [get_ports apb_presetn]

set reset_pins [get_ports {rst_n apb_presetn}]

# Reset pins are asynchronous, so their paths are bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from $reset_pins -to [all_registers -data_pins]

# An asynchronous reset pin has no hold relation to either clock. Shift mode
# times both pins as test inputs, so the flow keeps their hold checks and
# repairs them here.
if {![info exists ::flow_scan_free]} {
    set_false_path -hold -from $reset_pins -to [all_registers -data_pins]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# APB and core exchange handshakes through two-flop synchronisers and words
# that are held until the handshake has crossed. Each direction is bounded to
# one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
