name,figure,value
busselton_mer,cell_area_um2,924722
busselton_mer,core_area_um2,1.49989e+07
busselton_mer,die_area_um2,1.51367e+07
busselton_mer,hold_slack_ns,-0.912031
busselton_mer,period_ns,11.186
busselton_mer,power_mw,21.1639
busselton_mer,setup_slack_ns,-4.71391
