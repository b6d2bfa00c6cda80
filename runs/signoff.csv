name,figure,value
naknek_spm,bench_core_accepts_per_cycle,4
naknek_spm,bench_fill_beats_per_cycle,1
naknek_spm,bench_load_latency_cycles,4
naknek_spm,cell_area_um2,8840.64
naknek_spm,core_area_um2,36869.2
naknek_spm,die_area_um2,38582.6
naknek_spm,excepted_endpoints,537
naknek_spm,exceptions,14
naknek_spm,hold_slack_ns,0.013426
naknek_spm,max_delays_ns,3.676
naknek_spm,period_ns,1.176
naknek_spm,power_mw,74.6288
naknek_spm,setup_slack_ns,0.063386
naknek_spm,synth_cells,51236
naknek_spm,timed_endpoints,41788
naknek_spm,wire_length_um,737879
naknek_spm-eco1,bench_core_accepts_per_cycle,4
naknek_spm-eco1,bench_fill_beats_per_cycle,1
naknek_spm-eco1,bench_load_latency_cycles,4
naknek_spm-eco1,cell_area_um2,8863.46
naknek_spm-eco1,core_area_um2,36869.2
naknek_spm-eco1,die_area_um2,38582.6
naknek_spm-eco1,excepted_endpoints,585
naknek_spm-eco1,exceptions,14
naknek_spm-eco1,hold_slack_ns,0.013152
naknek_spm-eco1,max_delays_ns,3.676
naknek_spm-eco1,period_ns,1.176
naknek_spm-eco1,power_mw,74.646
naknek_spm-eco1,setup_slack_ns,0.06347
naknek_spm-eco1,synth_cells,51247
naknek_spm-eco1,timed_endpoints,41868
naknek_spm-eco1,wire_length_um,740811
naknek_spm-eco2,bench_core_accepts_per_cycle,4
naknek_spm-eco2,bench_fill_beats_per_cycle,1
naknek_spm-eco2,bench_load_latency_cycles,4
naknek_spm-eco2,cell_area_um2,8682.59
naknek_spm-eco2,core_area_um2,36869.2
naknek_spm-eco2,die_area_um2,38582.6
naknek_spm-eco2,excepted_endpoints,585
naknek_spm-eco2,exceptions,14
naknek_spm-eco2,hold_slack_ns,0.008736
naknek_spm-eco2,max_delays_ns,3.676
naknek_spm-eco2,period_ns,1.176
naknek_spm-eco2,power_mw,74.5084
naknek_spm-eco2,setup_slack_ns,0.028135
naknek_spm-eco2,synth_cells,51247
naknek_spm-eco2,timed_endpoints,41868
naknek_spm-eco2,wire_length_um,741304
naknek_spm-rev4,bench_core_accepts_per_cycle,4
naknek_spm-rev4,bench_fill_beats_per_cycle,1
naknek_spm-rev4,bench_load_latency_cycles,4
naknek_spm-rev4,cell_area_um2,9235.38
naknek_spm-rev4,core_area_um2,36869.2
naknek_spm-rev4,die_area_um2,38582.6
naknek_spm-rev4,excepted_endpoints,585
naknek_spm-rev4,exceptions,14
naknek_spm-rev4,hold_slack_ns,0.013307
naknek_spm-rev4,max_delays_ns,3.676
naknek_spm-rev4,period_ns,1.176
naknek_spm-rev4,power_mw,76.0864
naknek_spm-rev4,setup_slack_ns,0.061012
naknek_spm-rev4,synth_cells,52584
naknek_spm-rev4,timed_endpoints,44072
naknek_spm-rev4,wire_length_um,736777
naknek_spm_16k,bench_core_accepts_per_cycle,4
naknek_spm_16k,bench_fill_beats_per_cycle,1
naknek_spm_16k,bench_load_latency_cycles,4
naknek_spm_16k,cell_area_um2,7268.25
naknek_spm_16k,core_area_um2,23333
naknek_spm_16k,die_area_um2,24699.7
naknek_spm_16k,excepted_endpoints,573
naknek_spm_16k,exceptions,14
naknek_spm_16k,hold_slack_ns,0.011896
naknek_spm_16k,max_delays_ns,3.676
naknek_spm_16k,period_ns,1.176
naknek_spm_16k,power_mw,74.6804
naknek_spm_16k,setup_slack_ns,0.150956
naknek_spm_16k,synth_cells,41116
naknek_spm_16k,timed_endpoints,35030
naknek_spm_16k,wire_length_um,563267
naknek_spm_16k-rev4,bench_core_accepts_per_cycle,4
naknek_spm_16k-rev4,bench_fill_beats_per_cycle,1
naknek_spm_16k-rev4,bench_load_latency_cycles,4
naknek_spm_16k-rev4,cell_area_um2,7755.06
naknek_spm_16k-rev4,core_area_um2,23333
naknek_spm_16k-rev4,die_area_um2,24699.7
naknek_spm_16k-rev4,excepted_endpoints,573
naknek_spm_16k-rev4,exceptions,14
naknek_spm_16k-rev4,hold_slack_ns,0.015327
naknek_spm_16k-rev4,max_delays_ns,3.676
naknek_spm_16k-rev4,period_ns,1.176
naknek_spm_16k-rev4,power_mw,76.2274
naknek_spm_16k-rev4,setup_slack_ns,0.059417
naknek_spm_16k-rev4,synth_cells,42741
naknek_spm_16k-rev4,timed_endpoints,37222
naknek_spm_16k-rev4,wire_length_um,580421
naknek_spm_fast,bench_core_accepts_per_cycle,4
naknek_spm_fast,bench_fill_beats_per_cycle,1
naknek_spm_fast,bench_load_latency_cycles,4
naknek_spm_fast,cell_area_um2,8886.44
naknek_spm_fast,core_area_um2,36869.2
naknek_spm_fast,die_area_um2,38582.6
naknek_spm_fast,excepted_endpoints,585
naknek_spm_fast,exceptions,14
naknek_spm_fast,hold_slack_ns,0.013084
naknek_spm_fast,max_delays_ns,3.5
naknek_spm_fast,period_ns,1
naknek_spm_fast,power_mw,87.5846
naknek_spm_fast,setup_slack_ns,0.061939
naknek_spm_fast,synth_cells,53586
naknek_spm_fast,timed_endpoints,41028
naknek_spm_fast,wire_length_um,745743
naknek_spm_fast-rev4,bench_core_accepts_per_cycle,4
naknek_spm_fast-rev4,bench_fill_beats_per_cycle,1
naknek_spm_fast-rev4,bench_load_latency_cycles,4
naknek_spm_fast-rev4,cell_area_um2,9346.68
naknek_spm_fast-rev4,core_area_um2,36869.2
naknek_spm_fast-rev4,die_area_um2,38582.6
naknek_spm_fast-rev4,excepted_endpoints,585
naknek_spm_fast-rev4,exceptions,14
naknek_spm_fast-rev4,hold_slack_ns,0.014127
naknek_spm_fast-rev4,max_delays_ns,3.5
naknek_spm_fast-rev4,period_ns,1
naknek_spm_fast-rev4,power_mw,88.7664
naknek_spm_fast-rev4,setup_slack_ns,0.032432
naknek_spm_fast-rev4,synth_cells,56624
naknek_spm_fast-rev4,timed_endpoints,42896
naknek_spm_fast-rev4,wire_length_um,745211
