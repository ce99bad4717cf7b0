name,figure,value
drm_lane,bench_frame_cycles,648
drm_lane,bench_full_load_end_ns,147035
drm_lane,bench_full_load_start_ns,113778
drm_lane,bench_mbist_cycles,5131
drm_lane,bench_mbist_end_ns,61521
drm_lane,bench_mbist_start_ns,13752
drm_lane,cell_area_um2,669853
drm_lane,core_area_um2,1.88378e+06
drm_lane,die_area_um2,1.92492e+06
drm_lane,excepted_endpoints,22384
drm_lane,exceptions,16
drm_lane,hold_slack_ns,0.063543
drm_lane,max_delays_ns,48.51
drm_lane,period_ns,8.51
drm_lane,power_mw,45.5359
drm_lane,setup_slack_ns,0.03252
drm_lane,synth_cells,35541
drm_lane,timed_endpoints,70926
drm_lane,wire_length_um,2.08809e+06
