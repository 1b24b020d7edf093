name,figure,value
busselton_mer,bench_bin_interval_cycles,11
busselton_mer,bench_cycles,224305
busselton_mer,cell_area_um2,948741
busselton_mer,core_area_um2,1.50077e+07
busselton_mer,die_area_um2,1.51455e+07
busselton_mer,excepted_endpoints,0
busselton_mer,exceptions,6
busselton_mer,hold_slack_ns,0.061587
busselton_mer,period_ns,11.186
busselton_mer,power_mw,21.6307
busselton_mer,setup_slack_ns,0.301795
busselton_mer,synth_cells,32146
busselton_mer,timed_endpoints,42812
busselton_mer,wire_length_um,4.29632e+06
busselton_mer_reduced,bench_bin_interval_cycles,11
busselton_mer_reduced,bench_cycles,224305
busselton_mer_reduced,cell_area_um2,941441
busselton_mer_reduced,core_area_um2,1.34011e+07
busselton_mer_reduced,die_area_um2,1.35336e+07
busselton_mer_reduced,excepted_endpoints,0
busselton_mer_reduced,exceptions,6
busselton_mer_reduced,hold_slack_ns,0.039593
busselton_mer_reduced,period_ns,11.186
busselton_mer_reduced,power_mw,21.1335
busselton_mer_reduced,setup_slack_ns,0.330517
busselton_mer_reduced,synth_cells,32146
busselton_mer_reduced,timed_endpoints,42809
busselton_mer_reduced,wire_length_um,4.16148e+06
