name,figure,value
brx_demod,bench_channel_ksym_s,5120
brx_demod,cell_area_um2,534245
brx_demod,core_area_um2,909357
brx_demod,die_area_um2,927825
brx_demod,excepted_endpoints,7814
brx_demod,exceptions,6
brx_demod,hold_slack_ns,0.104606
brx_demod,max_delays_ns,7.692
brx_demod,period_ns,7.692
brx_demod,power_mw,32.5462
brx_demod,setup_slack_ns,0.150987
brx_demod,synth_cells,28318
brx_demod,timed_endpoints,48227
brx_demod,wire_length_um,1.52363e+06
