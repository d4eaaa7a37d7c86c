name,figure,value
spu,bench_decode_line_cycles,1920
spu,bench_video_latency_cycles,6
spu,cell_area_um2,8221.66
spu,core_area_um2,37922
spu,die_area_um2,38820.1
spu,excepted_endpoints,582
spu,exceptions,12
spu,hold_slack_ns,0.007432
spu,max_delays_ns,0.93
spu,period_ns,0.93
spu,power_mw,42.4115
spu,setup_slack_ns,0.00857
spu,synth_cells,51134
spu,timed_endpoints,35139
spu,wire_length_um,386320
