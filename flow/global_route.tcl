source flow/common.tcl
read_built_stage 12_shift

# signals on Metal2 to Metal5, never on the top metals, and clocks on Metal4 and Metal5, as their wires were
# estimated since the tree. Crowding Metal2 and Metal3 slows detailed routing most, so those keep the largest
# share of their tracks in reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
set overflow [expr {[file exists $build/reports/congestion.rpt] ? [llength [regexp -all -inline {violation type} [read [open $build/reports/congestion.rpt]]]] : 0}]

estimate_parasitics -global_routing
report_figures 13_global_route "overflow markers $overflow"
if {$overflow} {
  write_db $build/13_global_route_failed.odb
  error "global routing left $overflow congested places, see $build/reports/congestion.rpt"
}

# antennas: diodes where a net's wires would charge its gates past the kit's ratio
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
check_antennas -report_file $build/reports/antennas_global_route.txt
estimate_parasitics -global_routing
report_figures 13_antennas

write_stage 13_global_route
