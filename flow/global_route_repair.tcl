source flow/common.tcl
read_built_stage 13_global_route func global_routing
source flow/clock_procs.tcl
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

proc overflow_markers {report} {
  if {![file exists $report]} { return 0 }
  llength [regexp -all -inline {violation type} [read [open $report]]]
}

# ---------------------------------------------------------------------------------------------------------
# Timing repair on the global routes, at both corners: the long nets that placement estimates read as short
# (runs/route_base_01.rst) get their buffers here, before detailed routing
report_figures 13_tuned
repair_design -slew_margin 10 -max_wire_length [repeater_distance]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_design.rpt
estimate_parasitics -global_routing
report_figures 13_design

repair_timing -setup -setup_margin 0.2 -repair_tns 100
if {[remove_buffer_chains 13_timing]} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.2 -repair_tns 100
}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
set overflow [expr {[overflow_markers $build/reports/congestion_design.rpt] + [overflow_markers $build/reports/congestion_timing.rpt]}]
report_figures 13_timing "overflow markers $overflow"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -global_routing
set banks [sram_banks]
set report [open $build/reports/clock_tune.txt a]
report_clock_windows "on the global routes, after tuning and repair"
close $report
read_sdc constraints/func.sdc
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/reports/timing_global_route.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $build/reports/timing_global_route.txt

# supplies of the new cells, last: a supply net's edit leaves the estimator with nets that no repair may follow
global_connect
write_stage 13_repair
