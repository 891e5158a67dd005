name,figure,value
capbuf,bench_mbist_cycles,12347
capbuf,bench_merge_words_per_cycle,1
capbuf,cell_area_um2,432393
capbuf,core_area_um2,7.64498e+06
capbuf,die_area_um2,7.98924e+06
capbuf,excepted_endpoints,8908
capbuf,exceptions,37
capbuf,hold_slack_ns,0.07604
capbuf,max_delays_ns,80.195
capbuf,period_ns,8.695
capbuf,power_mw,58.4003
capbuf,setup_slack_ns,0.123695
capbuf,synth_cells,12969
capbuf,timed_endpoints,44629
capbuf,wire_length_um,3.75372e+06
capbuf_eco,bench_merge_words_per_cycle,1
capbuf_eco,cell_area_um2,361900
capbuf_eco,core_area_um2,7.64498e+06
capbuf_eco,die_area_um2,7.98924e+06
capbuf_eco,excepted_endpoints,7993
capbuf_eco,exceptions,35
capbuf_eco,hold_slack_ns,0.023803
capbuf_eco,max_delays_ns,40.195
capbuf_eco,period_ns,8.695
capbuf_eco,power_mw,51.7885
capbuf_eco,setup_slack_ns,0.190115
capbuf_eco,synth_cells,10569
capbuf_eco,timed_endpoints,34105
capbuf_eco,wire_length_um,3.14581e+06
capbuf_port,bench_mbist_cycles,12347
capbuf_port,bench_merge_words_per_cycle,1
capbuf_port,cell_area_um2,542956
capbuf_port,core_area_um2,1.27711e+06
capbuf_port,die_area_um2,1.29857e+06
capbuf_port,excepted_endpoints,11774
capbuf_port,exceptions,22
capbuf_port,hold_slack_ns,0.063435
capbuf_port,max_delays_ns,82.195
capbuf_port,period_ns,8.695
capbuf_port,power_mw,10.7405
capbuf_port,setup_slack_ns,0.117829
capbuf_port,synth_cells,16474
capbuf_port,timed_endpoints,61483
capbuf_port,wire_length_um,1.84923e+06
