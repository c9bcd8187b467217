name,figure,value
btb_bank,bench_blocks_per_cycle,2
btb_bank,bench_cycles,7140
btb_bank,cell_area_um2,3411.06
btb_bank,core_area_um2,16659.9
btb_bank,die_area_um2,16807.4
btb_bank,excepted_endpoints,84
btb_bank,exceptions,5
btb_bank,hold_slack_ns,0.010032
btb_bank,max_delays_ns,9.9999
btb_bank,period_ns,1.111
btb_bank,power_mw,19.3159
btb_bank,setup_slack_ns,-0.085277
btb_bank,synth_cells,26194
btb_bank,timed_endpoints,11196
btb_bank,wire_length_um,183238
