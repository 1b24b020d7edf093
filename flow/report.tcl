source flow/common.tcl
read_db $build/9_place.odb
read_slow_corner
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

set report $build/reports/timing_place.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# every endpoint has a constraint
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops > $build/reports/check_setup.txt
if {[file size $build/reports/check_setup.txt] > 0} {
  error "check_setup found problems, see $build/reports/check_setup.txt"
}

set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} { error "$open supply pins are on no net" }
foreach net {VDD VSS} {
  check_power_grid -net $net
}

puts "wns [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]]"
