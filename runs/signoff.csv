name,figure,value
brx_chip,bench_channel_ksym_s,5120
brx_chip,cell_area_um2,305315
brx_chip,core_area_um2,4.35939e+06
brx_chip,die_area_um2,7.77784e+06
brx_chip,excepted_endpoints,8176
brx_chip,exceptions,20
brx_chip,hold_slack_ns,0.090873
brx_chip,max_delays_ns,10.769
brx_chip,period_ns,7.692
brx_chip,power_mw,136.953
brx_chip,setup_slack_ns,0.147033
brx_chip,synth_cells,9973
brx_chip,timed_endpoints,27265
brx_chip,wire_length_um,1.63935e+06
brx_demod,bench_channel_ksym_s,5120
brx_demod,cell_area_um2,484913
brx_demod,core_area_um2,787958
brx_demod,die_area_um2,801587
brx_demod,excepted_endpoints,7078
brx_demod,exceptions,6
brx_demod,hold_slack_ns,0.101124
brx_demod,max_delays_ns,12.307
brx_demod,period_ns,7.692
brx_demod,power_mw,24.9925
brx_demod,setup_slack_ns,0.173137
brx_demod,synth_cells,25509
brx_demod,timed_endpoints,43865
brx_demod,wire_length_um,1.38041e+06
