source flow/common.tcl
read_db $build/9_place.odb
read_both_corners
read_sdc $build/9_place.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_advance 0.8
set report [open $build/reports/clock_tree.txt w]

proc flop_of {iterm} {
  # a bank register seen through the buffers that repair put between it and the macro pin
  set seen 0
  while {$iterm ne "NULL" && [incr seen] < 8} {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} { return $inst }
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    set iterm [$net getFirstOutput]
  }
  return ""
}

# registers at each macro's pins, and the macro clock pins off the net, so that the tree is built for
# the registers alone and each macro is hung on it afterwards
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    if {[$iterm isInputSignal]} {
      set flop [flop_of [$net getFirstOutput]]
      if {$flop ne ""} { dict set registers [$flop getName] $flop }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] findITerm SCD] ne "NULL"} { dict set registers [[$load getInst] getName] [$load getInst] }
      }
    }
  }
  set clock_pin [$inst findITerm A_CLK]
  dict set banks [$inst getName] [list $inst [$clock_pin getNet] [dict values $registers]]
  $clock_pin disconnect
}

# tree: eight sinks at most on every leaf (the fanout limit of the kit's Liberty), the clock gates
# clustered as tightly as the registers, and trunk buffers 300 um apart
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 150 -distance_between_buffers 300 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

proc add_buffer {master net loads name x y} {
  # a buffer that takes over the given loads of a net, placed at x y (um) until legalization
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc arrival {pin_name} {
  # mean of early and late arrival of the rising clock at a pin, per corner
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [lindex [dict values $times] 0]
}

proc register_means {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return $means
}

# each macro hangs on the tree above its bank, early by the advance: the path from a bank register up to
# the root is walked, and the last ungated buffer that is early enough, with room for the wire, takes a tap buffer
set taps {}
foreach name [dict keys $banks] {
  lassign [dict get $banks $name] inst net registers
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [dict get [arrival "[$register getName]/CLK"] slow]}]
  }
  set target [expr {$total / [llength $registers] - $sram_advance}]
  set clock_box [[$inst findITerm A_CLK] getBBox]
  set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set pin_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]

  set path {}
  set driver [[[lindex $registers 0] findITerm CLK] getNet]
  set driver [$driver getFirstOutput]
  while {$driver ne "NULL"} {
    lappend path $driver
    set input [expr {[[$driver getInst] findITerm A] ne "NULL" ? "A" : "CLK"}]
    set upper [[[$driver getInst] findITerm $input] getNet]
    set driver [$upper getFirstOutput]
  }
  set gate [lsearch -all [lmap driver $path {string match {sg13g2_slgcp*} [[[$driver getInst] getMaster] getName]}] 1]
  set ungated [expr {[llength $gate] ? [lrange $path [expr {[lindex $gate end] + 1}] end] : $path}]

  set chosen ""
  foreach driver $ungated {
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) / 1000.0}]
    set time [dict get [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]
    if {$time + 0.15 + 0.25 * $distance <= $target} { set chosen $driver; break }
  }
  if {$chosen eq ""} {
    set chosen [lindex $ungated end]
  }
  lassign [[$chosen getInst] getLocation] x y
  set tap_name "clock_tap_[string map {. _} [string map {{\\} {}} $name]]"
  set clock_pin [$inst findITerm A_CLK]
  add_buffer sg13g2_buf_8 [$chosen getNet] [list $clock_pin] $tap_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  estimate_parasitics -placement
  dict set taps $name [list $target $pin_x $pin_y]
}
repair_clock_nets
estimate_parasitics -placement

# delay buffers at the macro pin where the tap came out too early
foreach name [dict keys $taps] {
  lassign [dict get $taps $name] target pin_x pin_y
  for {set added 0} {$added < 12} {incr added} {
    set time [dict get [arrival "$name/A_CLK"] slow]
    if {$time >= $target - 0.06} break
    set clock_pin [[$block findInst $name] findITerm A_CLK]
    add_buffer sg13g2_buf_2 [$clock_pin getNet] [list $clock_pin] "[[$clock_pin getNet] getName]_delay_$added" \
      [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]
    estimate_parasitics -placement
  }
}

# s_axi_aclk's root delay, sized against clk's tree at both corners
set core [register_means clk]
set axi [register_means s_axi_aclk]
set root_net [[$block findBTerm s_axi_aclk] getNet]
set port_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMin] / double($dbu)}]
set root_y [expr {[$port_box yMin] / double($dbu) - 30.0}]
set last [add_buffer sg13g2_buf_4 $root_net [$root_net getITerms] axi_root_delay_0 $root_x $root_y]
estimate_parasitics -placement
set step [register_means s_axi_aclk]
set best_count 1
set best_miss 1e9
for {set count 1} {$count <= 100} {incr count} {
  set miss 0.0
  foreach corner {slow fast} {
    set per_buffer [expr {[dict get $step $corner] - [dict get $axi $corner]}]
    set offset [expr {[dict get $axi $corner] + $count * $per_buffer - [dict get $core $corner]}]
    set miss [expr {max($miss, abs($offset))}]
  }
  if {$miss < $best_miss} { set best_miss $miss; set best_count $count }
}
for {set count 1} {$count < $best_count} {incr count} {
  set last [add_buffer sg13g2_buf_4 $root_net [list [$last findITerm A]] axi_root_delay_$count $root_x $root_y]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock tree figures
set core [register_means clk]
foreach clock {clk s_axi_aclk} {
  lassign [::clock_arrival::measure $clock] - pins means
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
    puts $report [format "%-10s %-4s registers %5d  insertion mean %.3f  min %.3f  max %.3f  skew %.3f ns" $clock $corner \
      [llength $times] [dict get $means $corner] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}
set axi [register_means s_axi_aclk]
foreach corner {slow fast} {
  puts $report [format "s_axi_aclk offset from clk mean at %s: %+.3f ns (root delay of %d buffers)" $corner \
    [expr {[dict get $axi $corner] - [dict get $core $corner]}] $best_count]
}
puts $report "\nmacro                          bank registers  arrival slow / fast  bank mean slow / fast  advance slow / fast"
foreach name [lsort [dict keys $banks]] {
  lassign [dict get $banks $name] inst net registers
  set macro [arrival "$name/A_CLK"]
  set sums {slow 0.0 fast 0.0}
  foreach register $registers {
    dict for {corner time} [arrival "[$register getName]/CLK"] { dict set sums $corner [expr {[dict get $sums $corner] + $time}] }
  }
  set count [llength $registers]
  puts $report [format "%-32s %4d  %7.3f %7.3f  %7.3f %7.3f  %7.3f %7.3f" [string map {{\\} {}} $name] $count \
    [dict get $macro slow] [dict get $macro fast] [expr {[dict get $sums slow] / $count}] [expr {[dict get $sums fast] / $count}] \
    [expr {[dict get $sums slow] / $count - [dict get $macro slow]}] [expr {[dict get $sums fast] / $count - [dict get $macro fast]}]]
}

# fanout of every clock net, down through buffers and gates
set widest 0
set pending [lmap port {clk s_axi_aclk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts $report "\nwidest clock net fanout: $widest"
close $report

write_stage 10_cts
