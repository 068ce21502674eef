name,figure,value
cpr6_top,bench_symbols_per_kcycle,1000
cpr6_top,cell_area_um2,1.10053e+06
cpr6_top,core_area_um2,3.2987e+06
cpr6_top,die_area_um2,3.37885e+06
cpr6_top,excepted_endpoints,3752
cpr6_top,exceptions,10
cpr6_top,hold_slack_ns,0.050564
cpr6_top,max_delays_ns,48.51
cpr6_top,period_ns,8.51
cpr6_top,power_mw,30.9739
cpr6_top,setup_slack_ns,0.130417
cpr6_top,synth_cells,50730
cpr6_top,timed_endpoints,39272
cpr6_top,wire_length_um,4.21774e+06
cpr_top,bench_symbols_per_kcycle,1000
cpr_top,cell_area_um2,833581
cpr_top,core_area_um2,2.38181e+06
cpr_top,die_area_um2,2.44998e+06
cpr_top,excepted_endpoints,2744
cpr_top,exceptions,10
cpr_top,hold_slack_ns,0.040487
cpr_top,max_delays_ns,48.51
cpr_top,period_ns,8.51
cpr_top,power_mw,26.1545
cpr_top,setup_slack_ns,0.274244
cpr_top,synth_cells,39747
cpr_top,timed_endpoints,30230
cpr_top,wire_length_um,2.4512e+06
