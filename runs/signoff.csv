name,figure,value
corr_sw,bench_dump_from_ns,2.06238e+06
corr_sw,bench_dump_to_ns,2.07369e+06
corr_sw,bench_rounds_from_ns,2.07369e+06
corr_sw,bench_rounds_to_ns,2.09543e+06
corr_sw,bench_sample_cycles,8.05
corr_sw,cell_area_um2,914178
corr_sw,core_area_um2,3.20954e+06
corr_sw,die_area_um2,3.23226e+06
corr_sw,excepted_endpoints,7534
corr_sw,exceptions,10
corr_sw,hold_slack_ns,0.070507
corr_sw,max_delays_ns,13.5
corr_sw,period_ns,8.695
corr_sw,power_mw,61.8784
corr_sw,setup_slack_ns,0.064046
corr_sw,synth_cells,37620
corr_sw,timed_endpoints,43206
corr_sw,wire_length_um,3.1914e+06
corr_sw_eco,bench_dump_from_ns,2.06238e+06
corr_sw_eco,bench_dump_to_ns,2.07369e+06
corr_sw_eco,bench_rounds_from_ns,2.07369e+06
corr_sw_eco,bench_rounds_to_ns,2.09543e+06
corr_sw_eco,bench_sample_cycles,8.05
corr_sw_eco,cell_area_um2,962525
corr_sw_eco,core_area_um2,3.20954e+06
corr_sw_eco,die_area_um2,3.23226e+06
corr_sw_eco,excepted_endpoints,7534
corr_sw_eco,exceptions,10
corr_sw_eco,hold_slack_ns,0.076131
corr_sw_eco,max_delays_ns,13.5
corr_sw_eco,period_ns,8.695
corr_sw_eco,power_mw,61.9706
corr_sw_eco,setup_slack_ns,0.137082
corr_sw_eco,synth_cells,37723
corr_sw_eco,timed_endpoints,43206
corr_sw_eco,wire_length_um,3.33838e+06
corr_sw_l64,bench_dump_from_ns,2.06238e+06
corr_sw_l64,bench_dump_to_ns,2.07369e+06
corr_sw_l64,bench_rounds_from_ns,2.07369e+06
corr_sw_l64,bench_rounds_to_ns,2.09543e+06
corr_sw_l64,bench_sample_cycles,8.07
corr_sw_l64,cell_area_um2,1.12801e+06
corr_sw_l64,core_area_um2,3.4898e+06
corr_sw_l64,die_area_um2,3.51348e+06
corr_sw_l64,excepted_endpoints,7580
corr_sw_l64,exceptions,10
corr_sw_l64,hold_slack_ns,0.037573
corr_sw_l64,max_delays_ns,13.5
corr_sw_l64,period_ns,8.695
corr_sw_l64,power_mw,62.8618
corr_sw_l64,setup_slack_ns,0.409816
corr_sw_l64,synth_cells,47962
corr_sw_l64,timed_endpoints,47918
corr_sw_l64,wire_length_um,3.92463e+06
corr_sw_lp,bench_dump_from_ns,2.06238e+06
corr_sw_lp,bench_dump_to_ns,2.07369e+06
corr_sw_lp,bench_rounds_from_ns,2.07369e+06
corr_sw_lp,bench_rounds_to_ns,2.09543e+06
corr_sw_lp,bench_sample_cycles,8.05
corr_sw_lp,cell_area_um2,989008
corr_sw_lp,core_area_um2,3.20954e+06
corr_sw_lp,die_area_um2,3.23226e+06
corr_sw_lp,excepted_endpoints,7580
corr_sw_lp,exceptions,10
corr_sw_lp,hold_slack_ns,0.067453
corr_sw_lp,max_delays_ns,13.5
corr_sw_lp,period_ns,8.695
corr_sw_lp,power_mw,42.2222
corr_sw_lp,setup_slack_ns,0.067206
corr_sw_lp,synth_cells,40530
corr_sw_lp,timed_endpoints,43518
corr_sw_lp,wire_length_um,3.37685e+06
corr_sw_metal,bench_dump_from_ns,2.06238e+06
corr_sw_metal,bench_dump_to_ns,2.07369e+06
corr_sw_metal,bench_rounds_from_ns,2.07369e+06
corr_sw_metal,bench_rounds_to_ns,2.09543e+06
corr_sw_metal,bench_sample_cycles,8.05
corr_sw_metal,cell_area_um2,962525
corr_sw_metal,core_area_um2,3.20954e+06
corr_sw_metal,die_area_um2,3.23226e+06
corr_sw_metal,excepted_endpoints,7542
corr_sw_metal,exceptions,10
corr_sw_metal,hold_slack_ns,0.076131
corr_sw_metal,max_delays_ns,13.5
corr_sw_metal,period_ns,8.695
corr_sw_metal,power_mw,61.983
corr_sw_metal,setup_slack_ns,0.136969
corr_sw_metal,synth_cells,37798
corr_sw_metal,timed_endpoints,43218
corr_sw_metal,wire_length_um,3.34003e+06
velour_corr,bench_dump_from_ns,2.06238e+06
velour_corr,bench_dump_to_ns,2.07369e+06
velour_corr,bench_rounds_from_ns,2.07369e+06
velour_corr,bench_rounds_to_ns,2.09543e+06
velour_corr,bench_sample_cycles,8.05
velour_corr,cell_area_um2,298360
velour_corr,core_area_um2,4.32445e+06
velour_corr,die_area_um2,4.35236e+06
velour_corr,excepted_endpoints,9683
velour_corr,exceptions,20
velour_corr,hold_slack_ns,0.076495
velour_corr,max_delays_ns,10.5
velour_corr,period_ns,8.695
velour_corr,power_mw,70.8495
velour_corr,setup_slack_ns,0.729584
velour_corr,synth_cells,9900
velour_corr,timed_endpoints,28980
velour_corr,wire_length_um,1.28687e+06
velour_corr_eco,bench_dump_from_ns,2.06238e+06
velour_corr_eco,bench_dump_to_ns,2.07369e+06
velour_corr_eco,bench_rounds_from_ns,2.07369e+06
velour_corr_eco,bench_rounds_to_ns,2.09543e+06
velour_corr_eco,bench_sample_cycles,8.05
velour_corr_eco,cell_area_um2,316682
velour_corr_eco,core_area_um2,4.32445e+06
velour_corr_eco,die_area_um2,4.35236e+06
velour_corr_eco,excepted_endpoints,9683
velour_corr_eco,exceptions,20
velour_corr_eco,hold_slack_ns,0.076436
velour_corr_eco,max_delays_ns,10.5
velour_corr_eco,period_ns,8.695
velour_corr_eco,power_mw,70.9446
velour_corr_eco,setup_slack_ns,0.72929
velour_corr_eco,synth_cells,9900
velour_corr_eco,timed_endpoints,28980
velour_corr_eco,wire_length_um,1.30051e+06
velour_corr_l64,bench_dump_from_ns,2.06238e+06
velour_corr_l64,bench_dump_to_ns,2.07369e+06
velour_corr_l64,bench_rounds_from_ns,2.07369e+06
velour_corr_l64,bench_rounds_to_ns,2.09543e+06
velour_corr_l64,bench_sample_cycles,8.07
velour_corr_l64,cell_area_um2,320804
velour_corr_l64,core_area_um2,4.68749e+06
velour_corr_l64,die_area_um2,4.71655e+06
velour_corr_l64,excepted_endpoints,9634
velour_corr_l64,exceptions,20
velour_corr_l64,hold_slack_ns,0.071046
velour_corr_l64,max_delays_ns,10.5
velour_corr_l64,period_ns,8.695
velour_corr_l64,power_mw,66.7393
velour_corr_l64,setup_slack_ns,1.16587
velour_corr_l64,synth_cells,10037
velour_corr_l64,timed_endpoints,29310
velour_corr_l64,wire_length_um,1.22009e+06
velour_corr_lp,bench_dump_from_ns,2.06238e+06
velour_corr_lp,bench_dump_to_ns,2.07369e+06
velour_corr_lp,bench_rounds_from_ns,2.07369e+06
velour_corr_lp,bench_rounds_to_ns,2.09543e+06
velour_corr_lp,bench_sample_cycles,8.05
velour_corr_lp,cell_area_um2,322608
velour_corr_lp,core_area_um2,4.32445e+06
velour_corr_lp,die_area_um2,4.35236e+06
velour_corr_lp,excepted_endpoints,9634
velour_corr_lp,exceptions,20
velour_corr_lp,hold_slack_ns,0.07065
velour_corr_lp,max_delays_ns,10.5
velour_corr_lp,period_ns,8.695
velour_corr_lp,power_mw,46.2092
velour_corr_lp,setup_slack_ns,0.810521
velour_corr_lp,synth_cells,10047
velour_corr_lp,timed_endpoints,29310
velour_corr_lp,top_own_power_mw,3.94382
velour_corr_lp,wire_length_um,1.25012e+06
velour_corr_metal,bench_dump_from_ns,2.06238e+06
velour_corr_metal,bench_dump_to_ns,2.07369e+06
velour_corr_metal,bench_rounds_from_ns,2.07369e+06
velour_corr_metal,bench_rounds_to_ns,2.09543e+06
velour_corr_metal,bench_sample_cycles,8.05
velour_corr_metal,cell_area_um2,316682
velour_corr_metal,core_area_um2,4.32445e+06
velour_corr_metal,die_area_um2,4.35236e+06
velour_corr_metal,excepted_endpoints,9683
velour_corr_metal,exceptions,20
velour_corr_metal,hold_slack_ns,0.076436
velour_corr_metal,max_delays_ns,10.5
velour_corr_metal,period_ns,8.695
velour_corr_metal,power_mw,70.9569
velour_corr_metal,setup_slack_ns,0.72929
velour_corr_metal,synth_cells,9900
velour_corr_metal,timed_endpoints,28980
velour_corr_metal,wire_length_um,1.30051e+06
