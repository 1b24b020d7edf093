name,figure,value
busselton_mer,bench_bin_interval_cycles,11
busselton_mer,bench_cycles,224305
busselton_mer,cell_area_um2,1.05009e+06
busselton_mer,core_area_um2,1.49989e+07
busselton_mer,die_area_um2,1.51367e+07
busselton_mer,excepted_endpoints,0
busselton_mer,exceptions,6
busselton_mer,hold_slack_ns,0.055513
busselton_mer,period_ns,11.186
busselton_mer,power_mw,26.3416
busselton_mer,setup_slack_ns,0.29009
busselton_mer,synth_cells,31807
busselton_mer,timed_endpoints,42703
busselton_mer,wire_length_um,4.31824e+06
