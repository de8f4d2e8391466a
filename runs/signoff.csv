name,figure,value
alcor_smp,bench_lanes,16
alcor_smp,bench_row_cycles,16935
alcor_smp,bench_row_cycles_typical,33242
alcor_smp,cell_area_um2,15209.3
alcor_smp,core_area_um2,30024.9
alcor_smp,die_area_um2,31571.5
alcor_smp,excepted_endpoints,170
alcor_smp,exceptions,14
alcor_smp,hold_slack_ns,-0.153728
alcor_smp,max_delays_ns,1
alcor_smp,period_ns,1
alcor_smp,power_mw,85.6122
alcor_smp,row_cycles_at_16_lanes,16935
alcor_smp,setup_slack_ns,-4.17474
alcor_smp,synth_cells,100441
alcor_smp,timed_endpoints,58120
alcor_smp,wire_length_um,758746
