name,figure,value
cinnabar,bench_block_cycles,5573
cinnabar,bench_full_end_ns,1.00489e+07
cinnabar,bench_full_start_ns,1.00129e+07
cinnabar,bench_idle_end_ns,9.03703e+06
cinnabar,bench_idle_start_ns,8.88523e+06
cinnabar,cell_area_um2,642762
cinnabar,core_area_um2,2.77972e+06
cinnabar,die_area_um2,5.65488e+06
cinnabar,excepted_endpoints,12100
cinnabar,exceptions,50
cinnabar,hold_slack_ns,0.059972
cinnabar,max_delays_ns,178.474
cinnabar,period_ns,8.474
cinnabar,power_mw,42.0776
cinnabar,setup_slack_ns,1.10991
cinnabar,synth_cells,27331
cinnabar,timed_endpoints,64933
cinnabar,wire_length_um,2.57992e+06
cinnabar_eco1,bench_block_cycles,5573
cinnabar_eco1,bench_full_end_ns,1.00489e+07
cinnabar_eco1,bench_full_start_ns,1.00129e+07
cinnabar_eco1,bench_idle_end_ns,9.03703e+06
cinnabar_eco1,bench_idle_start_ns,8.88523e+06
cinnabar_eco1,cell_area_um2,651613
cinnabar_eco1,core_area_um2,2.77892e+06
cinnabar_eco1,die_area_um2,5.65488e+06
cinnabar_eco1,excepted_endpoints,11966
cinnabar_eco1,exceptions,50
cinnabar_eco1,hold_slack_ns,0.061937
cinnabar_eco1,max_delays_ns,178.474
cinnabar_eco1,period_ns,8.474
cinnabar_eco1,power_mw,42.4515
cinnabar_eco1,setup_slack_ns,0.930434
cinnabar_eco1,synth_cells,27100
cinnabar_eco1,timed_endpoints,63958
cinnabar_eco1,wire_length_um,2.53485e+06
cinnabar_eco2,bench_block_cycles,5573
cinnabar_eco2,bench_full_end_ns,1.00489e+07
cinnabar_eco2,bench_full_start_ns,1.00129e+07
cinnabar_eco2,bench_idle_end_ns,9.03703e+06
cinnabar_eco2,bench_idle_start_ns,8.88523e+06
cinnabar_eco2,cell_area_um2,663098
cinnabar_eco2,core_area_um2,2.77892e+06
cinnabar_eco2,die_area_um2,5.65488e+06
cinnabar_eco2,excepted_endpoints,12106
cinnabar_eco2,exceptions,50
cinnabar_eco2,hold_slack_ns,0.061937
cinnabar_eco2,max_delays_ns,178.474
cinnabar_eco2,period_ns,8.474
cinnabar_eco2,power_mw,42.5904
cinnabar_eco2,setup_slack_ns,0.659679
cinnabar_eco2,synth_cells,27293
cinnabar_eco2,timed_endpoints,64916
cinnabar_eco2,wire_length_um,2.62521e+06
cinnabar_g130,bench_block_cycles,5572
cinnabar_g130,bench_full_end_ns,1.00314e+07
cinnabar_g130,bench_full_start_ns,1.00129e+07
cinnabar_g130,bench_idle_end_ns,9.03703e+06
cinnabar_g130,bench_idle_start_ns,8.88523e+06
cinnabar_g130,cell_area_um2,636450
cinnabar_g130,core_area_um2,2.77972e+06
cinnabar_g130,die_area_um2,5.65488e+06
cinnabar_g130,excepted_endpoints,12144
cinnabar_g130,exceptions,50
cinnabar_g130,hold_slack_ns,0.051722
cinnabar_g130,max_delays_ns,177.692
cinnabar_g130,period_ns,7.692
cinnabar_g130,power_mw,42.6819
cinnabar_g130,setup_slack_ns,0.434295
cinnabar_g130,synth_cells,27361
cinnabar_g130,timed_endpoints,64979
cinnabar_g130,wire_length_um,2.59296e+06
