name,figure,value
vas_bank,bench_bank_cycle_use_pct,99.93
vas_bank,bench_hit_latency_cycles,7
vas_bank,cell_area_um2,5679.78
vas_bank,core_area_um2,17165.7
vas_bank,die_area_um2,17224.5
vas_bank,excepted_endpoints,0
vas_bank,exceptions,1
vas_bank,hold_slack_ns,0.005829
vas_bank,period_ns,1.176
vas_bank,power_mw,34.9292
vas_bank,setup_slack_ns,0.023272
vas_bank,synth_cells,28768
vas_bank,timed_endpoints,35244
vas_bank,wire_length_um,306758
vas_park,bench_bank_cycle_use_pct,99.93
vas_park,bench_hit_latency_cycles,7
vas_park,cell_area_um2,4947.33
vas_park,core_area_um2,11541.8
vas_park,die_area_um2,11648.1
vas_park,excepted_endpoints,0
vas_park,exceptions,1
vas_park,hold_slack_ns,0.01118
vas_park,period_ns,1.176
vas_park,power_mw,17.2669
vas_park,setup_slack_ns,0.037235
vas_park,synth_cells,20631
vas_park,timed_endpoints,33392
vas_park,wire_length_um,245363
vas_top-base,bench_bank_cycle_use_pct,99.93
vas_top-base,bench_hit_latency_cycles,7
vas_top-base,cell_area_um2,10349.6
vas_top-base,core_area_um2,132121
vas_top-base,die_area_um2,132924
vas_top-base,excepted_endpoints,804
vas_top-base,exceptions,12
vas_top-base,hold_slack_ns,0.013048
vas_top-base,max_delays_ns,11.176
vas_top-base,period_ns,1.176
vas_top-base,power_mw,190.318
vas_top-base,setup_slack_ns,0.026062
vas_top-base,synth_cells,40064
vas_top-base,timed_endpoints,68750
vas_top-base,wire_length_um,1.22436e+06
vas_top-reduced,bench_bank_cycle_use_pct,99.93
vas_top-reduced,bench_hit_latency_cycles,7
vas_top-reduced,cell_area_um2,10172.7
vas_top-reduced,core_area_um2,118842
vas_top-reduced,die_area_um2,119612
vas_top-reduced,excepted_endpoints,804
vas_top-reduced,exceptions,12
vas_top-reduced,hold_slack_ns,0.008363
vas_top-reduced,max_delays_ns,11.176
vas_top-reduced,period_ns,1.176
vas_top-reduced,power_mw,189.392
vas_top-reduced,setup_slack_ns,0.025659
vas_top-reduced,synth_cells,40064
vas_top-reduced,timed_endpoints,68722
vas_top-reduced,wire_length_um,1.14305e+06
