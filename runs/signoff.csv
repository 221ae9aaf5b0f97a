name,figure,value
rfc_lane,bench_pressure_tiles_per_kcycle,1013
rfc_lane,bench_tiles_per_kcycle,1833
rfc_lane,bench_warm_tiles_per_kcycle,1984
rfc_lane,bench_window_end_ns,5780
rfc_lane,bench_window_start_ns,4400
rfc_lane,cell_area_um2,11544.5
rfc_lane,core_area_um2,20558.5
rfc_lane,die_area_um2,20737.7
rfc_lane,excepted_endpoints,580
rfc_lane,exceptions,9
rfc_lane,hold_slack_ns,0.012266
rfc_lane,max_delays_ns,7.142
rfc_lane,period_ns,0.714
rfc_lane,power_mw,96.9801
rfc_lane,setup_slack_ns,0.027491
rfc_lane,synth_cells,61879
rfc_lane,timed_endpoints,62681
rfc_lane,wire_length_um,464209
rfc_rate,bench_pressure_tiles_per_kcycle,1013
rfc_rate,bench_tiles_per_kcycle,1833
rfc_rate,bench_warm_tiles_per_kcycle,1984
rfc_rate,bench_window_end_ns,5780
rfc_rate,bench_window_start_ns,4400
rfc_rate,cell_area_um2,8711.13
rfc_rate,core_area_um2,25085.1
rfc_rate,die_area_um2,25373.4
rfc_rate,excepted_endpoints,2414
rfc_rate,exceptions,9
rfc_rate,hold_slack_ns,0.01238
rfc_rate,max_delays_ns,7.142
rfc_rate,period_ns,0.714
rfc_rate,power_mw,58.1019
rfc_rate,setup_slack_ns,-0.000196
rfc_rate,synth_cells,44920
rfc_rate,timed_endpoints,47369
rfc_rate,wire_length_um,483724
