name,figure,value
drava_trg,bench_crossings_per_kcycle,1831
drava_trg,bench_latency_cycles,17
drava_trg,cell_area_um2,10869.8
drava_trg,core_area_um2,42287.6
drava_trg,die_area_um2,43198.9
drava_trg,excepted_endpoints,210
drava_trg,exceptions,17
drava_trg,hold_slack_ns,0.01383
drava_trg,max_delays_ns,0.7
drava_trg,period_ns,1
drava_trg,power_mw,70.4168
drava_trg,setup_slack_ns,0.060757
drava_trg,synth_cells,58178
drava_trg,timed_endpoints,56588
drava_trg,wire_length_um,600159
drava_trg-1.1,bench_crossings_per_kcycle,1831
drava_trg-1.1,bench_latency_cycles,17
drava_trg-1.1,cell_area_um2,10869.8
drava_trg-1.1,core_area_um2,42287.6
drava_trg-1.1,die_area_um2,43198.9
drava_trg-1.1,excepted_endpoints,210
drava_trg-1.1,exceptions,17
drava_trg-1.1,hold_slack_ns,0.01383
drava_trg-1.1,max_delays_ns,0.7
drava_trg-1.1,period_ns,1
drava_trg-1.1,power_mw,70.4169
drava_trg-1.1,setup_slack_ns,0.060757
drava_trg-1.1,synth_cells,57834
drava_trg-1.1,timed_endpoints,56588
drava_trg-1.1,wire_length_um,600287
drava_trg-1.1.1,bench_crossings_per_kcycle,1831
drava_trg-1.1.1,bench_latency_cycles,17
drava_trg-1.1.1,cell_area_um2,10520.3
drava_trg-1.1.1,core_area_um2,42287.6
drava_trg-1.1.1,die_area_um2,43198.9
drava_trg-1.1.1,excepted_endpoints,210
drava_trg-1.1.1,exceptions,17
drava_trg-1.1.1,hold_slack_ns,0.009656
drava_trg-1.1.1,max_delays_ns,0.7
drava_trg-1.1.1,period_ns,1
drava_trg-1.1.1,power_mw,70.3639
drava_trg-1.1.1,setup_slack_ns,0.058115
drava_trg-1.1.1,synth_cells,57834
drava_trg-1.1.1,timed_endpoints,56588
drava_trg-1.1.1,wire_length_um,598187
drava_trg-1.2,bench_crossings_per_kcycle,1831
drava_trg-1.2,bench_latency_cycles,17
drava_trg-1.2,cell_area_um2,10495.6
drava_trg-1.2,core_area_um2,42287.6
drava_trg-1.2,die_area_um2,43198.9
drava_trg-1.2,excepted_endpoints,210
drava_trg-1.2,exceptions,17
drava_trg-1.2,hold_slack_ns,0.010128
drava_trg-1.2,max_delays_ns,0.7
drava_trg-1.2,period_ns,1
drava_trg-1.2,power_mw,70.4626
drava_trg-1.2,setup_slack_ns,0.07128
drava_trg-1.2,synth_cells,58338
drava_trg-1.2,timed_endpoints,56592
drava_trg-1.2,wire_length_um,608680
drava_trg-2.0,bench_crossings_per_kcycle,1833
drava_trg-2.0,bench_latency_cycles,18
drava_trg-2.0,cell_area_um2,11182.5
drava_trg-2.0,core_area_um2,43525.1
drava_trg-2.0,die_area_um2,44449.6
drava_trg-2.0,excepted_endpoints,210
drava_trg-2.0,exceptions,17
drava_trg-2.0,hold_slack_ns,0.006685
drava_trg-2.0,max_delays_ns,0.6
drava_trg-2.0,period_ns,0.8
drava_trg-2.0,power_mw,90.5737
drava_trg-2.0,setup_slack_ns,0.032858
drava_trg-2.0,synth_cells,62067
drava_trg-2.0,timed_endpoints,59120
drava_trg-2.0,wire_length_um,667037
drava_trg-2.1,bench_crossings_per_kcycle,1833
drava_trg-2.1,bench_latency_cycles,18
drava_trg-2.1,cell_area_um2,11182.5
drava_trg-2.1,core_area_um2,43525.1
drava_trg-2.1,die_area_um2,44449.6
drava_trg-2.1,excepted_endpoints,210
drava_trg-2.1,exceptions,17
drava_trg-2.1,hold_slack_ns,0.006685
drava_trg-2.1,max_delays_ns,0.6
drava_trg-2.1,period_ns,0.8
drava_trg-2.1,power_mw,90.5737
drava_trg-2.1,setup_slack_ns,0.032858
drava_trg-2.1,synth_cells,61252
drava_trg-2.1,timed_endpoints,59128
drava_trg-2.1,wire_length_um,667164
drava_trg-2.2,bench_crossings_per_kcycle,1833
drava_trg-2.2,bench_latency_cycles,18
drava_trg-2.2,cell_area_um2,11066.3
drava_trg-2.2,core_area_um2,43525.1
drava_trg-2.2,die_area_um2,44449.6
drava_trg-2.2,excepted_endpoints,210
drava_trg-2.2,exceptions,17
drava_trg-2.2,hold_slack_ns,0.010343
drava_trg-2.2,max_delays_ns,0.6
drava_trg-2.2,period_ns,0.8
drava_trg-2.2,power_mw,89.919
drava_trg-2.2,setup_slack_ns,0.041478
drava_trg-2.2,synth_cells,61679
drava_trg-2.2,timed_endpoints,59132
drava_trg-2.2,wire_length_um,650156
