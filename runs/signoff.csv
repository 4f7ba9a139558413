name,figure,value
snapbuf,bench_bank_to_memory_cycles,558
snapbuf,bench_dump_cycles,39545
snapbuf,cell_area_um2,6494.91
snapbuf,core_area_um2,182609
snapbuf,die_area_um2,184629
snapbuf,excepted_endpoints,364
snapbuf,exceptions,15
snapbuf,hold_slack_ns,0.003961
snapbuf,max_delays_ns,2.159
snapbuf,multicycles,34
snapbuf,period_ns,0.909
snapbuf,power_mw,685.499
snapbuf,setup_slack_ns,0.014098
snapbuf,synth_cells,24126
snapbuf,timed_endpoints,42794
snapbuf,wire_length_um,736937
snapbuf_part,cell_area_um2,6515.35
snapbuf_part,core_area_um2,18149.9
snapbuf_part,die_area_um2,18442.2
snapbuf_part,excepted_endpoints,2012
snapbuf_part,exceptions,17
snapbuf_part,hold_slack_ns,0.009324
snapbuf_part,max_delays_ns,12.159
snapbuf_part,multicycles,34
snapbuf_part,period_ns,0.909
snapbuf_part,power_mw,81.4308
snapbuf_part,setup_slack_ns,0.010616
snapbuf_part,synth_cells,38096
snapbuf_part,timed_endpoints,36544
snapbuf_part,wire_length_um,304019
