name,figure,value
hatysa_eq,bench_block_cycles,512
hatysa_eq,bench_idle_end_ns,30275
hatysa_eq,bench_idle_start_ns,5275
hatysa_eq,bench_masked8_end_ns,56456.2
hatysa_eq,bench_masked8_start_ns,5181.2
hatysa_eq,bench_tap_latency,10
hatysa_eq,bench_workload_end_ns,56456.2
hatysa_eq,bench_workload_start_ns,5181.2
hatysa_eq,cell_area_um2,764548
hatysa_eq,core_area_um2,1.81435e+06
hatysa_eq,core_aspect_ratio,1.59676
hatysa_eq,die_area_um2,1.8749e+06
hatysa_eq,excepted_endpoints,4470
hatysa_eq,exceptions,15
hatysa_eq,hold_slack_ns,0.012065
hatysa_eq,max_delays_ns,6.25
hatysa_eq,period_ns,6.25
hatysa_eq,power_mw,75.4299
hatysa_eq,setup_slack_ns,0.222489
hatysa_eq,synth_cells,28788
hatysa_eq,timed_endpoints,32458
hatysa_eq,wire_length_um,2.3021e+06
hatysa_eq-drill,bench_block_cycles,512
hatysa_eq-drill,bench_idle_end_ns,30275
hatysa_eq-drill,bench_idle_start_ns,5275
hatysa_eq-drill,bench_masked8_end_ns,56456.2
hatysa_eq-drill,bench_masked8_start_ns,5181.2
hatysa_eq-drill,bench_tap_latency,10
hatysa_eq-drill,bench_workload_end_ns,56456.2
hatysa_eq-drill,bench_workload_start_ns,5181.2
hatysa_eq-drill,cell_area_um2,764548
hatysa_eq-drill,core_area_um2,1.81435e+06
hatysa_eq-drill,core_aspect_ratio,1.59676
hatysa_eq-drill,die_area_um2,1.8749e+06
hatysa_eq-drill,excepted_endpoints,4470
hatysa_eq-drill,exceptions,15
hatysa_eq-drill,hold_slack_ns,0.012084
hatysa_eq-drill,max_delays_ns,6.25
hatysa_eq-drill,period_ns,6.25
hatysa_eq-drill,power_mw,75.4312
hatysa_eq-drill,setup_slack_ns,0.220783
hatysa_eq-drill,synth_cells,28788
hatysa_eq-drill,timed_endpoints,32458
hatysa_eq-drill,wire_length_um,2.30277e+06
hatysa_eq-saturation,bench_block_cycles,512
hatysa_eq-saturation,bench_idle_end_ns,34903.3
hatysa_eq-saturation,bench_idle_start_ns,5823.3
hatysa_eq-saturation,bench_masked8_end_ns,65357.3
hatysa_eq-saturation,bench_masked8_start_ns,5714.2
hatysa_eq-saturation,bench_tap_latency,10
hatysa_eq-saturation,bench_workload_end_ns,65357.3
hatysa_eq-saturation,bench_workload_start_ns,5714.2
hatysa_eq-saturation,cell_area_um2,703403
hatysa_eq-saturation,core_area_um2,1.81435e+06
hatysa_eq-saturation,core_aspect_ratio,1.59676
hatysa_eq-saturation,die_area_um2,1.8749e+06
hatysa_eq-saturation,excepted_endpoints,4558
hatysa_eq-saturation,exceptions,16
hatysa_eq-saturation,hold_slack_ns,0.030588
hatysa_eq-saturation,max_delays_ns,7.27
hatysa_eq-saturation,period_ns,7.27
hatysa_eq-saturation,power_mw,62.3536
hatysa_eq-saturation,setup_slack_ns,0.370456
hatysa_eq-saturation,synth_cells,27232
hatysa_eq-saturation,timed_endpoints,26854
hatysa_eq-saturation,wire_length_um,2.13594e+06
