name,figure,value
aon_matcher-base,bench_cycles,42730
aon_matcher-base,bench_event_interval,1.997
aon_matcher-base,bench_first_leg_cycles,8
aon_matcher-base,bench_judge_interval,1
aon_matcher-base,bench_status_cycles,25
aon_matcher-base,cell_area_um2,6445.47
aon_matcher-base,core_area_um2,37907.7
aon_matcher-base,die_area_um2,39710.7
aon_matcher-base,excepted_endpoints,4
aon_matcher-base,exceptions,4
aon_matcher-base,hold_slack_ns,0.012825
aon_matcher-base,max_delays_ns,0.75
aon_matcher-base,period_ns,1.25
aon_matcher-base,power_mw,43.4812
aon_matcher-base,setup_slack_ns,0.074755
aon_matcher-base,synth_cells,36288
aon_matcher-base,timed_endpoints,33022
aon_matcher-base,wire_length_um,483227
aon_matcher-eco,bench_cycles,42730
aon_matcher-eco,bench_event_interval,1.997
aon_matcher-eco,bench_first_leg_cycles,8
aon_matcher-eco,bench_judge_interval,1
aon_matcher-eco,bench_status_cycles,25
aon_matcher-eco,cell_area_um2,6445.47
aon_matcher-eco,core_area_um2,37907.7
aon_matcher-eco,die_area_um2,39710.7
aon_matcher-eco,excepted_endpoints,4
aon_matcher-eco,exceptions,4
aon_matcher-eco,hold_slack_ns,0.012825
aon_matcher-eco,max_delays_ns,0.75
aon_matcher-eco,period_ns,1.25
aon_matcher-eco,power_mw,43.4834
aon_matcher-eco,setup_slack_ns,0.074755
aon_matcher-eco,synth_cells,36288
aon_matcher-eco,timed_endpoints,33022
aon_matcher-eco,wire_length_um,490151
aon_matcher-eco_fix,bench_cycles,42730
aon_matcher-eco_fix,bench_event_interval,1.997
aon_matcher-eco_fix,bench_first_leg_cycles,8
aon_matcher-eco_fix,bench_judge_interval,1
aon_matcher-eco_fix,bench_status_cycles,25
aon_matcher-eco_fix,cell_area_um2,6445.47
aon_matcher-eco_fix,core_area_um2,37907.7
aon_matcher-eco_fix,die_area_um2,39710.7
aon_matcher-eco_fix,excepted_endpoints,4
aon_matcher-eco_fix,exceptions,4
aon_matcher-eco_fix,hold_slack_ns,0.012825
aon_matcher-eco_fix,max_delays_ns,0.75
aon_matcher-eco_fix,period_ns,1.25
aon_matcher-eco_fix,power_mw,43.4788
aon_matcher-eco_fix,setup_slack_ns,0.074755
aon_matcher-eco_fix,synth_cells,36324
aon_matcher-eco_fix,timed_endpoints,33022
aon_matcher-eco_fix,wire_length_um,490176
aon_matcher-fix,bench_cycles,42730
aon_matcher-fix,bench_event_interval,1.997
aon_matcher-fix,bench_first_leg_cycles,8
aon_matcher-fix,bench_judge_interval,1
aon_matcher-fix,bench_status_cycles,25
aon_matcher-fix,cell_area_um2,6445.47
aon_matcher-fix,core_area_um2,37907.7
aon_matcher-fix,die_area_um2,39710.7
aon_matcher-fix,excepted_endpoints,4
aon_matcher-fix,exceptions,4
aon_matcher-fix,hold_slack_ns,0.012825
aon_matcher-fix,max_delays_ns,0.75
aon_matcher-fix,period_ns,1.25
aon_matcher-fix,power_mw,43.4767
aon_matcher-fix,setup_slack_ns,0.074755
aon_matcher-fix,synth_cells,36324
aon_matcher-fix,timed_endpoints,33022
aon_matcher-fix,wire_length_um,483252
aon_matcher_fast,bench_cycles,42730
aon_matcher_fast,bench_event_interval,1.997
aon_matcher_fast,bench_first_leg_cycles,8
aon_matcher_fast,bench_judge_interval,1
aon_matcher_fast,bench_status_cycles,25
aon_matcher_fast,cell_area_um2,6482.56
aon_matcher_fast,core_area_um2,37907.7
aon_matcher_fast,die_area_um2,39710.7
aon_matcher_fast,excepted_endpoints,4
aon_matcher_fast,exceptions,4
aon_matcher_fast,hold_slack_ns,0.011539
aon_matcher_fast,max_delays_ns,0.611
aon_matcher_fast,period_ns,1.111
aon_matcher_fast,power_mw,48.6248
aon_matcher_fast,setup_slack_ns,0.082296
aon_matcher_fast,synth_cells,37280
aon_matcher_fast,timed_endpoints,33012
aon_matcher_fast,wire_length_um,466687
aon_matcher_fast-eco,bench_cycles,42730
aon_matcher_fast-eco,bench_event_interval,1.997
aon_matcher_fast-eco,bench_first_leg_cycles,8
aon_matcher_fast-eco,bench_judge_interval,1
aon_matcher_fast-eco,bench_status_cycles,25
aon_matcher_fast-eco,cell_area_um2,6482.56
aon_matcher_fast-eco,core_area_um2,37907.7
aon_matcher_fast-eco,die_area_um2,39710.7
aon_matcher_fast-eco,excepted_endpoints,4
aon_matcher_fast-eco,exceptions,4
aon_matcher_fast-eco,hold_slack_ns,0.011539
aon_matcher_fast-eco,max_delays_ns,0.611
aon_matcher_fast-eco,period_ns,1.111
aon_matcher_fast-eco,power_mw,48.6271
aon_matcher_fast-eco,setup_slack_ns,0.082296
aon_matcher_fast-eco,synth_cells,37280
aon_matcher_fast-eco,timed_endpoints,33012
aon_matcher_fast-eco,wire_length_um,473545
aon_matcher_quad,bench_cycles,42730
aon_matcher_quad,bench_event_interval,1.997
aon_matcher_quad,bench_first_leg_cycles,8
aon_matcher_quad,bench_judge_interval,1
aon_matcher_quad,bench_status_cycles,25
aon_matcher_quad,cell_area_um2,6283.22
aon_matcher_quad,core_area_um2,37907.7
aon_matcher_quad,die_area_um2,39710.7
aon_matcher_quad,excepted_endpoints,4
aon_matcher_quad,exceptions,4
aon_matcher_quad,hold_slack_ns,0.008324
aon_matcher_quad,max_delays_ns,0.75
aon_matcher_quad,period_ns,1.25
aon_matcher_quad,power_mw,40.8056
aon_matcher_quad,setup_slack_ns,0.083992
aon_matcher_quad,synth_cells,36484
aon_matcher_quad,timed_endpoints,32368
aon_matcher_quad,wire_length_um,414625
aon_matcher_quad-eco,bench_cycles,42730
aon_matcher_quad-eco,bench_event_interval,1.997
aon_matcher_quad-eco,bench_first_leg_cycles,8
aon_matcher_quad-eco,bench_judge_interval,1
aon_matcher_quad-eco,bench_status_cycles,25
aon_matcher_quad-eco,cell_area_um2,6283.16
aon_matcher_quad-eco,core_area_um2,37907.7
aon_matcher_quad-eco,die_area_um2,39710.7
aon_matcher_quad-eco,excepted_endpoints,4
aon_matcher_quad-eco,exceptions,4
aon_matcher_quad-eco,hold_slack_ns,0.007865
aon_matcher_quad-eco,max_delays_ns,0.75
aon_matcher_quad-eco,period_ns,1.25
aon_matcher_quad-eco,power_mw,40.8073
aon_matcher_quad-eco,setup_slack_ns,0.083992
aon_matcher_quad-eco,synth_cells,36484
aon_matcher_quad-eco,timed_endpoints,32368
aon_matcher_quad-eco,wire_length_um,422018
aon_matcher_wide,bench_cycles,42730
aon_matcher_wide,bench_event_interval,1.997
aon_matcher_wide,bench_first_leg_cycles,8
aon_matcher_wide,bench_judge_interval,1
aon_matcher_wide,bench_status_cycles,25
aon_matcher_wide,cell_area_um2,6405.8
aon_matcher_wide,core_area_um2,37848.2
aon_matcher_wide,die_area_um2,39650.3
aon_matcher_wide,excepted_endpoints,4
aon_matcher_wide,exceptions,4
aon_matcher_wide,hold_slack_ns,0.012806
aon_matcher_wide,max_delays_ns,0.75
aon_matcher_wide,period_ns,1.25
aon_matcher_wide,power_mw,43.4997
aon_matcher_wide,setup_slack_ns,0.081963
aon_matcher_wide,synth_cells,36324
aon_matcher_wide,timed_endpoints,33020
aon_matcher_wide,wire_length_um,419906
