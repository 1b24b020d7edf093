source flow/common.tcl
read_db $build/9_place.odb
read_both_corners
read_sdc $build/9_place.sdc
corner_wire_rc {slow 1.12 fast 0.88} {Metal4 Metal5}
source flow/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_advance 1.2
set report [open $build/reports/clock_tree.txt w]

set banks [sram_banks]

# the SRAM clock pins come off the net, so that the tree is built for registers and gates alone
foreach name [dict keys $banks] {
  [[lindex [dict get $banks $name] 0] findITerm A_CLK] disconnect
}

# each clock gate moves to the register nearest its registers' centre, so that its subtree starts among
# its loads and not where the enable logic pulled it
set moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set loads [clock_loads [[$inst getFirstOutput] getNet]]
  if {![llength $loads]} continue
  set points [lmap iterm $loads {lrange [[$iterm getInst] getLocation] 0 1}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set nearest [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point}]] 0]
  $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
  incr moved
}
puts "moved $moved clock gates to their registers"
detailed_placement

# one tree a clock: the builder builds a subtree under each gate and balances it against the rest with the
# gate's insertion delay, which left a third of the balance buffers and half the skew of a build with the
# gates as plain sinks (runs/cts_base_02.rst)
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 200 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -apply_ndr none -dont_use_dummy_load
puts "gathered [gather_buffer_strings] buffers of single-load strings at their drivers"
puts "[shrink_string_buffers] inner members of those strings made sg13g2_buf_2"

# Long clock wires: the builder's own repair took a length limit from estimated slews, and routed
# trunk nets of 1.4 mm between its buffers came out at 200 to 650 ps of slew at typical, where
# sign-off allows 150 ps (runs/rebuild_01.rst). The limit was then 500 um; it is now the clock trunk's
# repeater distance of the specification (scripts/repeater_distance.py --clock-distance: 770 um, where
# sg13g2_buf_16 on Metal4 keeps two thirds of that bar at typical), since the 500 um cut made the root
# chain from the north pin nine sg13g2_buf_16 long and 1.76 ns late at slow (runs/rebuild_08.rst).
set clock_distance [exec python3 scripts/repeater_distance.py --clock-distance]
if {![string is integer -strict $clock_distance] || $clock_distance < 100} {
  error "clock repeater distance not derived: '$clock_distance'"
}
puts "clock repeater distance $clock_distance um"
repair_clock_nets -max_wire_length $clock_distance
# The builder puts s_axi_aclk's delay buffers between its north pin and its registers. In the reduced
# outline, where those registers stood in channel 1, one of them (delaybuf_1_s_axi_aclk) had no free site
# within the legalizer's default reach of 500 sites and 100 rows (DPL-0036, rebuild_03's first start). The
# legalization runs again with a reach of 3,000 sites and 300 rows only where the default one fails, since
# the wider reach also places the other cells differently (the base's tree then spread 1.54 ns at slow
# against 0.78, rebuild_03's second start).
if {[catch {detailed_placement} message]} {
  puts "legalization within the default reach failed ($message); again with a reach of 3000 sites and 300 rows"
  detailed_placement -max_displacement {3000 300}
}
puts "[downsize_light_clock_buffers] sg13g2_buf_16 clock buffers with at most 0.15 pF of load made sg13g2_buf_8"

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# arrivals without derates: the late one is the slow corner's, the early one the fast corner's
proc refresh {} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  estimate_parasitics -placement
}


# leaves wider than the Liberty's fanout limit of 8, split into groups of nearby loads
set split 0
foreach net [clock_nets] {
  set loads [clock_loads $net]
  if {[llength $loads] <= 8} continue
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend placed [list $iterm $x $y]
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set placed [lsort -integer -index 2 $placed]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set start 0} {$start < [llength $placed]} {incr start $size} {
    set group [lrange $placed $start [expr {$start + $size - 1}]]
    set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group {sta_pin [lindex $load 0]}] \
      -location [list $x $y] -buffer_name clock_split_$split -net_name clock_split_net_$split
    incr split
  }
}
puts "split $split clock leaves"
refresh

# Delay strings against the tree's floor. The builder balances its subtrees on its own estimates, which do
# not see the repeaters that repair_clock_nets puts on long clock wires afterwards. On the base at commit
# 99e6980 the 36 registers with no string above them (u_fdi's output registers, whose gate and registers
# stand on both sides of a macro row) arrived about 1.2 ns before the rest, which carried 1.56 ns of
# strings on average, and the balance rounds then padded those 36 by up to 1.4 ns to the others' level
# (clk's mean 4.98 ns at slow). Each string member, from the root down, is taken out while the latest
# register below it stays at or after the latest register without a string above it, at both corners;
# the balance rounds below then bring the early branches up to the new level.
proc under_string {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

set arrivals [register_arrivals]
array unset below_cache
set floor_slow 0.0
set floor_fast 0.0
set free 0
dict for {iterm pair} $arrivals {
  if {[under_string $iterm]} continue
  set floor_slow [expr {max($floor_slow, [lindex $pair 0])}]
  set floor_fast [expr {max($floor_fast, [lindex $pair 1])}]
  incr free
}
if {!$free} { error "every clk register has a delay string above it, so the tree has no floor" }
set members {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_*_clk [$inst getName]]} continue
  lappend members [list $inst [lindex [arrival [get_pins [$inst getName]/A]] 0]]
}
set trimmed 0
foreach entry [lsort -real -index 1 $members] {
  set inst [lindex $entry 0]
  set name [$inst getName]
  lassign [arrival [get_pins $name/A]] in_slow in_fast
  lassign [arrival [get_pins $name/X]] out_slow out_fast
  set step_slow [expr {$out_slow - $in_slow}]
  set step_fast [expr {$out_fast - $in_fast}]
  set below [registers_below $inst]
  if {![llength $below]} continue
  set latest_slow 0.0
  set latest_fast 0.0
  foreach pin $below {
    lassign [dict get $arrivals $pin] slow fast
    set latest_slow [expr {max($latest_slow, $slow)}]
    set latest_fast [expr {max($latest_fast, $fast)}]
  }
  if {$latest_slow - $step_slow < $floor_slow || $latest_fast - $step_fast < $floor_fast} continue
  foreach pin $below {
    lassign [dict get $arrivals $pin] slow fast
    dict set arrivals $pin [list [expr {$slow - $step_slow}] [expr {$fast - $step_fast}]]
  }
  bypass_buffer $inst
  incr trimmed
}
puts [format "%d registers without a delay string, latest at %.3f / %.3f ns; %d of %d string members taken out" \
  $free $floor_slow $floor_fast $trimmed [llength $members]]
refresh

# clock tree as nets and their loads, through buffers and gates, with the slow arrival at every register below
proc is_tree_cell {inst} {
  string match {sg13g2_[bs][ul][fg]*} [[$inst getMaster] getName]
}

proc span {net} {
  global spans
  if {[dict exists $spans $net]} { return [dict get $spans $net] }
  set low 1e9
  set high -1e9
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lassign [span [$output getNet]] below_low below_high
    } else {
      set below_low [lindex [arrival [sta_pin $iterm]] 0]
      set below_high $below_low
    }
    set low [expr {min($low, $below_low)}]
    set high [expr {max($high, $below_high)}]
  }
  dict set spans $net [list $low $high]
  return [list $low $high]
}

# skew balance: a branch whose latest register is early gets buffers ahead of its driver, as high in the
# tree as possible, so that the gated branches (gate and local tree) and the plain ones end level
proc percentile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {int($fraction * ([llength $values] - 1))}]
}

proc pad {net target} {
  global padded dbu
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    set tree [expr {[is_tree_cell $inst] && $output ne "NULL" && [$output getNet] ne "NULL"}]
    set high [expr {$tree ? [lindex [span [$output getNet]] 1] : [lindex [arrival [sta_pin $iterm]] 0]}]
    set count [expr {min(6, int(($target - $high) / 0.18))}]
    if {$count > 0} {
      lassign [$inst getLocation] x y
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [sta_pin $iterm] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_pad_$padded -net_name clock_pad_net_$padded
        incr padded
      }
    } elseif {$tree} {
      pad [$output getNet] $target
    }
  }
}

# both trees: s_axi_aclk's port registers must lie within the port-skew bar of their mean as well
set padded 0
foreach clock {clk s_axi_aclk} {
  for {set round 0} {$round < 12} {incr round} {
    set spans {}
    set late {}
    foreach pin [register_clock_pins $clock] { lappend late [lindex [arrival $pin] 0] }
    set target [percentile $late 0.9]
    set before $padded
    pad [[$block findBTerm $clock] getNet] $target
    puts [format "%s balance round %d: target %.3f ns, %d buffers" $clock $round $target [expr {$padded - $before}]]
    refresh
    if {$padded == $before} break
  }
}

# each SRAM hangs by a tap buffer on the ungated net whose arrival, with the tap and its wire, comes
# nearest to its registers' mean less the advance; buffers at the pin make up what is left
set taps {}
set tap_nets [ungated_nets [[$block findBTerm clk] getNet]]
foreach name [lsort [dict keys $banks]] {
  lassign [dict get $banks $name] inst net registers
  set pins [get_pins [lmap register $registers {string cat $register /CLK}]]
  set target [expr {[lindex [mean_arrival $pins] 0] - $sram_advance}]
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  lassign [tap_choice $target $pin_x $pin_y 0.0] best estimate x y
  set tap clock_tap_[string map {. _} $name]
  $clock_pin connect $best
  estimate_parasitics -placement
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin $clock_pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $tap -net_name ${tap}_net
  # a far pin gets a second buffer beside it, so that the macro's clock edge stays sharp after routing
  if {abs($x - $pin_x) + abs($y - $pin_y) > 250 * $dbu} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin $clock_pin] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name clock_sram_pin_[string map {. _} $name] -net_name clock_sram_pin_net_[string map {. _} $name]
  }
  dict set taps $name [list $target $pin_x $pin_y $estimate]
}
refresh

# a tap that came out late moves up the tree, by the error of the first guess
foreach name [dict keys $taps] {
  lassign [dict get $taps $name] target pin_x pin_y estimate
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  set late [expr {[lindex [arrival [sta_pin $clock_pin]] 0] - $target}]
  if {$late < 0.1} continue
  set bias [expr {[lindex [arrival [sta_pin $clock_pin]] 0] - $estimate}]
  lassign [tap_choice $target $pin_x $pin_y $bias] best estimate x y
  set tap [sram_tap $name]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $best
  $tap setLocation $x $y
  puts [format "tap of %s was %.3f ns late, moved to %s" $name $late [$best getName]]
}
refresh

foreach name [dict keys $taps] {
  lassign [dict get $taps $name] target pin_x pin_y
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  for {set added 0} {$added < 8} {incr added} {
    if {[lindex [arrival [sta_pin $clock_pin]] 0] >= $target - 0.1} break
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta_pin $clock_pin] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name clock_tap_delay_[string map {. _} $name]_$added
    refresh
  }
}

# s_axi_aclk's root delay: a chain of buffers at the port, its length chosen from one buffer's step so that
# the registers' mean comes nearest clk's at both corners
proc corner_means {clock} { mean_arrival [register_clock_pins $clock] }
set core [corner_means clk]
set axi [corner_means s_axi_aclk]
set port_net [[$block findBTerm s_axi_aclk] getNet]
lassign [[$block findBTerm s_axi_aclk] getFirstPinLocation] - root_x root_y
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) - 20.0}]]
set delay_net [get_nets [$port_net getName]]
insert_buffer -buffer_cell sg13g2_buf_4 -net $delay_net -location $root_location -buffer_name axi_root_delay_0
refresh
set step [corner_means s_axi_aclk]
set best_count 1
set best_miss 1e9
for {set count 1} {$count <= 40} {incr count} {
  set miss 0.0
  foreach corner {0 1} {
    set per_buffer [expr {[lindex $step $corner] - [lindex $axi $corner]}]
    set offset [expr {[lindex $axi $corner] + $count * $per_buffer - [lindex $core $corner]}]
    set miss [expr {max($miss, abs($offset))}]
  }
  if {$miss < $best_miss} { set best_miss $miss; set best_count $count }
}
for {set count 1} {$count < $best_count} {incr count} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net $delay_net -location $root_location -buffer_name axi_root_delay_$count
}

detailed_placement
check_placement -verbose
refresh

# clock tree figures
set core [corner_means clk]
foreach clock {clk s_axi_aclk} {
  set pins [register_clock_pins $clock]
  foreach corner {slow fast} index {0 1} {
    set times [lmap pin $pins {lindex [arrival $pin] $index}]
    puts $report [format "%-10s %-4s registers %5d  insertion mean %.3f  min %.3f  max %.3f  skew %.3f ns" $clock $corner \
      [llength $times] [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}
set axi [corner_means s_axi_aclk]
foreach corner {slow fast} index {0 1} {
  puts $report [format "s_axi_aclk offset from clk mean at %s: %+.3f ns (root delay of %d buffers)" $corner \
    [expr {[lindex $axi $index] - [lindex $core $index]}] $best_count]
}
puts $report "\nmacro                          bank registers  arrival slow / fast  bank mean slow / fast  advance slow / fast"
foreach name [lsort [dict keys $banks]] {
  lassign [dict get $banks $name] inst net registers
  lassign [arrival [get_pins $name/A_CLK]] macro_slow macro_fast
  lassign [mean_arrival [get_pins [lmap register $registers {string cat $register /CLK}]]] mean_slow mean_fast
  puts $report [format "%-32s %4d  %7.3f %7.3f  %7.3f %7.3f  %7.3f %7.3f" $name [llength $registers] \
    $macro_slow $macro_fast $mean_slow $mean_fast [expr {$mean_slow - $macro_slow}] [expr {$mean_fast - $macro_fast}]]
}
set widest 0
foreach net [clock_nets] { set widest [expr {max($widest, [llength [clock_loads $net]])}] }
puts $report "\nwidest clock net fanout: $widest, split leaves: $split, balance buffers: $padded"
close $report

read_sdc constraints/func.sdc
estimate_parasitics -placement
write_stage 10_cts
