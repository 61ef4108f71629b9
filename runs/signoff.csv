name,figure,value
fwd_engine,bench_cells_per_cycle,3.5795
fwd_engine,bench_cycles,173877
fwd_engine,bench_workload_end_ns,216939
fwd_engine,bench_workload_start_ns,2291.88
fwd_engine,cell_area_um2,10512
fwd_engine,core_area_um2,36960.6
fwd_engine,die_area_um2,37807.5
fwd_engine,excepted_endpoints,886
fwd_engine,exceptions,18
fwd_engine,hold_slack_ns,0.003783
fwd_engine,max_delays_ns,16.25
fwd_engine,period_ns,1.25
fwd_engine,power_mw,76.0464
fwd_engine,setup_slack_ns,0.029618
fwd_engine,synth_cells,76835
fwd_engine,timed_endpoints,31004
fwd_engine,wire_length_um,492620
fwd_engine_dense,bench_cells_per_cycle,3.5795
fwd_engine_dense,bench_cycles,173877
fwd_engine_dense,bench_workload_end_ns,216939
fwd_engine_dense,bench_workload_start_ns,2291.88
fwd_engine_dense,cell_area_um2,9864.27
fwd_engine_dense,core_area_um2,27612.1
fwd_engine_dense,die_area_um2,28345
fwd_engine_dense,excepted_endpoints,886
fwd_engine_dense,exceptions,18
fwd_engine_dense,hold_slack_ns,0.007079
fwd_engine_dense,max_delays_ns,16.25
fwd_engine_dense,period_ns,1.25
fwd_engine_dense,power_mw,73.9435
fwd_engine_dense,setup_slack_ns,0.019019
fwd_engine_dense,synth_cells,76851
fwd_engine_dense,timed_endpoints,30956
fwd_engine_dense,wire_length_um,487789
fwd_engine_eco1,bench_cells_per_cycle,3.5795
fwd_engine_eco1,bench_cycles,173877
fwd_engine_eco1,bench_workload_end_ns,216939
fwd_engine_eco1,bench_workload_start_ns,2291.88
fwd_engine_eco1,cell_area_um2,10513.4
fwd_engine_eco1,core_area_um2,36960.6
fwd_engine_eco1,die_area_um2,37807.5
fwd_engine_eco1,excepted_endpoints,886
fwd_engine_eco1,exceptions,18
fwd_engine_eco1,hold_slack_ns,0.003783
fwd_engine_eco1,max_delays_ns,16.25
fwd_engine_eco1,period_ns,1.25
fwd_engine_eco1,power_mw,76.0465
fwd_engine_eco1,setup_slack_ns,0.029618
fwd_engine_eco1,synth_cells,76862
fwd_engine_eco1,timed_endpoints,31004
fwd_engine_eco1,wire_length_um,492910
fwd_engine_eco2,bench_cells_per_cycle,3.5795
fwd_engine_eco2,bench_cycles,173906
fwd_engine_eco2,bench_workload_end_ns,192994
fwd_engine_eco2,bench_workload_start_ns,2043.3
fwd_engine_eco2,cell_area_um2,10000.1
fwd_engine_eco2,core_area_um2,36960.6
fwd_engine_eco2,die_area_um2,37807.5
fwd_engine_eco2,excepted_endpoints,886
fwd_engine_eco2,exceptions,18
fwd_engine_eco2,hold_slack_ns,0.004064
fwd_engine_eco2,max_delays_ns,16.111
fwd_engine_eco2,period_ns,1.111
fwd_engine_eco2,power_mw,83.176
fwd_engine_eco2,setup_slack_ns,0.010768
fwd_engine_eco2,synth_cells,76929
fwd_engine_eco2,timed_endpoints,30960
fwd_engine_eco2,wire_length_um,484795
fwd_engine_eco3,bench_cells_per_cycle,3.5795
fwd_engine_eco3,bench_cycles,173906
fwd_engine_eco3,bench_workload_end_ns,192994
fwd_engine_eco3,bench_workload_start_ns,2043.3
fwd_engine_eco3,cell_area_um2,10000.1
fwd_engine_eco3,core_area_um2,36960.6
fwd_engine_eco3,die_area_um2,37807.5
fwd_engine_eco3,excepted_endpoints,886
fwd_engine_eco3,exceptions,18
fwd_engine_eco3,hold_slack_ns,0.004064
fwd_engine_eco3,max_delays_ns,16.111
fwd_engine_eco3,period_ns,1.111
fwd_engine_eco3,power_mw,83.1761
fwd_engine_eco3,setup_slack_ns,0.010768
fwd_engine_eco3,synth_cells,76815
fwd_engine_eco3,timed_endpoints,30960
fwd_engine_eco3,wire_length_um,484901
fwd_engine_fast,bench_cells_per_cycle,3.5795
fwd_engine_fast,bench_cycles,173906
fwd_engine_fast,bench_workload_end_ns,192994
fwd_engine_fast,bench_workload_start_ns,2043.3
fwd_engine_fast,cell_area_um2,9870.27
fwd_engine_fast,core_area_um2,36960.6
fwd_engine_fast,die_area_um2,37807.5
fwd_engine_fast,excepted_endpoints,886
fwd_engine_fast,exceptions,18
fwd_engine_fast,hold_slack_ns,0.005246
fwd_engine_fast,max_delays_ns,16.111
fwd_engine_fast,period_ns,1.111
fwd_engine_fast,power_mw,83.0591
fwd_engine_fast,setup_slack_ns,0.011283
fwd_engine_fast,synth_cells,76851
fwd_engine_fast,timed_endpoints,30956
fwd_engine_fast,wire_length_um,483618
fwd_engine_lp,bench_cells_per_cycle,3.5795
fwd_engine_lp,bench_cycles,173877
fwd_engine_lp,bench_workload_end_ns,216939
fwd_engine_lp,bench_workload_start_ns,2291.88
fwd_engine_lp,cell_area_um2,9867.98
fwd_engine_lp,core_area_um2,36960.6
fwd_engine_lp,die_area_um2,37807.5
fwd_engine_lp,excepted_endpoints,886
fwd_engine_lp,exceptions,18
fwd_engine_lp,hold_slack_ns,0.002138
fwd_engine_lp,max_delays_ns,16.25
fwd_engine_lp,period_ns,1.25
fwd_engine_lp,power_mw,73.7604
fwd_engine_lp,setup_slack_ns,0.016643
fwd_engine_lp,synth_cells,76851
fwd_engine_lp,timed_endpoints,30956
fwd_engine_lp,wire_length_um,479095
fwd_engine_spare,bench_cells_per_cycle,3.5795
fwd_engine_spare,bench_cycles,173906
fwd_engine_spare,bench_workload_end_ns,192994
fwd_engine_spare,bench_workload_start_ns,2043.3
fwd_engine_spare,cell_area_um2,10000.1
fwd_engine_spare,core_area_um2,36960.6
fwd_engine_spare,die_area_um2,37807.5
fwd_engine_spare,excepted_endpoints,886
fwd_engine_spare,exceptions,18
fwd_engine_spare,hold_slack_ns,0.003917
fwd_engine_spare,max_delays_ns,16.111
fwd_engine_spare,period_ns,1.111
fwd_engine_spare,power_mw,83.1753
fwd_engine_spare,setup_slack_ns,0.010766
fwd_engine_spare,synth_cells,76851
fwd_engine_spare,timed_endpoints,30956
fwd_engine_spare,wire_length_um,484502
