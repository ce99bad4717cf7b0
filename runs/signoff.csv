name,figure,value
drm_lane,bench_frame_cycles,677
drm_lane,bench_frame_cycles_equal,646
drm_lane,bench_frame_cycles_split0,671
drm_lane,bench_frame_cycles_split1,674
drm_lane,bench_frame_cycles_split10,649
drm_lane,bench_frame_cycles_split11,645
drm_lane,bench_frame_cycles_split12,646
drm_lane,bench_frame_cycles_split2,643
drm_lane,bench_frame_cycles_split3,633
drm_lane,bench_frame_cycles_split4,660
drm_lane,bench_frame_cycles_split5,677
drm_lane,bench_frame_cycles_split6,641
drm_lane,bench_frame_cycles_split7,671
drm_lane,bench_frame_cycles_split8,670
drm_lane,bench_frame_cycles_split9,657
drm_lane,bench_full_load_end_ns,147018
drm_lane,bench_full_load_start_ns,113761
drm_lane,bench_mbist_cycles,5131
drm_lane,bench_mbist_end_ns,61521
drm_lane,bench_mbist_start_ns,13752
drm_lane,bench_uneven_frame_cycles,677
drm_lane,cell_area_um2,691735
drm_lane,core_area_um2,1.88378e+06
drm_lane,die_area_um2,1.92492e+06
drm_lane,excepted_endpoints,22844
drm_lane,exceptions,16
drm_lane,hold_slack_ns,0.07014
drm_lane,max_delays_ns,48.51
drm_lane,period_ns,8.51
drm_lane,power_mw,50.6827
drm_lane,setup_slack_ns,0.150231
drm_lane,synth_cells,36265
drm_lane,timed_endpoints,72354
drm_lane,wire_length_um,2.15502e+06
drm_top,bench_frame_cycles,648
drm_top,bench_frame_cycles_split0,675
drm_top,bench_frame_cycles_split1,660
drm_top,bench_frame_cycles_split2,645
drm_top,bench_frame_cycles_split3,631
drm_top,bench_frame_cycles_split4,663
drm_top,bench_full_load_end_ns,147035
drm_top,bench_full_load_start_ns,113778
drm_top,bench_mbist_cycles,5131
drm_top,bench_mbist_end_ns,61521
drm_top,bench_mbist_start_ns,13752
drm_top,bench_uneven_frame_cycles,675
drm_top,cell_area_um2,676200
drm_top,core_area_um2,9.07507e+06
drm_top,die_area_um2,9.07507e+06
drm_top,excepted_endpoints,23468
drm_top,exceptions,61
drm_top,hold_slack_ns,0.050613
drm_top,max_delays_ns,98.51
drm_top,period_ns,8.51
drm_top,power_mw,232.357
drm_top,setup_slack_ns,0.252728
drm_top,synth_cells,29044
drm_top,timed_endpoints,70754
drm_top,wire_length_um,3.72944e+06
