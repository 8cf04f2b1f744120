name,figure,value
bpe_lane,bench_frame_cycles,10047
bpe_lane,cell_area_um2,6312.02
bpe_lane,core_area_um2,20379.3
bpe_lane,die_area_um2,21018.5
bpe_lane,excepted_endpoints,40
bpe_lane,exceptions,6
bpe_lane,hold_slack_ns,0.008995
bpe_lane,period_ns,0.88889
bpe_lane,power_mw,43.0063
bpe_lane,setup_slack_ns,0.016272
bpe_lane,synth_cells,42498
bpe_lane,timed_endpoints,29392
bpe_lane,wire_length_um,297814
bpe_top,bench_frame_cycles,10047
bpe_top,cell_area_um2,9049.16
bpe_top,core_area_um2,184459
bpe_top,die_area_um2,184982
bpe_top,excepted_endpoints,538
bpe_top,exceptions,20
bpe_top,hold_slack_ns,0.006295
bpe_top,max_delays_ns,5.88889
bpe_top,period_ns,0.88889
bpe_top,power_mw,243.083
bpe_top,setup_slack_ns,0.001029
bpe_top,synth_cells,37435
bpe_top,timed_endpoints,44078
bpe_top,wire_length_um,976389
