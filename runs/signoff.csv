name,figure,value
busselton_mer,bench_bin_interval_cycles,11
busselton_mer,bench_cycles,224305
busselton_mer,cell_area_um2,936132
busselton_mer,core_area_um2,1.49989e+07
busselton_mer,die_area_um2,1.51367e+07
busselton_mer,excepted_endpoints,0
busselton_mer,exceptions,6
busselton_mer,hold_slack_ns,0.059413
busselton_mer,period_ns,11.186
busselton_mer,power_mw,21.1755
busselton_mer,setup_slack_ns,0.312077
busselton_mer,synth_cells,31807
busselton_mer,timed_endpoints,42703
busselton_mer,wire_length_um,4.25933e+06
busselton_mer_reduced,bench_bin_interval_cycles,11
busselton_mer_reduced,bench_cycles,224305
busselton_mer_reduced,cell_area_um2,927470
busselton_mer_reduced,core_area_um2,1.33923e+07
busselton_mer_reduced,die_area_um2,1.35248e+07
busselton_mer_reduced,excepted_endpoints,0
busselton_mer_reduced,exceptions,6
busselton_mer_reduced,hold_slack_ns,0.036581
busselton_mer_reduced,period_ns,11.186
busselton_mer_reduced,power_mw,20.7473
busselton_mer_reduced,setup_slack_ns,0.346993
busselton_mer_reduced,synth_cells,31807
busselton_mer_reduced,timed_endpoints,42700
busselton_mer_reduced,wire_length_um,4.11023e+06
