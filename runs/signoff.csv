name,figure,value
wbuf,bench_fit_rows_per_kcycle,1000
wbuf,bench_latency_cycles,11
wbuf,cell_area_um2,4825.75
wbuf,core_area_um2,103514
wbuf,die_area_um2,103760
wbuf,excepted_endpoints,246
wbuf,exceptions,18
wbuf,hold_slack_ns,0.006262
wbuf,max_delays_ns,0.889
wbuf,period_ns,0.889
wbuf,power_mw,290.671
wbuf,setup_slack_ns,0.020097
wbuf,synth_cells,25455
wbuf,timed_endpoints,28801
wbuf,wire_length_um,530396
wbuf_slice,bench_fit_rows_per_kcycle,1000
wbuf_slice,bench_latency_cycles,11
wbuf_slice,cell_area_um2,3345.67
wbuf_slice,core_area_um2,18649
wbuf_slice,die_area_um2,19267.9
wbuf_slice,excepted_endpoints,0
wbuf_slice,exceptions,3
wbuf_slice,hold_slack_ns,0.007398
wbuf_slice,period_ns,0.889
wbuf_slice,power_mw,65.6783
wbuf_slice,setup_slack_ns,0.002859
wbuf_slice,synth_cells,21676
wbuf_slice,timed_endpoints,19993
wbuf_slice,wire_length_um,302096
