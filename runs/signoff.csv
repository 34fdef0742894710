name,figure,value
hough_quadrant,bench_cycles_per_event,367
hough_quadrant,cell_area_um2,500845
hough_quadrant,core_area_um2,1.57966e+06
hough_quadrant,die_area_um2,1.6e+06
hough_quadrant,excepted_endpoints,0
hough_quadrant,exceptions,4
hough_quadrant,hold_slack_ns,0.079516
hough_quadrant,period_ns,7.299
hough_quadrant,power_mw,23.2887
hough_quadrant,setup_slack_ns,1.11385
hough_quadrant,synth_cells,17352
hough_quadrant,timed_endpoints,31944
hough_quadrant,wire_length_um,1.45442e+06
hough_quadrant_rev2,bench_cycles_per_event,367
hough_quadrant_rev2,cell_area_um2,471517
hough_quadrant_rev2,core_area_um2,1.57966e+06
hough_quadrant_rev2,die_area_um2,1.6e+06
hough_quadrant_rev2,excepted_endpoints,0
hough_quadrant_rev2,exceptions,4
hough_quadrant_rev2,hold_slack_ns,0.069498
hough_quadrant_rev2,period_ns,7.299
hough_quadrant_rev2,power_mw,21.9327
hough_quadrant_rev2,setup_slack_ns,0.643285
hough_quadrant_rev2,synth_cells,16089
hough_quadrant_rev2,timed_endpoints,29792
hough_quadrant_rev2,wire_length_um,1.3573e+06
hough_quadrant_spare_cells,bench_cycles_per_event,367
hough_quadrant_spare_cells,cell_area_um2,513401
hough_quadrant_spare_cells,core_area_um2,1.57966e+06
hough_quadrant_spare_cells,die_area_um2,1.6e+06
hough_quadrant_spare_cells,excepted_endpoints,0
hough_quadrant_spare_cells,exceptions,4
hough_quadrant_spare_cells,hold_slack_ns,0.081801
hough_quadrant_spare_cells,period_ns,7.299
hough_quadrant_spare_cells,power_mw,23.8632
hough_quadrant_spare_cells,setup_slack_ns,1.11939
hough_quadrant_spare_cells,synth_cells,17352
hough_quadrant_spare_cells,timed_endpoints,31944
hough_quadrant_spare_cells,wire_length_um,1.46865e+06
track_finder,bench_cycles_per_event,367
track_finder,cell_area_um2,646855
track_finder,core_area_um2,8.17296e+06
track_finder,die_area_um2,8.1774e+06
track_finder,excepted_endpoints,1132
track_finder,exceptions,11
track_finder,hold_slack_ns,0.093726
track_finder,max_delays_ns,47.299
track_finder,period_ns,7.299
track_finder,power_mw,115.265
track_finder,setup_slack_ns,0.919398
track_finder,synth_cells,23286
track_finder,timed_endpoints,37318
track_finder,wire_length_um,1.67376e+06
track_finder_config_flag,bench_cycles_per_event,367
track_finder_config_flag,cell_area_um2,664965
track_finder_config_flag,core_area_um2,8.17296e+06
track_finder_config_flag,die_area_um2,8.1774e+06
track_finder_config_flag,excepted_endpoints,1132
track_finder_config_flag,exceptions,11
track_finder_config_flag,hold_slack_ns,0.082434
track_finder_config_flag,max_delays_ns,47.299
track_finder_config_flag,period_ns,7.299
track_finder_config_flag,power_mw,118.397
track_finder_config_flag,setup_slack_ns,0.90016
track_finder_config_flag,synth_cells,23230
track_finder_config_flag,timed_endpoints,37432
track_finder_config_flag,wire_length_um,1.71077e+06
track_finder_rev2,bench_cycles_per_event,367
track_finder_rev2,cell_area_um2,623083
track_finder_rev2,core_area_um2,8.04913e+06
track_finder_rev2,die_area_um2,8.0535e+06
track_finder_rev2,excepted_endpoints,1152
track_finder_rev2,exceptions,11
track_finder_rev2,hold_slack_ns,0.065598
track_finder_rev2,max_delays_ns,47.299
track_finder_rev2,period_ns,7.299
track_finder_rev2,power_mw,109.411
track_finder_rev2,setup_slack_ns,0.861458
track_finder_rev2,synth_cells,22528
track_finder_rev2,timed_endpoints,35437
track_finder_rev2,wire_length_um,1.75617e+06
track_finder_segment_count,bench_cycles_per_event,367
track_finder_segment_count,cell_area_um2,648643
track_finder_segment_count,core_area_um2,8.17296e+06
track_finder_segment_count,die_area_um2,8.1774e+06
track_finder_segment_count,excepted_endpoints,1132
track_finder_segment_count,exceptions,11
track_finder_segment_count,hold_slack_ns,0.081784
track_finder_segment_count,max_delays_ns,47.299
track_finder_segment_count,period_ns,7.299
track_finder_segment_count,power_mw,115.334
track_finder_segment_count,setup_slack_ns,0.904473
track_finder_segment_count,synth_cells,23189
track_finder_segment_count,timed_endpoints,37426
track_finder_segment_count,wire_length_um,1.69058e+06
track_finder_spare_cells,bench_cycles_per_event,367
track_finder_spare_cells,cell_area_um2,664965
track_finder_spare_cells,core_area_um2,8.17296e+06
track_finder_spare_cells,die_area_um2,8.1774e+06
track_finder_spare_cells,excepted_endpoints,1132
track_finder_spare_cells,exceptions,11
track_finder_spare_cells,hold_slack_ns,0.081757
track_finder_spare_cells,max_delays_ns,47.299
track_finder_spare_cells,period_ns,7.299
track_finder_spare_cells,power_mw,118.397
track_finder_spare_cells,setup_slack_ns,0.900581
track_finder_spare_cells,synth_cells,23189
track_finder_spare_cells,timed_endpoints,37426
track_finder_spare_cells,wire_length_um,1.70912e+06
