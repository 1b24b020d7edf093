name,figure,value
busselton_mer,bench_bin_interval_cycles,11
busselton_mer,bench_cycles,224305
busselton_mer,cell_area_um2,921490
busselton_mer,core_area_um2,1.50077e+07
busselton_mer,die_area_um2,1.51455e+07
busselton_mer,excepted_endpoints,0
busselton_mer,exceptions,6
busselton_mer,hold_slack_ns,0.064788
busselton_mer,period_ns,11.186
busselton_mer,power_mw,21.293
busselton_mer,setup_slack_ns,0.287671
busselton_mer,synth_cells,32129
busselton_mer,timed_endpoints,42812
busselton_mer,wire_length_um,4.36442e+06
busselton_mer_reduced,bench_bin_interval_cycles,11
busselton_mer_reduced,bench_cycles,224305
busselton_mer_reduced,cell_area_um2,907610
busselton_mer_reduced,core_area_um2,1.33989e+07
busselton_mer_reduced,die_area_um2,1.35314e+07
busselton_mer_reduced,excepted_endpoints,0
busselton_mer_reduced,exceptions,6
busselton_mer_reduced,hold_slack_ns,0.060784
busselton_mer_reduced,period_ns,11.186
busselton_mer_reduced,power_mw,20.2138
busselton_mer_reduced,setup_slack_ns,0.279778
busselton_mer_reduced,synth_cells,32129
busselton_mer_reduced,timed_endpoints,42815
busselton_mer_reduced,wire_length_um,4.20204e+06
