name,figure,value
btb_bank,bench_blocks_per_cycle,2
btb_bank,bench_cycles,7140
btb_bank,cell_area_um2,3553.44
btb_bank,core_area_um2,16659.9
btb_bank,die_area_um2,16807.4
btb_bank,excepted_endpoints,90
btb_bank,exceptions,6
btb_bank,hold_slack_ns,0.007218
btb_bank,max_delays_ns,25.9998
btb_bank,period_ns,1.111
btb_bank,power_mw,20.1378
btb_bank,setup_slack_ns,-0.119011
btb_bank,synth_cells,26879
btb_bank,timed_endpoints,11224
btb_bank,wire_length_um,215855
btb_bank_eco,bench_blocks_per_cycle,2
btb_bank_eco,bench_cycles,7140
btb_bank_eco,cell_area_um2,3558.67
btb_bank_eco,core_area_um2,16659.9
btb_bank_eco,die_area_um2,16807.4
btb_bank_eco,excepted_endpoints,90
btb_bank_eco,exceptions,6
btb_bank_eco,hold_slack_ns,0.008962
btb_bank_eco,max_delays_ns,25.9998
btb_bank_eco,period_ns,1.111
btb_bank_eco,power_mw,20.1486
btb_bank_eco,setup_slack_ns,-0.12019
btb_bank_eco,synth_cells,26601
btb_bank_eco,timed_endpoints,11224
btb_bank_eco,wire_length_um,216280
btb_top,bench_blocks_per_cycle,2
btb_top,bench_cycles,7140
btb_top,cell_area_um2,3000.88
btb_top,core_area_um2,168176
btb_top,die_area_um2,168804
btb_top,excepted_endpoints,156
btb_top,exceptions,8
btb_top,hold_slack_ns,-0.003331
btb_top,max_delays_ns,9.9999
btb_top,period_ns,1.111
btb_top,power_mw,5.8995
btb_top,setup_slack_ns,-0.020458
btb_top,synth_cells,14011
btb_top,timed_endpoints,14738
btb_top,wire_length_um,397462
btb_top_eco,bench_blocks_per_cycle,2
btb_top_eco,bench_cycles,7140
btb_top_eco,cell_area_um2,2984.76
btb_top_eco,core_area_um2,168176
btb_top_eco,die_area_um2,168804
btb_top_eco,excepted_endpoints,156
btb_top_eco,exceptions,8
btb_top_eco,hold_slack_ns,0.009285
btb_top_eco,max_delays_ns,9.9999
btb_top_eco,period_ns,1.111
btb_top_eco,power_mw,167.21
btb_top_eco,setup_slack_ns,-0.023632
btb_top_eco,synth_cells,13737
btb_top_eco,timed_endpoints,14764
btb_top_eco,wire_length_um,398672
