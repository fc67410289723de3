name,figure,value
wbuf_slice,bench_fit_rows_per_kcycle,1000
wbuf_slice,bench_latency_cycles,10
wbuf_slice,cell_area_um2,3294.63
wbuf_slice,core_area_um2,18649
wbuf_slice,die_area_um2,19267.9
wbuf_slice,excepted_endpoints,0
wbuf_slice,exceptions,3
wbuf_slice,hold_slack_ns,-0.030271
wbuf_slice,period_ns,0.889
wbuf_slice,power_mw,65.9855
wbuf_slice,setup_slack_ns,-0.168383
wbuf_slice,synth_cells,21676
wbuf_slice,timed_endpoints,19993
wbuf_slice,wire_length_um,338625
