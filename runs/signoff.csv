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
darling_oxi-motion,bench_latency_cycles,39504
darling_oxi-motion,bench_overlay_beats_per_line,960
darling_oxi-motion,cell_area_um2,2.12575e+06
darling_oxi-motion,core_area_um2,6.68637e+06
darling_oxi-motion,die_area_um2,6.92086e+06
darling_oxi-motion,excepted_endpoints,8110
darling_oxi-motion,exceptions,10
darling_oxi-motion,hold_slack_ns,0.037492
darling_oxi-motion,max_delays_ns,9
darling_oxi-motion,period_ns,9.009
darling_oxi-motion,power_mw,62.825
darling_oxi-motion,setup_slack_ns,0.61527
darling_oxi-motion,synth_cells,99876
darling_oxi-motion,timed_endpoints,86632
darling_oxi-motion,wire_length_um,7.62916e+06
darling_oxi_125,bench_latency_cycles,39504
darling_oxi_125,bench_overlay_beats_per_line,960
darling_oxi_125,cell_area_um2,2.12911e+06
darling_oxi_125,core_area_um2,6.07271e+06
darling_oxi_125,die_area_um2,6.29146e+06
darling_oxi_125,excepted_endpoints,8110
darling_oxi_125,exceptions,16
darling_oxi_125,hold_slack_ns,0.049705
darling_oxi_125,max_delays_ns,17
darling_oxi_125,period_ns,8
darling_oxi_125,power_mw,70.9489
darling_oxi_125,setup_slack_ns,0.29609
darling_oxi_125,synth_cells,99008
darling_oxi_125,timed_endpoints,86632
darling_oxi_125,wire_length_um,7.10021e+06
darling_oxi_blank,bench_latency_cycles,39504
darling_oxi_blank,bench_overlay_beats_per_line,960
darling_oxi_blank,cell_area_um2,2.16232e+06
darling_oxi_blank,core_area_um2,6.07271e+06
darling_oxi_blank,die_area_um2,6.29146e+06
darling_oxi_blank,excepted_endpoints,8112
darling_oxi_blank,exceptions,16
darling_oxi_blank,hold_slack_ns,0.049712
darling_oxi_blank,max_delays_ns,17
darling_oxi_blank,period_ns,8
darling_oxi_blank,power_mw,70.9677
darling_oxi_blank,setup_slack_ns,0.302053
darling_oxi_blank,synth_cells,98966
darling_oxi_blank,timed_endpoints,86638
darling_oxi_blank,wire_length_um,7.13035e+06
darling_oxi_compact,bench_latency_cycles,39504
darling_oxi_compact,bench_overlay_beats_per_line,960
darling_oxi_compact,cell_area_um2,2.12788e+06
darling_oxi_compact,core_area_um2,6.07271e+06
darling_oxi_compact,die_area_um2,6.29146e+06
darling_oxi_compact,excepted_endpoints,8110
darling_oxi_compact,exceptions,10
darling_oxi_compact,hold_slack_ns,0.045926
darling_oxi_compact,max_delays_ns,9
darling_oxi_compact,period_ns,9.009
darling_oxi_compact,power_mw,62.5009
darling_oxi_compact,setup_slack_ns,0.743198
darling_oxi_compact,synth_cells,99876
darling_oxi_compact,timed_endpoints,86632
darling_oxi_compact,wire_length_um,7.13798e+06
darling_oxi_mbist,bench_latency_cycles,39504
darling_oxi_mbist,bench_mbist_end_ns,675612
darling_oxi_mbist,bench_mbist_start_ns,347820
darling_oxi_mbist,bench_overlay_beats_per_line,960
darling_oxi_mbist,cell_area_um2,2.26337e+06
darling_oxi_mbist,core_area_um2,6.07271e+06
darling_oxi_mbist,die_area_um2,6.29146e+06
darling_oxi_mbist,excepted_endpoints,8526
darling_oxi_mbist,exceptions,16
darling_oxi_mbist,hold_slack_ns,0.040114
darling_oxi_mbist,max_delays_ns,17
darling_oxi_mbist,period_ns,8
darling_oxi_mbist,power_mw,78.787
darling_oxi_mbist,setup_slack_ns,0.277771
darling_oxi_mbist,synth_cells,102639
darling_oxi_mbist,timed_endpoints,93590
darling_oxi_mbist,wire_length_um,7.66092e+06
darling_oxi_repair,bench_latency_cycles,39504
darling_oxi_repair,bench_mbist_end_ns,675612
darling_oxi_repair,bench_mbist_start_ns,347820
darling_oxi_repair,bench_overlay_beats_per_line,960
darling_oxi_repair,cell_area_um2,2.27544e+06
darling_oxi_repair,core_area_um2,6.07271e+06
darling_oxi_repair,die_area_um2,6.29146e+06
darling_oxi_repair,excepted_endpoints,8544
darling_oxi_repair,exceptions,16
darling_oxi_repair,hold_slack_ns,0.04339
darling_oxi_repair,max_delays_ns,17
darling_oxi_repair,period_ns,8
darling_oxi_repair,power_mw,79.7006
darling_oxi_repair,setup_slack_ns,0.264419
darling_oxi_repair,synth_cells,102824
darling_oxi_repair,timed_endpoints,93642
darling_oxi_repair,wire_length_um,7.64331e+06
darling_oxi_spare,bench_latency_cycles,39504
darling_oxi_spare,bench_overlay_beats_per_line,960
darling_oxi_spare,cell_area_um2,2.16232e+06
darling_oxi_spare,core_area_um2,6.07271e+06
darling_oxi_spare,die_area_um2,6.29146e+06
darling_oxi_spare,excepted_endpoints,8110
darling_oxi_spare,exceptions,16
darling_oxi_spare,hold_slack_ns,0.049711
darling_oxi_spare,max_delays_ns,17
darling_oxi_spare,period_ns,8
darling_oxi_spare,power_mw,70.9646
darling_oxi_spare,setup_slack_ns,0.302054
darling_oxi_spare,synth_cells,99008
darling_oxi_spare,timed_endpoints,86632
darling_oxi_spare,wire_length_um,7.12762e+06
