name,figure,value
bpu_part-base,bench_blocks_per_kcycle,1000
bpu_part-base,bench_workload_end_ns,2052.1
bpu_part-base,bench_workload_start_ns,876.1
bpu_part-base,cell_area_um2,1604.11
bpu_part-base,core_area_um2,9651.23
bpu_part-base,die_area_um2,9892.8
bpu_part-base,excepted_endpoints,2692
bpu_part-base,exceptions,3
bpu_part-base,hold_slack_ns,0.010097
bpu_part-base,max_delays_ns,11.176
bpu_part-base,period_ns,1.176
bpu_part-base,power_mw,76.5365
bpu_part-base,setup_slack_ns,0.021166
bpu_part-base,synth_cells,8936
bpu_part-base,timed_endpoints,11002
bpu_part-base,wire_length_um,97856.5
bpu_part-final,bench_blocks_per_kcycle,1000
bpu_part-final,bench_workload_end_ns,2052.1
bpu_part-final,bench_workload_start_ns,876.1
bpu_part-final,cell_area_um2,1945.21
bpu_part-final,core_area_um2,9651.23
bpu_part-final,die_area_um2,9892.8
bpu_part-final,excepted_endpoints,2664
bpu_part-final,exceptions,3
bpu_part-final,hold_slack_ns,0.010321
bpu_part-final,max_delays_ns,11.176
bpu_part-final,period_ns,1.176
bpu_part-final,power_mw,76.9859
bpu_part-final,setup_slack_ns,0.011739
bpu_part-final,synth_cells,10957
bpu_part-final,timed_endpoints,13053
bpu_part-final,wire_length_um,112163
bpu_top-base,bench_blocks_per_kcycle,1000
bpu_top-base,bench_workload_end_ns,2052.1
bpu_top-base,bench_workload_start_ns,876.1
bpu_top-base,cell_area_um2,3398.74
bpu_top-base,core_area_um2,23808.7
bpu_top-base,die_area_um2,68216
bpu_top-base,excepted_endpoints,1046
bpu_top-base,exceptions,7
bpu_top-base,hold_slack_ns,0.011871
bpu_top-base,max_delays_ns,28.352
bpu_top-base,period_ns,1.176
bpu_top-base,power_mw,343.674
bpu_top-base,setup_slack_ns,0.032954
bpu_top-base,synth_cells,16642
bpu_top-base,timed_endpoints,14585
bpu_top-base,wire_length_um,286855
bpu_top-final,bench_blocks_per_kcycle,1000
bpu_top-final,bench_workload_end_ns,2052.1
bpu_top-final,bench_workload_start_ns,876.1
bpu_top-final,cell_area_um2,3412.17
bpu_top-final,core_area_um2,23808.7
bpu_top-final,die_area_um2,68216
bpu_top-final,excepted_endpoints,1046
bpu_top-final,exceptions,7
bpu_top-final,hold_slack_ns,0.012051
bpu_top-final,max_delays_ns,28.352
bpu_top-final,period_ns,1.176
bpu_top-final,power_mw,345.275
bpu_top-final,setup_slack_ns,0.059659
bpu_top-final,synth_cells,16640
bpu_top-final,timed_endpoints,14585
bpu_top-final,wire_length_um,284237
