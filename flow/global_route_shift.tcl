source flow/common.tcl
read_built_stage 13_repair shift global_routing
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
report_figures 13_shift

# hold of the chains themselves on the global routes, which the functional mode does not time
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_shift.rpt
estimate_parasitics -global_routing
report_figures 13_shift_hold

# antennas: diodes where a net's wires would charge its gates past the kit's ratio
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
check_antennas -report_file $build/reports/antennas_global_route.txt
estimate_parasitics -global_routing
report_figures 13_antennas

# supplies of the hold buffers and diodes
global_connect
write_stage 13_shift
