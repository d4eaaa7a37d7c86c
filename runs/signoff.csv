name,figure,value
spu,bench_decode_line_cycles,1920
spu,bench_video_latency_cycles,6
spu,cell_area_um2,8250.4
spu,core_area_um2,37922
spu,die_area_um2,38820.1
spu,excepted_endpoints,582
spu,exceptions,12
spu,hold_slack_ns,0.009847
spu,max_delays_ns,0.93
spu,period_ns,0.93
spu,power_mw,42.1994
spu,setup_slack_ns,0.009954
spu,synth_cells,51226
spu,timed_endpoints,35539
spu,wire_length_um,383101
spu_eco1,bench_decode_line_cycles,1920
spu_eco1,bench_video_latency_cycles,6
spu_eco1,cell_area_um2,8258.39
spu_eco1,core_area_um2,37922
spu_eco1,die_area_um2,38820.1
spu_eco1,excepted_endpoints,582
spu_eco1,exceptions,12
spu_eco1,hold_slack_ns,0.003758
spu_eco1,max_delays_ns,0.93
spu_eco1,period_ns,0.93
spu_eco1,power_mw,42.4969
spu_eco1,setup_slack_ns,0.003473
spu_eco1,synth_cells,51351
spu_eco1,timed_endpoints,35335
spu_eco1,wire_length_um,390613
