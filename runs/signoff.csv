name,figure,value
snapbuf_part,cell_area_um2,6919.76
snapbuf_part,core_area_um2,18149.9
snapbuf_part,die_area_um2,18442.2
snapbuf_part,excepted_endpoints,2008
snapbuf_part,exceptions,9
snapbuf_part,hold_slack_ns,-0.010775
snapbuf_part,max_delays_ns,12.159
snapbuf_part,period_ns,0.909
snapbuf_part,power_mw,80.2912
snapbuf_part,setup_slack_ns,-0.025713
snapbuf_part,synth_cells,38137
snapbuf_part,timed_endpoints,35818
snapbuf_part,wire_length_um,284215
