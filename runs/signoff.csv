name,figure,value
alcor_smp,bench_lanes,16
alcor_smp,bench_row_cycles,16935
alcor_smp,bench_row_cycles_typical,33242
alcor_smp,cell_area_um2,15000.2
alcor_smp,core_area_um2,30024.9
alcor_smp,die_area_um2,31571.5
alcor_smp,excepted_endpoints,168
alcor_smp,exceptions,14
alcor_smp,hold_slack_ns,0.006956
alcor_smp,max_delays_ns,1
alcor_smp,period_ns,1
alcor_smp,power_mw,83.7103
alcor_smp,row_cycles_at_16_lanes,16935
alcor_smp,setup_slack_ns,0.002932
alcor_smp,synth_cells,101073
alcor_smp,timed_endpoints,58772
alcor_smp,wire_length_um,649969
alcor_smp_eco,bench_lanes,16
alcor_smp_eco,bench_row_cycles,16935
alcor_smp_eco,bench_row_cycles_typical,33242
alcor_smp_eco,cell_area_um2,15000.2
alcor_smp_eco,core_area_um2,30024.9
alcor_smp_eco,die_area_um2,31571.5
alcor_smp_eco,excepted_endpoints,168
alcor_smp_eco,exceptions,14
alcor_smp_eco,hold_slack_ns,0.006956
alcor_smp_eco,max_delays_ns,1
alcor_smp_eco,period_ns,1
alcor_smp_eco,power_mw,83.2833
alcor_smp_eco,row_cycles_at_16_lanes,16935
alcor_smp_eco,setup_slack_ns,0.003196
alcor_smp_eco,synth_cells,101073
alcor_smp_eco,timed_endpoints,58772
alcor_smp_eco,wire_length_um,649969
