# Alcor-SMP sign-off limits, from the Alcor-SMP requirements.
# Included by signoff/alcor_smp.toml (the routed design) and signoff/alcor_smp_eco.toml (the leakage-recovery ECO).

kind = "block"
kit = "asap7"
cells = 100000                      # planned size at synthesis; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeregfile_128x64 = 3.0   # each bin bank
macro_mw.fakeram7_256x34 = 1.5      # each candidate macro

[timing]
max_delay_ns = 1.0                  # bound on each clock-domain crossing and asynchronous input

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Clocks: scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets: functional mode, by interface
[[timing.port]]
name = "lg_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "sl_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads: every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput: cycles from the first beat of a 131,072-token row to its token,
# without bank conflicts, scaled to 16 lanes
[[goal]]
figure = "row_cycles_at_16_lanes"
value = "bench_row_cycles * bench_lanes / 16"
max = 24000

# Outline: the die that 54% starting utilisation gives the frozen netlist,
# 1.5 times as wide as tall, with the row count rounded up to the macro grid
[[goal]]
figure = "die_area_um2"
max = 31600
