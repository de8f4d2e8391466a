# ============================================================================
# alcor_smp_shift.sdc
# Scan-shift constraints of alcor_smp, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, and test mode takes both
# reset synchronisers out of the reset path.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# The tester drives and strobes every port at 45% of the shift period. The
# resets are ordinary test inputs here, because test mode bypasses their
# synchronisers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Chain 0 starts with the APB flops, so scan_in[0] belongs to apb_pclk.
set core_inputs [get_ports {rst_n lg_valid lg_data[*] lg_pmask[*] lg_last desc_valid desc_data[*] desc_last
                            sl_ready res_ready scan_en scan_mode scan_in[15] scan_in[14] scan_in[13]
                            scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6]
                            scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_outputs [get_ports {lg_ready desc_ready sl_valid sl_data[*] sl_last res_valid res_data[*] scan_out[*]}]
set_input_delay  {*}$core -max 4500 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4500 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------

set apb [at_mean_arrival apb_pclk]

set apb_inputs  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[0]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4500 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Chain 0 passes from apb_pclk to clk through a lock-up latch, which holds
# its bit for half a period. That crossing and the functional ones keep the
# bound of functional mode with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
