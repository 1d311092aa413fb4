name,figure,value
xcm,bench_headers_per_cycle,1.0013
xcm,cell_area_um2,403796
xcm,core_area_um2,2.84015e+06
xcm,die_area_um2,2.87818e+06
xcm,excepted_endpoints,2110
xcm,exceptions,16
xcm,hold_slack_ns,0.02344
xcm,max_delays_ns,12.55
xcm,period_ns,12.55
xcm,power_mw,104.149
xcm,setup_slack_ns,-1.01536
xcm,synth_cells,24324
xcm,timed_endpoints,36448
xcm,wire_length_um,2.98732e+06
