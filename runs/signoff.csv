name,figure,value
agraffe_isu,bench_latency_cycles,2055
agraffe_isu,bench_latency_spread_cycles,0
agraffe_isu,bench_samples_per_kcycle,250
agraffe_isu,cell_area_um2,1.12002e+06
agraffe_isu,core_area_um2,3.9552e+06
agraffe_isu,die_area_um2,4.0448e+06
agraffe_isu,excepted_endpoints,164
agraffe_isu,exceptions,19
agraffe_isu,hold_slack_ns,0.024035
agraffe_isu,max_delays_ns,29.138
agraffe_isu,period_ns,8.138
agraffe_isu,power_mw,81.3381
agraffe_isu,setup_slack_ns,0.247904
agraffe_isu,synth_cells,51754
agraffe_isu,timed_endpoints,58713
agraffe_isu,wire_length_um,3.0663e+06
agraffe_isu_2ch,bench_latency_cycles,2061
agraffe_isu_2ch,bench_latency_spread_cycles,0
agraffe_isu_2ch,bench_samples_per_kcycle,250
agraffe_isu_2ch,cell_area_um2,1.33882e+06
agraffe_isu_2ch,core_area_um2,4.54758e+06
agraffe_isu_2ch,die_area_um2,4.641e+06
agraffe_isu_2ch,excepted_endpoints,164
agraffe_isu_2ch,exceptions,19
agraffe_isu_2ch,hold_slack_ns,0.072156
agraffe_isu_2ch,max_delays_ns,29.138
agraffe_isu_2ch,period_ns,8.138
agraffe_isu_2ch,power_mw,87.4561
agraffe_isu_2ch,setup_slack_ns,0.248246
agraffe_isu_2ch,synth_cells,63268
agraffe_isu_2ch,timed_endpoints,68792
agraffe_isu_2ch,wire_length_um,4.51814e+06
agraffe_isu_2ch_hold,bench_latency_cycles,2061
agraffe_isu_2ch_hold,bench_latency_spread_cycles,0
agraffe_isu_2ch_hold,bench_samples_per_kcycle,250
agraffe_isu_2ch_hold,cell_area_um2,1.33882e+06
agraffe_isu_2ch_hold,core_area_um2,4.54758e+06
agraffe_isu_2ch_hold,die_area_um2,4.641e+06
agraffe_isu_2ch_hold,excepted_endpoints,164
agraffe_isu_2ch_hold,exceptions,19
agraffe_isu_2ch_hold,hold_slack_ns,0.072156
agraffe_isu_2ch_hold,max_delays_ns,29.138
agraffe_isu_2ch_hold,period_ns,8.138
agraffe_isu_2ch_hold,power_mw,87.4563
agraffe_isu_2ch_hold,setup_slack_ns,0.248246
agraffe_isu_2ch_hold,synth_cells,63028
agraffe_isu_2ch_hold,timed_endpoints,68795
agraffe_isu_2ch_hold,wire_length_um,4.5186e+06
agraffe_isu_hold,bench_latency_cycles,2055
agraffe_isu_hold,bench_latency_spread_cycles,0
agraffe_isu_hold,bench_samples_per_kcycle,250
agraffe_isu_hold,cell_area_um2,1.12002e+06
agraffe_isu_hold,core_area_um2,3.9552e+06
agraffe_isu_hold,die_area_um2,4.0448e+06
agraffe_isu_hold,excepted_endpoints,164
agraffe_isu_hold,exceptions,19
agraffe_isu_hold,hold_slack_ns,0.024033
agraffe_isu_hold,max_delays_ns,29.138
agraffe_isu_hold,period_ns,8.138
agraffe_isu_hold,power_mw,81.3385
agraffe_isu_hold,setup_slack_ns,0.247904
agraffe_isu_hold,synth_cells,51941
agraffe_isu_hold,timed_endpoints,58716
agraffe_isu_hold,wire_length_um,3.06708e+06
