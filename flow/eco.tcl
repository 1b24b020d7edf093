source flow/common.tcl
source flow/clock_procs.tcl
# func: the first round on the routed database; last: a second round on what the first rerouted;
# shift: the chains' hold, not in the flow's chain
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set input [dict get {func 14_route last 15_eco shift 16_eco} $mode]
set output [dict get {func 15_eco last 16_eco shift 17_eco_shift} $mode]
read_built_stage $input [expr {$mode eq "shift" ? "shift" : "func"}]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]

# An ECO round on the routed database: timing is read from the layout's own extraction, written by the
# stage before (extraction here would drop the router's patches from the database that is edited), at each
# corner's capacitance scale; it is repaired, and only the nets whose pins changed are routed again.
read_spef -corner slow $build/${input}_slow.spef
read_spef -corner fast $build/${input}_fast.spef
report_figures ${output}_start "extracted"

# each signal net's pins, with their cells' masters and places, before the repair: a net whose record
# changes is routed again
proc net_records {} {
  set records {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}
set before [net_records]
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }

# fresh global routes, so that every net's route matches its pins again (the router's antenna diodes
# added pins that the old routes miss, RSZ-0074), then the repair in incremental mode
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 100 -allow_congestion
global_route -start_incremental
# sizing and pin swaps only: a buffer removed leaves a merged net whose global route misses its new
# pins (GRT-0703), and rebuffering from the global routes fails on nets with the router's antenna
# diodes (RSZ-0074)
if {$mode ne "shift"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering
}
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0

# Register clock pins at the end of a long leaf wire: the tree builder can leave a leaf buffer on one side
# of a macro row and its registers on the other (rebuild_09, reduced outline: a sg13g2_buf_16 driving seven
# registers 1.34 mm away, 227 ps of transition at typical against the clock plan's 150 ps). Where register
# clock pins of a clock net see more than 0.18 ns at slow (150 ps at typical is about 185 ps at slow on such
# a wire), a sg13g2_buf_8 at their centroid drives them. It comes first, while the resizer's view of the
# parasitics still holds.
if {$mode eq "func"} {
  set leaf_buffers 0
  foreach net [clock_nets] {
    set far {}
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm [clock_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK" || [string match *lgcp* [$master getName]]} continue
      set pin [sta_pin $iterm]
      if {$pin eq ""} { error "clock load [[$iterm getInst] getName]: no timing pin" }
      if {[get_property $pin slew_max] <= 0.18} continue
      lappend far $pin
      lassign [$iterm getAvgXY] - x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    if {![llength $far]} continue
    set count [llength $far]
    set x [expr {$x_sum / $count / [$block getDbUnitsPerMicron]}]
    set y [expr {$y_sum / $count / [$block getDbUnitsPerMicron]}]
    puts [format "clock net %s: %d register clock pins over 0.18 ns, a sg13g2_buf_8 at %.1f %.1f" [$net getName] $count $x $y]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location [list $x $y] \
      -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
    incr leaf_buffers
  }
  puts "leaf buffers for register clock pins: $leaf_buffers"
}

# A weak clock buffer on a long wire: the tree stage makes the inner members of the builder's delay strings
# sg13g2_buf_2 while their nets are short, and an SRAM tap hung on such a net later can add millimetres of
# wire (rebuild_09: 0.88 ns of transition at slow, and the string's registers 0.6 ns late, one of them a port
# register past the port-skew bar). A clock buffer of up to sg13g2_buf_4 whose output transition at slow
# exceeds 0.3 ns becomes sg13g2_buf_8. The swap comes after the repair, whose calls stop on a netlist changed
# under the read extraction (EST-0104), so the second round mends the setup and hold that it moves.
if {$mode eq "func"} {
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set weak_clock 0
  foreach net [clock_nets] {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_buf_[124]$} $master]} continue
    set pin [sta_pin [$net getFirstOutput]]
    if {$pin eq ""} { error "clock buffer [$driver getName]: no timing pin" }
    set slew [get_property $pin slew_max]
    if {$slew <= 0.3} continue
    puts [format "clock buffer %s (%s): %.3f ns at its output, now sg13g2_buf_8" [$driver getName] $master $slew]
    $driver swapMaster $strong
    incr weak_clock
  }
  puts "weak clock buffers resized: $weak_clock"
}

# only new and resized cells move: the rest stay where the router left them
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# the wires of every net whose pins, cells or places changed go, and the router lays them again
set touched {}
dict for {name pins} [net_records] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  dict set touched $name $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_$output.rpt

set arguments [list -droute_end_iter 64 -verbose 1 \
  -output_drc $build/reports/route_drc_$output.rpt -drc_report_iter_step 10]
detailed_route {*}$arguments
for {set round 0} {$round < 2 && [check_antennas -report_file $build/reports/antennas_$output.txt]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$arguments
}

# A net that still breaks the antenna rule after the diode rounds: in rebuild_05 the first round's design
# repair left 1,378 um of Metal2 between two of its long-wire buffers, through a column gap of the macro array
# (ratio 364 against 200 at the input of the sg13g2_buf_8 that ends it). Six diodes beside its sink left the
# ratio as it was, and the two macro rows that it crosses leave no free place for a buffer between them (a
# trial that cut the net by buffers found the cuts placed at its ends). The ratio is the run's
# area over the gate area of the input that it ends on, so a buffer whose input breaks the rule is resized to
# the smallest buffer of the kit whose gate area brings the ratio under 95% of the limit; its nets are routed
# again and go through the diode rounds once more. An input of any other cell stays in the report.
proc antenna_pins {report} {
  if {![file exists $report]} { error "no antenna report $report" }
  set pins {}
  set pin ""
  set ratio 0.0
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line - pin master]} {
      set pin [list $pin $master]
      continue
    }
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line - ratio]} continue
    if {[regexp {Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)\s+\(VIOLATED\)} $line - limit]} {
      if {$pin eq ""} { error "antenna report $report: a violation before any pin" }
      set need [expr {$ratio / (0.95 * $limit)}]
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $need} { dict set pins $pin $need }
    }
  }
  return $pins
}
# input gate areas of the kit's buffers, from its cell LEF
proc buffer_gate_areas {} {
  global kit
  set areas {}
  set cell ""
  set pin ""
  foreach line [split [read [open $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line - cell]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line - pin]} continue
    if {[regexp {^sg13g2_buf_[0-9]+$} $cell] && $pin eq "A" && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line - area]} {
      dict set areas $cell $area
    }
  }
  if {[dict size $areas] < 5} { error "the cell LEF gave gate areas for [dict size $areas] buffers only" }
  return $areas
}
set resized {}
set gate_areas [buffer_gate_areas]
check_antennas -report_file $build/reports/antennas_$output.txt
dict for {entry need} [antenna_pins $build/reports/antennas_$output.txt] {
  lassign $entry pin master_name
  regexp {^(.*)/([^/]+)$} $pin - name term
  if {$term ne "A" || ![regexp {^sg13g2_buf_[0-9]+$} $master_name]} {
    puts "antenna pin $pin ($master_name): not a buffer input, left as it is"
    continue
  }
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst eq "NULL"} { error "antenna pin $pin: no instance [string map {\\ {}} $name]" }
  set master [$inst getMaster]
  set target [expr {[dict get $gate_areas [$master getName]] * $need}]
  set choice ""
  foreach size {1 2 4 8 16} {
    if {[dict get $gate_areas sg13g2_buf_$size] >= $target} { set choice sg13g2_buf_$size; break }
  }
  if {$choice eq ""} { puts "antenna pin $pin: no buffer has the gate area it needs"; continue }
  if {$choice eq [$master getName]} continue
  puts "antenna pin $pin: [$master getName] to $choice"
  dict set resized $inst $choice
}
if {[dict size $resized]} {
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $resized $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set rerouted {}
  dict for {inst name} $resized {
    $inst swapMaster [[ord::get_db] findMaster $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend rerouted [$iterm getNet] }
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach net [lsort -unique $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $build/reports/congestion_${output}_antenna.rpt
  detailed_route {*}$arguments
  for {set round 0} {$round < 2 && [check_antennas -report_file $build/reports/antennas_$output.txt]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route {*}$arguments
  }
}
puts "buffers resized for the antenna rule: [dict size $resized]"

set markers [llength [regexp -all -inline {violation type} [read [open $build/reports/route_drc_$output.rpt]]]]
set antennas [check_antennas -report_file $build/reports/antennas_$output.txt]
global_connect
write_stage $output

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$output.spef
write_corner_spefs $build/$output
read_spef -corner slow $build/${output}_slow.spef
read_spef -corner fast $build/${output}_fast.spef
report_figures $output "extracted, [dict size $touched] nets rerouted, router violations $markers, antenna nets $antennas"
