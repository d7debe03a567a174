name,figure,value
brx_chip,bench_channel_ksym_s,5120
brx_chip,cell_area_um2,435177
brx_chip,core_area_um2,3.80216e+06
brx_chip,die_area_um2,6.99319e+06
brx_chip,excepted_endpoints,10554
brx_chip,exceptions,20
brx_chip,hold_slack_ns,0.10629
brx_chip,max_delays_ns,10.769
brx_chip,period_ns,7.692
brx_chip,power_mw,138.362
brx_chip,setup_slack_ns,0.424044
brx_chip,synth_cells,17007
brx_chip,timed_endpoints,38196
brx_chip,wire_length_um,2.07616e+06
brx_chip_eco,bench_channel_ksym_s,5120
brx_chip_eco,cell_area_um2,287401
brx_chip_eco,core_area_um2,3.80216e+06
brx_chip_eco,die_area_um2,6.99319e+06
brx_chip_eco,excepted_endpoints,8222
brx_chip_eco,exceptions,20
brx_chip_eco,hold_slack_ns,0.092925
brx_chip_eco,max_delays_ns,10.769
brx_chip_eco,period_ns,7.692
brx_chip_eco,power_mw,130.053
brx_chip_eco,setup_slack_ns,1.46094
brx_chip_eco,synth_cells,9970
brx_chip_eco,timed_endpoints,27295
brx_chip_eco,wire_length_um,1.50776e+06
brx_demod,bench_channel_ksym_s,5120
brx_demod,cell_area_um2,501640
brx_demod,core_area_um2,775622
brx_demod,die_area_um2,784068
brx_demod,excepted_endpoints,7040
brx_demod,exceptions,6
brx_demod,hold_slack_ns,0.102182
brx_demod,max_delays_ns,12.307
brx_demod,period_ns,7.692
brx_demod,power_mw,25.6449
brx_demod,setup_slack_ns,0.119336
brx_demod,synth_cells,26849
brx_demod,timed_endpoints,44267
brx_demod,wire_length_um,1.53482e+06
