source flow/common.tcl
read_built_stage 13_shift
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set arguments [list -droute_end_iter 64 -verbose 1 \
  -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/route_maze.log -drc_report_iter_step 10]
detailed_route {*}$arguments

# a further round where routing left an antenna violation
for {set round 0} {$round < 2 && [check_antennas -report_file $build/reports/antennas_route.txt]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$arguments
}

set markers [llength [regexp -all -inline {violation type} [read [open $build/reports/route_drc.rpt]]]]
set antennas [check_antennas -report_file $build/reports/antennas_route.txt]
report_design_area
write_stage 14_route

# the extraction for the ECO stage, after the database is written, since it drops the router's patches
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/14_route.spef
write_corner_spefs $build/14_route

estimate_parasitics -placement
report_figures 14_route "router violations $markers, antenna nets $antennas"
