name,figure,value
codec_slice,bench_bist_run_ns,2700
codec_slice,bench_cycles,4796
codec_slice,bench_encode_cycles_per_tile,15.99
codec_slice,bench_encode_end_ns,2959.61
codec_slice,bench_encode_start_ns,2452.27
codec_slice,bench_encoder_lanes,4
codec_slice,bench_hit_latency_cycles,10
codec_slice,cell_area_um2,8370.49
codec_slice,core_area_um2,22195.9
codec_slice,die_area_um2,22857.5
codec_slice,excepted_endpoints,0
codec_slice,exceptions,3
codec_slice,hold_slack_ns,0.01109
codec_slice,period_ns,0.9434
codec_slice,power_mw,45.147
codec_slice,setup_slack_ns,0.000433
codec_slice,synth_cells,44950
codec_slice,timed_endpoints,95515
codec_slice,wire_length_um,403136
depth_codec,bench_bist_run_ns,2700
depth_codec,bench_cycles,4796
depth_codec,bench_encode_cycles_per_tile,15.99
depth_codec,bench_encode_end_ns,2959.61
depth_codec,bench_encode_start_ns,2452.27
depth_codec,bench_encoder_lanes,4
depth_codec,bench_hit_latency_cycles,10
depth_codec,cell_area_um2,7335.65
depth_codec,core_area_um2,238557
depth_codec,die_area_um2,240687
depth_codec,encode_rate,63.96
depth_codec,excepted_endpoints,484
depth_codec,exceptions,11
depth_codec,hold_slack_ns,0.012309
depth_codec,max_delays_ns,32.8302
depth_codec,period_ns,0.9434
depth_codec,power_mw,380.966
depth_codec,setup_slack_ns,0.041831
depth_codec,synth_cells,25894
depth_codec,timed_endpoints,101095
depth_codec,wire_length_um,1.18945e+06
depth_codec_eco,bench_bist_run_ns,2700
depth_codec_eco,bench_cycles,3296
depth_codec_eco,bench_encode_cycles_per_tile,15.99
depth_codec_eco,bench_encode_end_ns,2235.38
depth_codec_eco,bench_encode_start_ns,1728.05
depth_codec_eco,bench_encoder_lanes,4
depth_codec_eco,bench_hit_latency_cycles,8
depth_codec_eco,cell_area_um2,7197.84
depth_codec_eco,core_area_um2,238182
depth_codec_eco,die_area_um2,240310
depth_codec_eco,encode_rate,63.96
depth_codec_eco,excepted_endpoints,472
depth_codec_eco,exceptions,11
depth_codec_eco,hold_slack_ns,0.012304
depth_codec_eco,max_delays_ns,32.8302
depth_codec_eco,period_ns,0.9434
depth_codec_eco,power_mw,384.406
depth_codec_eco,setup_slack_ns,0.077761
depth_codec_eco,synth_cells,26265
depth_codec_eco,timed_endpoints,101068
depth_codec_eco,wire_length_um,1.20018e+06
