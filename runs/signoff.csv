name,figure,value
agraffe_isu,bench_latency_cycles,2055
agraffe_isu,bench_latency_spread_cycles,0
agraffe_isu,bench_samples_per_kcycle,250
agraffe_isu,cell_area_um2,1.02261e+06
agraffe_isu,core_area_um2,3.9552e+06
agraffe_isu,die_area_um2,4.0448e+06
agraffe_isu,excepted_endpoints,164
agraffe_isu,exceptions,19
agraffe_isu,hold_slack_ns,0.031789
agraffe_isu,max_delays_ns,29.138
agraffe_isu,period_ns,8.138
agraffe_isu,power_mw,101.477
agraffe_isu,setup_slack_ns,0.178433
agraffe_isu,synth_cells,53240
agraffe_isu,timed_endpoints,55078
agraffe_isu,wire_length_um,2.79927e+06
