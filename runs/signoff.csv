name,figure,value
darling_oxi,bench_latency_cycles,39504
darling_oxi,bench_overlay_beats_per_line,960
darling_oxi,cell_area_um2,2.12247e+06
darling_oxi,core_area_um2,6.68637e+06
darling_oxi,die_area_um2,6.92086e+06
darling_oxi,excepted_endpoints,8058
darling_oxi,exceptions,10
darling_oxi,hold_slack_ns,0.051221
darling_oxi,max_delays_ns,9
darling_oxi,period_ns,9.009
darling_oxi,power_mw,62.6372
darling_oxi,setup_slack_ns,0.61704
darling_oxi,synth_cells,99688
darling_oxi,timed_endpoints,86472
darling_oxi,wire_length_um,7.55336e+06
