name,figure,value
corr_sw,bench_dump_from_ns,3.00155e+06
corr_sw,bench_dump_to_ns,3.01286e+06
corr_sw,bench_rounds_from_ns,3.01286e+06
corr_sw,bench_rounds_to_ns,3.0346e+06
corr_sw,bench_sample_cycles,8.048
corr_sw,cell_area_um2,905542
corr_sw,core_area_um2,3.31412e+06
corr_sw,die_area_um2,3.3372e+06
corr_sw,excepted_endpoints,7534
corr_sw,exceptions,10
corr_sw,hold_slack_ns,0.007778
corr_sw,max_delays_ns,8
corr_sw,period_ns,8.695
corr_sw,power_mw,59.1775
corr_sw,setup_slack_ns,1.02175
corr_sw,synth_cells,37620
corr_sw,timed_endpoints,43206
corr_sw,wire_length_um,3.12439e+06
velour_corr,bench_dump_from_ns,3.00155e+06
velour_corr,bench_dump_to_ns,3.01286e+06
velour_corr,bench_rounds_from_ns,3.01286e+06
velour_corr,bench_rounds_to_ns,3.0346e+06
velour_corr,bench_sample_cycles,8.048
velour_corr,cell_area_um2,297329
velour_corr,core_area_um2,4.45995e+06
velour_corr,die_area_um2,4.48829e+06
velour_corr,excepted_endpoints,9682
velour_corr,exceptions,20
velour_corr,hold_slack_ns,0.066725
velour_corr,max_delays_ns,8
velour_corr,period_ns,8.695
velour_corr,power_mw,68.0487
velour_corr,setup_slack_ns,1.38903
velour_corr,synth_cells,9900
velour_corr,timed_endpoints,28980
velour_corr,wire_length_um,1.22129e+06
