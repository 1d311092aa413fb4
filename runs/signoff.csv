name,figure,value
xcm,bench_headers_per_cycle,1.0013
xcm,cell_area_um2,408448
xcm,core_area_um2,2.84076e+06
xcm,die_area_um2,2.8788e+06
xcm,excepted_endpoints,2110
xcm,exceptions,16
xcm,hold_slack_ns,0.016567
xcm,max_delays_ns,12.55
xcm,period_ns,12.55
xcm,power_mw,105.422
xcm,setup_slack_ns,-1.24213
xcm,synth_cells,24277
xcm,timed_endpoints,36436
xcm,wire_length_um,3.05048e+06
