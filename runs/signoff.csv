name,figure,value
alcor_smp,bench_lanes,16
alcor_smp,bench_row_cycles,16935
alcor_smp,bench_row_cycles_typical,33242
alcor_smp,row_cycles_at_16_lanes,16935
alcor_smp_eco,bench_lanes,16
alcor_smp_eco,bench_row_cycles,16935
alcor_smp_eco,bench_row_cycles_typical,33242
alcor_smp_eco,row_cycles_at_16_lanes,16935
