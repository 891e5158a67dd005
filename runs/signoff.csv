name,figure,value
capbuf_port,bench_merge_words_per_cycle,1
capbuf_port,cell_area_um2,517153
capbuf_port,core_area_um2,1.27711e+06
capbuf_port,die_area_um2,1.29857e+06
capbuf_port,excepted_endpoints,11914
capbuf_port,exceptions,17
capbuf_port,hold_slack_ns,0.013741
capbuf_port,max_delays_ns,73.5
capbuf_port,period_ns,8.695
capbuf_port,setup_slack_ns,0.753658
capbuf_port,synth_cells,16308
capbuf_port,timed_endpoints,49469
capbuf_port,wire_length_um,1.84385e+06
