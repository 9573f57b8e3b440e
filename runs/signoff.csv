name,figure,value
cinnabar,bench_block_cycles,5573
cinnabar,bench_full_end_ns,1.00489e+07
cinnabar,bench_full_start_ns,1.00129e+07
cinnabar,bench_idle_end_ns,9.03703e+06
cinnabar,bench_idle_start_ns,8.88523e+06
cinnabar,cell_area_um2,652431
cinnabar,core_area_um2,2.82674e+06
cinnabar,die_area_um2,5.72645e+06
cinnabar,excepted_endpoints,11998
cinnabar,exceptions,50
cinnabar,hold_slack_ns,0.057715
cinnabar,max_delays_ns,178.474
cinnabar,period_ns,8.474
cinnabar,power_mw,53.7395
cinnabar,setup_slack_ns,0.682057
cinnabar,synth_cells,29953
cinnabar,timed_endpoints,62746
cinnabar,wire_length_um,2.53118e+06
