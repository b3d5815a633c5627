name,figure,value
aon_matcher-base,bench_cycles,42730
aon_matcher-base,bench_event_interval,1.997
aon_matcher-base,bench_first_leg_cycles,8
aon_matcher-base,bench_judge_interval,1
aon_matcher-base,bench_status_cycles,8
aon_matcher-base,cell_area_um2,6499.09
aon_matcher-base,core_area_um2,37907.7
aon_matcher-base,die_area_um2,39710.7
aon_matcher-base,excepted_endpoints,4
aon_matcher-base,exceptions,4
aon_matcher-base,hold_slack_ns,0.012279
aon_matcher-base,max_delays_ns,0.75
aon_matcher-base,period_ns,1.25
aon_matcher-base,power_mw,43.6907
aon_matcher-base,setup_slack_ns,0.068692
aon_matcher-base,synth_cells,36876
aon_matcher-base,timed_endpoints,33210
aon_matcher-base,wire_length_um,492742
aon_matcher-eco,bench_cycles,42730
aon_matcher-eco,bench_event_interval,1.997
aon_matcher-eco,bench_first_leg_cycles,8
aon_matcher-eco,bench_judge_interval,1
aon_matcher-eco,bench_status_cycles,8
aon_matcher-eco,cell_area_um2,6499.09
aon_matcher-eco,core_area_um2,37907.7
aon_matcher-eco,die_area_um2,39710.7
aon_matcher-eco,excepted_endpoints,4
aon_matcher-eco,exceptions,4
aon_matcher-eco,hold_slack_ns,0.012279
aon_matcher-eco,max_delays_ns,0.75
aon_matcher-eco,period_ns,1.25
aon_matcher-eco,power_mw,43.6927
aon_matcher-eco,setup_slack_ns,0.068692
aon_matcher-eco,synth_cells,36876
aon_matcher-eco,timed_endpoints,33210
aon_matcher-eco,wire_length_um,499609
aon_matcher-eco_fix,bench_cycles,42730
aon_matcher-eco_fix,bench_event_interval,1.997
aon_matcher-eco_fix,bench_first_leg_cycles,8
aon_matcher-eco_fix,bench_judge_interval,1
aon_matcher-eco_fix,bench_status_cycles,8
aon_matcher-eco_fix,cell_area_um2,6499.09
aon_matcher-eco_fix,core_area_um2,37907.7
aon_matcher-eco_fix,die_area_um2,39710.7
aon_matcher-eco_fix,excepted_endpoints,4
aon_matcher-eco_fix,exceptions,4
aon_matcher-eco_fix,hold_slack_ns,0.012279
aon_matcher-eco_fix,max_delays_ns,0.75
aon_matcher-eco_fix,period_ns,1.25
aon_matcher-eco_fix,power_mw,43.6881
aon_matcher-eco_fix,setup_slack_ns,0.068692
aon_matcher-eco_fix,synth_cells,36850
aon_matcher-eco_fix,timed_endpoints,33210
aon_matcher-eco_fix,wire_length_um,499617
aon_matcher-fix,bench_cycles,42730
aon_matcher-fix,bench_event_interval,1.997
aon_matcher-fix,bench_first_leg_cycles,8
aon_matcher-fix,bench_judge_interval,1
aon_matcher-fix,bench_status_cycles,8
aon_matcher-fix,cell_area_um2,6499.09
aon_matcher-fix,core_area_um2,37907.7
aon_matcher-fix,die_area_um2,39710.7
aon_matcher-fix,excepted_endpoints,4
aon_matcher-fix,exceptions,4
aon_matcher-fix,hold_slack_ns,0.012279
aon_matcher-fix,max_delays_ns,0.75
aon_matcher-fix,period_ns,1.25
aon_matcher-fix,power_mw,43.6861
aon_matcher-fix,setup_slack_ns,0.068692
aon_matcher-fix,synth_cells,36850
aon_matcher-fix,timed_endpoints,33210
aon_matcher-fix,wire_length_um,492750
aon_matcher_fast,bench_cycles,42730
aon_matcher_fast,bench_event_interval,1.997
aon_matcher_fast,bench_first_leg_cycles,8
aon_matcher_fast,bench_judge_interval,1
aon_matcher_fast,bench_status_cycles,8
aon_matcher_fast,cell_area_um2,6525.82
aon_matcher_fast,core_area_um2,37907.7
aon_matcher_fast,die_area_um2,39710.7
aon_matcher_fast,excepted_endpoints,4
aon_matcher_fast,exceptions,4
aon_matcher_fast,hold_slack_ns,0.012013
aon_matcher_fast,max_delays_ns,0.611
aon_matcher_fast,period_ns,1.111
aon_matcher_fast,power_mw,48.6828
aon_matcher_fast,setup_slack_ns,0.067252
aon_matcher_fast,synth_cells,37731
aon_matcher_fast,timed_endpoints,33200
aon_matcher_fast,wire_length_um,473008
aon_matcher_fast-eco,bench_cycles,42730
aon_matcher_fast-eco,bench_event_interval,1.997
aon_matcher_fast-eco,bench_first_leg_cycles,8
aon_matcher_fast-eco,bench_judge_interval,1
aon_matcher_fast-eco,bench_status_cycles,8
aon_matcher_fast-eco,cell_area_um2,6525.82
aon_matcher_fast-eco,core_area_um2,37907.7
aon_matcher_fast-eco,die_area_um2,39710.7
aon_matcher_fast-eco,excepted_endpoints,4
aon_matcher_fast-eco,exceptions,4
aon_matcher_fast-eco,hold_slack_ns,0.012013
aon_matcher_fast-eco,max_delays_ns,0.611
aon_matcher_fast-eco,period_ns,1.111
aon_matcher_fast-eco,power_mw,48.6845
aon_matcher_fast-eco,setup_slack_ns,0.067252
aon_matcher_fast-eco,synth_cells,37731
aon_matcher_fast-eco,timed_endpoints,33200
aon_matcher_fast-eco,wire_length_um,479523
aon_matcher_quad,bench_cycles,42730
aon_matcher_quad,bench_event_interval,1.997
aon_matcher_quad,bench_first_leg_cycles,8
aon_matcher_quad,bench_judge_interval,1
aon_matcher_quad,bench_status_cycles,8
aon_matcher_quad,cell_area_um2,6307.8
aon_matcher_quad,core_area_um2,37907.7
aon_matcher_quad,die_area_um2,39710.7
aon_matcher_quad,excepted_endpoints,4
aon_matcher_quad,exceptions,4
aon_matcher_quad,hold_slack_ns,0.00821
aon_matcher_quad,max_delays_ns,0.75
aon_matcher_quad,period_ns,1.25
aon_matcher_quad,power_mw,40.8909
aon_matcher_quad,setup_slack_ns,0.085917
aon_matcher_quad,synth_cells,36582
aon_matcher_quad,timed_endpoints,32556
aon_matcher_quad,wire_length_um,424184
aon_matcher_quad-eco,bench_cycles,42730
aon_matcher_quad-eco,bench_event_interval,1.997
aon_matcher_quad-eco,bench_first_leg_cycles,8
aon_matcher_quad-eco,bench_judge_interval,1
aon_matcher_quad-eco,bench_status_cycles,8
aon_matcher_quad-eco,cell_area_um2,6307.8
aon_matcher_quad-eco,core_area_um2,37907.7
aon_matcher_quad-eco,die_area_um2,39710.7
aon_matcher_quad-eco,excepted_endpoints,4
aon_matcher_quad-eco,exceptions,4
aon_matcher_quad-eco,hold_slack_ns,0.00821
aon_matcher_quad-eco,max_delays_ns,0.75
aon_matcher_quad-eco,period_ns,1.25
aon_matcher_quad-eco,power_mw,40.8925
aon_matcher_quad-eco,setup_slack_ns,0.085917
aon_matcher_quad-eco,synth_cells,36582
aon_matcher_quad-eco,timed_endpoints,32556
aon_matcher_quad-eco,wire_length_um,431635
aon_matcher_wide,bench_cycles,42730
aon_matcher_wide,bench_event_interval,1.997
aon_matcher_wide,bench_first_leg_cycles,8
aon_matcher_wide,bench_judge_interval,1
aon_matcher_wide,bench_status_cycles,8
aon_matcher_wide,cell_area_um2,6439.96
aon_matcher_wide,core_area_um2,37848.2
aon_matcher_wide,die_area_um2,39650.3
aon_matcher_wide,excepted_endpoints,4
aon_matcher_wide,exceptions,4
aon_matcher_wide,hold_slack_ns,0.010349
aon_matcher_wide,max_delays_ns,0.75
aon_matcher_wide,period_ns,1.25
aon_matcher_wide,power_mw,43.5394
aon_matcher_wide,setup_slack_ns,0.079305
aon_matcher_wide,synth_cells,36850
aon_matcher_wide,timed_endpoints,33212
aon_matcher_wide,wire_length_um,427702
