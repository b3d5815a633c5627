name,figure,value
aon_matcher-base,bench_cycles,42730
aon_matcher-base,bench_event_interval,1.997
aon_matcher-base,bench_first_leg_cycles,8
aon_matcher-base,bench_judge_interval,1
aon_matcher-base,bench_status_cycles,25
aon_matcher-base,cell_area_um2,6370.85
aon_matcher-base,core_area_um2,37907.7
aon_matcher-base,die_area_um2,39710.7
aon_matcher-base,excepted_endpoints,4
aon_matcher-base,exceptions,4
aon_matcher-base,hold_slack_ns,0.01024
aon_matcher-base,max_delays_ns,0.75
aon_matcher-base,period_ns,1.25
aon_matcher-base,power_mw,43.4496
aon_matcher-base,setup_slack_ns,0.091778
aon_matcher-base,synth_cells,36288
aon_matcher-base,timed_endpoints,32932
aon_matcher-base,wire_length_um,479672
aon_matcher-eco,bench_cycles,42730
aon_matcher-eco,bench_event_interval,1.997
aon_matcher-eco,bench_first_leg_cycles,8
aon_matcher-eco,bench_judge_interval,1
aon_matcher-eco,bench_status_cycles,25
aon_matcher-eco,cell_area_um2,6370.85
aon_matcher-eco,core_area_um2,37907.7
aon_matcher-eco,die_area_um2,39710.7
aon_matcher-eco,excepted_endpoints,4
aon_matcher-eco,exceptions,4
aon_matcher-eco,hold_slack_ns,0.010008
aon_matcher-eco,max_delays_ns,0.75
aon_matcher-eco,period_ns,1.25
aon_matcher-eco,power_mw,43.4515
aon_matcher-eco,setup_slack_ns,0.091778
aon_matcher-eco,synth_cells,36288
aon_matcher-eco,timed_endpoints,32932
aon_matcher-eco,wire_length_um,486605
