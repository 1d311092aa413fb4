name,figure,value
xcm,bench_expiry_latency_cycles,2
xcm,bench_header_latency_cycles,7
xcm,bench_headers_per_cycle,1.0013
xcm,cell_area_um2,442381
xcm,core_area_um2,3.43506e+06
xcm,die_area_um2,3.47688e+06
xcm,excepted_endpoints,2110
xcm,exceptions,16
xcm,hold_slack_ns,0.105308
xcm,max_delays_ns,12.55
xcm,period_ns,12.55
xcm,power_mw,104.906
xcm,setup_slack_ns,0.409466
xcm,synth_cells,24084
xcm,timed_endpoints,36574
xcm,wire_length_um,3.11521e+06
xcm_rev3,bench_expiry_latency_cycles,2
xcm_rev3,bench_header_latency_cycles,7
xcm_rev3,bench_headers_per_cycle,1.0013
xcm_rev3,cell_area_um2,442381
xcm_rev3,core_area_um2,3.43506e+06
xcm_rev3,die_area_um2,3.47688e+06
xcm_rev3,excepted_endpoints,2110
xcm_rev3,exceptions,16
xcm_rev3,hold_slack_ns,0.105055
xcm_rev3,max_delays_ns,12.55
xcm_rev3,period_ns,12.55
xcm_rev3,power_mw,104.939
xcm_rev3,setup_slack_ns,-8.91769
xcm_rev3,synth_cells,24344
xcm_rev3,timed_endpoints,36576
xcm_rev3,wire_length_um,3.15206e+06
