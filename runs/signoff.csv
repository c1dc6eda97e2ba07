name,figure,value
fac_bank,bench_accumulates_per_kcycle,1000
fac_bank,bench_bank_accumulates_per_kcycle,502
fac_bank,bench_pass_through_cycles,3
fac_bank,cell_area_um2,2567.65
fac_bank,core_area_um2,10526.8
fac_bank,die_area_um2,10583.1
fac_bank,excepted_endpoints,8
fac_bank,exceptions,8
fac_bank,hold_slack_ns,-0.003153
fac_bank,max_delays_ns,0.9375
fac_bank,period_ns,0.9375
fac_bank,power_mw,22.0095
fac_bank,setup_slack_ns,-0.013576
fac_bank,synth_cells,13718
fac_bank,timed_endpoints,16460
fac_bank,wire_length_um,128615
