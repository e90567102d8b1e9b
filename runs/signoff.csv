name,figure,value
trk_top_1_0,bench_cycles_per_hit,4
trk_top_1_0,bench_latency_cycles,543
trk_top_1_0,cell_area_um2,275841
trk_top_1_0,core_area_um2,6.85362e+06
trk_top_1_0,die_area_um2,6.96708e+06
trk_top_1_0,excepted_endpoints,1160
trk_top_1_0,exceptions,18
trk_top_1_0,hold_slack_ns,0.061432
trk_top_1_0,max_delays_ns,62.5
trk_top_1_0,period_ns,12.5
trk_top_1_0,power_mw,93.885
trk_top_1_0,setup_slack_ns,1.22821
trk_top_1_0,synth_cells,15048
trk_top_1_0,timed_endpoints,45020
trk_top_1_0,wire_length_um,1.68409e+06
trk_top_1_1,bench_cycles_per_hit,4
trk_top_1_1,bench_latency_cycles,543
trk_top_1_1,cell_area_um2,281726
trk_top_1_1,core_area_um2,6.85362e+06
trk_top_1_1,die_area_um2,6.96708e+06
trk_top_1_1,excepted_endpoints,1548
trk_top_1_1,exceptions,18
trk_top_1_1,hold_slack_ns,0.061432
trk_top_1_1,max_delays_ns,62.5
trk_top_1_1,period_ns,12.5
trk_top_1_1,power_mw,95.1592
trk_top_1_1,setup_slack_ns,1.21335
trk_top_1_1,synth_cells,15487
trk_top_1_1,timed_endpoints,45814
trk_top_1_1,wire_length_um,1.72377e+06
trk_top_1_2,bench_cycles_per_hit,4
trk_top_1_2,bench_latency_cycles,543
trk_top_1_2,cell_area_um2,283877
trk_top_1_2,core_area_um2,6.85362e+06
trk_top_1_2,die_area_um2,6.96708e+06
trk_top_1_2,excepted_endpoints,1544
trk_top_1_2,exceptions,18
trk_top_1_2,hold_slack_ns,0.09496
trk_top_1_2,max_delays_ns,62.5
trk_top_1_2,period_ns,12.5
trk_top_1_2,power_mw,96.037
trk_top_1_2,setup_slack_ns,1.07305
trk_top_1_2,synth_cells,15487
trk_top_1_2,timed_endpoints,46544
trk_top_1_2,wire_length_um,1.65813e+06
trk_top_1_3,bench_cycles_per_hit,4
trk_top_1_3,bench_latency_cycles,543
trk_top_1_3,cell_area_um2,283877
trk_top_1_3,core_area_um2,6.85362e+06
trk_top_1_3,die_area_um2,6.96708e+06
trk_top_1_3,excepted_endpoints,1544
trk_top_1_3,exceptions,18
trk_top_1_3,hold_slack_ns,0.09499
trk_top_1_3,max_delays_ns,62.5
trk_top_1_3,period_ns,12.5
trk_top_1_3,power_mw,96.0393
trk_top_1_3,setup_slack_ns,1.07305
trk_top_1_3,synth_cells,15296
trk_top_1_3,timed_endpoints,46544
trk_top_1_3,wire_length_um,1.65912e+06
trk_top_90mhz,bench_cycles_per_hit,4
trk_top_90mhz,bench_latency_cycles,543
trk_top_90mhz,cell_area_um2,271106
trk_top_90mhz,core_area_um2,6.85362e+06
trk_top_90mhz,die_area_um2,6.96708e+06
trk_top_90mhz,excepted_endpoints,1544
trk_top_90mhz,exceptions,18
trk_top_90mhz,hold_slack_ns,0.048958
trk_top_90mhz,max_delays_ns,61.11
trk_top_90mhz,period_ns,11.11
trk_top_90mhz,power_mw,103.56
trk_top_90mhz,setup_slack_ns,0.373173
trk_top_90mhz,synth_cells,15751
trk_top_90mhz,timed_endpoints,46400
trk_top_90mhz,wire_length_um,1.64102e+06
