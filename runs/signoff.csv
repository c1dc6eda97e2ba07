name,figure,value
fac_bank,bench_accumulates_per_kcycle,1000
fac_bank,bench_bank_accumulates_per_kcycle,502
fac_bank,bench_pass_through_cycles,3
fac_bank,cell_area_um2,2526.93
fac_bank,core_area_um2,10526.8
fac_bank,die_area_um2,10583.1
fac_bank,excepted_endpoints,8
fac_bank,exceptions,7
fac_bank,hold_slack_ns,0.005822
fac_bank,max_delays_ns,0.9375
fac_bank,period_ns,0.9375
fac_bank,power_mw,21.9267
fac_bank,setup_slack_ns,0.01356
fac_bank,synth_cells,13718
fac_bank,timed_endpoints,20280
fac_bank,wire_length_um,127220
fac_dram,bench_accumulates_per_kcycle,1000
fac_dram,bench_bank_accumulates_per_kcycle,502
fac_dram,bench_pass_through_cycles,3
fac_dram,cell_area_um2,3720.71
fac_dram,core_area_um2,12242.3
fac_dram,die_area_um2,12314.7
fac_dram,excepted_endpoints,8
fac_dram,exceptions,7
fac_dram,hold_slack_ns,0.003087
fac_dram,max_delays_ns,0.9375
fac_dram,period_ns,0.9375
fac_dram,power_mw,15.7863
fac_dram,setup_slack_ns,0.008965
fac_dram,synth_cells,20413
fac_dram,timed_endpoints,31469
fac_dram,wire_length_um,240227
fac_top,bench_accumulates_per_kcycle,1000
fac_top,bench_bank_accumulates_per_kcycle,502
fac_top,bench_pass_through_cycles,3
fac_top,cell_area_um2,8809.05
fac_top,core_area_um2,86018.9
fac_top,die_area_um2,86018.9
fac_top,excepted_endpoints,778
fac_top,exceptions,20
fac_top,hold_slack_ns,-0.041088
fac_top,max_delays_ns,0.9375
fac_top,period_ns,0.9375
fac_top,power_mw,172.211
fac_top,setup_slack_ns,-0.058997
fac_top,synth_cells,35422
fac_top,timed_endpoints,68556
fac_top,wire_length_um,793499
