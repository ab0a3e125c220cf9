name,figure,value
jungfrau_ce,bench_estimate_cycles,11411
jungfrau_ce,cell_area_um2,19580
jungfrau_ce,core_area_um2,87472.8
jungfrau_ce,die_area_um2,90120.6
jungfrau_ce,excepted_endpoints,1006
jungfrau_ce,exceptions,12
jungfrau_ce,hold_slack_ns,0.009502
jungfrau_ce,max_delays_ns,1
jungfrau_ce,period_ns,1
jungfrau_ce,power_mw,80.7299
jungfrau_ce,setup_slack_ns,0.005363
jungfrau_ce,synth_cells,130532
jungfrau_ce,timed_endpoints,80654
jungfrau_ce,wire_length_um,1.34307e+06
