name,figure,value
snapbuf_part,cell_area_um2,6816.79
snapbuf_part,core_area_um2,18037
snapbuf_part,die_area_um2,18328.3
snapbuf_part,excepted_endpoints,1872
snapbuf_part,exceptions,9
snapbuf_part,hold_slack_ns,0.003203
snapbuf_part,max_delays_ns,12.159
snapbuf_part,period_ns,0.909
snapbuf_part,power_mw,80.5472
snapbuf_part,setup_slack_ns,-0.000458
snapbuf_part,synth_cells,38100
snapbuf_part,timed_endpoints,35486
snapbuf_part,wire_length_um,276755
