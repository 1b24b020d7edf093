source flow/common.tcl
read_built_stage 11_timing shift
report_figures 11_shift

# hold of the chains themselves, which the functional mode does not time
repair_timing -hold -hold_margin 0.04 -setup_margin 0.0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures 12_shift

write_stage 12_shift
