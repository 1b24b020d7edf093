source flow/common.tcl
read_built_stage 10_cts
report_figures 10_cts

# setup and hold at both corners in functional mode; the small hold margin keeps delay cells few
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
if {[remove_buffer_chains 11_timing]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
}
repair_timing -hold -hold_margin 0.04 -setup_margin 0.0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures 11_timing

write_stage 11_timing
