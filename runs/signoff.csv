name,figure,value
capbuf,bench_merge_words_per_cycle,1
capbuf,cell_area_um2,367919
capbuf,core_area_um2,7.64498e+06
capbuf,die_area_um2,7.98924e+06
capbuf,excepted_endpoints,7981
capbuf,exceptions,27
capbuf,hold_slack_ns,0.08531
capbuf,max_delays_ns,40.195
capbuf,period_ns,8.695
capbuf,power_mw,53.293
capbuf,setup_slack_ns,0.249147
capbuf,synth_cells,10710
capbuf,timed_endpoints,27360
capbuf,wire_length_um,3.27599e+06
capbuf_port,bench_merge_words_per_cycle,1
capbuf_port,cell_area_um2,519985
capbuf_port,core_area_um2,1.27711e+06
capbuf_port,die_area_um2,1.29857e+06
capbuf_port,excepted_endpoints,11906
capbuf_port,exceptions,17
capbuf_port,hold_slack_ns,0.039272
capbuf_port,max_delays_ns,73.5
capbuf_port,period_ns,8.695
capbuf_port,power_mw,10.2042
capbuf_port,setup_slack_ns,0.876674
capbuf_port,synth_cells,16258
capbuf_port,timed_endpoints,49467
capbuf_port,wire_length_um,1.76942e+06
