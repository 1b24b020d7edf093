source flow/common.tcl
read_built_stage 12_shift
source flow/clock_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# signals on Metal2 to Metal5, never on the top metals, and clocks on Metal4 and Metal5, as their wires were
# estimated since the tree. Crowding Metal2 and Metal3 slows detailed routing most, so those keep the largest
# share of their tracks in reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The clock tree's inner nets keep twice the default spacing on Metal4 and Metal5, where they run. At the
# default spacing the clock nets that cross a macro row took their neighbours' coupling: in the trial on
# rebuild_04's databases such a 1.3 mm net read 0.35 pF at slow once routed, against 0.27 pF for a 1.5 mm
# net of the root chain, and the latest registers' clock grew by up to 0.54 ns from the global routes to the
# routed database while the median grew by 0.07 ns (runs/rebuild_05.rst). The rule goes on every net of the
# clock network whose loads are all buffers and clock gates, the long-wire buffers' nets too; the leaf nets,
# which are short and most of the clock's wire, keep the default, since with the rule on every clock net
# the global routes overflowed in 31 places among the leaf nets north of the array. Clock nets made later in
# this stage take the rule when made.
create_ndr -name clock_spacing -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} -width *1
set clock_rule [$block findNonDefaultRule clock_spacing]
proc inner_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
set ruled 0
foreach net [sta::find_all_clk_nets] {
  if {[inner_clock_net $net]} {
    $net setNonDefaultRule $clock_rule
    incr ruled
  }
}
puts "inner clock nets with double spacing on Metal4 and Metal5: $ruled"
if {!$ruled} { error "no clock net took the spacing rule" }

proc overflow_markers {report} {
  if {![file exists $report]} { return 0 }
  llength [regexp -all -inline {violation type} [read [open $report]]]
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
set overflow [overflow_markers $build/reports/congestion.rpt]
estimate_parasitics -global_routing
report_figures 13_global_route "overflow markers $overflow"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $build/reports/timing_global_route_start.txt
if {$overflow} {
  write_db $build/13_global_route_failed.odb
  error "global routing left $overflow congested places, see $build/reports/congestion.rpt"
}

# ---------------------------------------------------------------------------------------------------------
# Clock tuning on the global routes. The tree stage chose the SRAM taps and the s_axi_aclk root delay from
# placement estimates; routed, half the SRAM clocks left their window (runs/route_base_01.rst). Here each is
# measured again on the global routes, without derates, and corrected in one step, since the routes can
# only be estimated again once the new cells are legal: an early SRAM clock gets delay buffers at its pin, a
# late one loses the tree stage's pin delays or moves its tap up the tree, and the s_axi_aclk root chain
# gains or loses buffers. A buffer's step is measured on the balance buffers already in the tree. The result
# is measured again after the repair below.
set sram_target 1.2
set sram_window {1.05 1.5}
set sram_fast_floor 0.45
set report [open $build/reports/clock_tune.txt w]

proc refresh_routes {} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  estimate_parasitics -global_routing
}


# mean delay of a buffer, slow and fast, over those whose names match
proc buffer_step {pattern} {
  global block
  set slow {}
  set fast {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [arrival [get_pins [$inst getName]/A]] in_slow in_fast
    lassign [arrival [get_pins [$inst getName]/X]] out_slow out_fast
    lappend slow [expr {$out_slow - $in_slow}]
    lappend fast [expr {$out_fast - $in_fast}]
    if {[llength $slow] >= 50} break
  }
  if {![llength $slow]} { error "no buffer matches $pattern" }
  list [expr {[::tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[::tcl::mathop::+ {*}$fast] / [llength $fast]}]
}

# a buffer put ahead of the given loads of a clock net, in odb alone so that no legalizer runs before the
# incremental routing has started
proc add_clock_buffer {loads master name x y} {
  global block dbu
  set net [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  if {[inner_clock_net $output]} { $output setNonDefaultRule $::clock_rule }
  return $inst
}

# the delay buffers that the tree stage put at an SRAM clock pin, nearest the pin first
proc pin_delays {name} {
  global block
  set found {}
  set net [[[$block findInst $name] findITerm A_CLK] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_tap_delay_* [$driver getName]]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}



# clk's late registers first, in a round of their own, so that the SRAM tuning below measures the result
refresh_routes
global_route -start_incremental
set trim_moves_delay 1
lassign [buffer_step clock_pad_*] pad_step_slow pad_step_fast
set moved_pads 0
set moved_cells 0
trim_late_registers 0.45 0.20
puts $report "  $moved_cells delay cells moved below the branches without a late register, with $moved_pads buf_1"
if {$moved_pads} { detailed_placement }
global_route -end_incremental -congestion_report_file $build/reports/congestion_trim.rpt
refresh_routes
set arrivals [register_arrivals]
puts $report [format "  after the round: spread %.3f / %.3f ns" \
  [expr {[percentile [lmap {pin pair} $arrivals {lindex $pair 0}] 1] - [percentile [lmap {pin pair} $arrivals {lindex $pair 0}] 0]}] \
  [expr {[percentile [lmap {pin pair} $arrivals {lindex $pair 1}] 1] - [percentile [lmap {pin pair} $arrivals {lindex $pair 1}] 0]}]]

refresh_routes
set banks [sram_banks]
global_route -start_incremental
set tap_nets [ungated_nets [[$block findBTerm clk] getNet]]
lassign [buffer_step clock_pad_*] pad_slow pad_fast
if {[catch {buffer_step clock_tap_delay_*} tap_step]} { set tap_step [list $pad_slow $pad_fast] }
lassign [buffer_step axi_root_delay_*] axi_slow axi_fast
puts $report [format "buffer steps, slow / fast: buf_1 %.3f / %.3f, pin delay %.3f / %.3f, s_axi_aclk root %.3f / %.3f ns" \
  $pad_slow $pad_fast {*}$tap_step $axi_slow $axi_fast]
report_clock_windows "on the global routes, before tuning"

foreach name [lsort [dict keys $banks]] {
  lassign [bank_advance $name] slow fast
  set clock_pin [[$block findInst $name] findITerm A_CLK]
  lassign [$clock_pin getAvgXY] - pin_x pin_y
  if {$slow > [lindex $sram_window 1]} {
    # early: buf_1 at the pin, as many as bring the slow advance to the target, keeping the fast floor
    set count [expr {int(round(($slow - $sram_target) / $pad_slow))}]
    set count [expr {min($count, int(floor(($fast - $sram_fast_floor) / $pad_fast)), 8)}]
    for {set index 0} {$index < $count} {incr index} {
      add_clock_buffer [list $clock_pin] sg13g2_buf_1 clock_tune_[string map {. _} $name]_$index $pin_x $pin_y
    }
    if {$count > 0} {
      puts $report "$name: early, $count buffers added at the pin"
    } else {
      puts $report "$name: early at slow, kept, since a buffer would take the fast corner under its floor"
    }
  } elseif {$slow < [lindex $sram_window 0]} {
    # late: the tree stage's pin delays go first, then the tap moves up the tree
    set removed 0
    foreach delay [pin_delays $name] {
      if {$slow >= $sram_target - 0.05} break
      bypass_buffer $delay
      set slow [expr {$slow + [lindex $tap_step 0]}]
      incr removed
    }
    set action "late, $removed pin delays removed"
    if {$slow < [lindex $sram_window 0]} {
      set tap [sram_tap $name]
      set tap_input [[$tap findITerm A] getNet]
      set pin_arrival [expr {[lindex [arrival [sta_pin $clock_pin]] 0] - $removed * [lindex $tap_step 0]}]
      lassign [$tap getLocation] tap_x tap_y
      set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu) / 1000.0}]
      set bias [expr {$pin_arrival - ([net_arrival $tap_input] + 0.2 + 0.1 * $distance)}]
      lassign [tap_choice [expr {$pin_arrival - ($sram_target - $slow)}] $pin_x $pin_y $bias] best estimate x y
      if {$best ne "" && $best ne $tap_input} {
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $best
        append action ", tap moved to [$best getName]"
      }
    }
    puts $report "$name: $action"
  }
}

# s_axi_aclk against clk's mean: the root chain of buf_4 at the port grows or shrinks to the nearest step,
# judged at both corners
lassign [axi_offset] offset_slow offset_fast
set best_change 0
set best_miss [expr {max(abs($offset_slow), abs($offset_fast))}]
for {set change -12} {$change <= 12} {incr change} {
  set miss [expr {max(abs($offset_slow + $change * $axi_slow), abs($offset_fast + $change * $axi_fast))}]
  if {$miss < $best_miss - 0.02} { set best_miss $miss; set best_change $change }
}
set chain {}
foreach inst [$block getInsts] {
  if {[string match axi_root_delay_* [$inst getName]]} { lappend chain [$inst getName] }
}
set chain [lsort -dictionary $chain]
set port_net [[$block findBTerm s_axi_aclk] getNet]
lassign [[$block findBTerm s_axi_aclk] getFirstPinLocation] - root_x root_y
if {$best_change < 0} {
  foreach name [lrange $chain end-[expr {-$best_change - 1}] end] { bypass_buffer [$block findInst $name] }
} else {
  for {set index 0} {$index < $best_change} {incr index} {
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    add_clock_buffer $loads sg13g2_buf_4 axi_root_tune_$index $root_x [expr {$root_y - 20 * $dbu}]
  }
}
puts $report "s_axi_aclk root chain: $best_change buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_tune.rpt

close $report

# the routes and the tuned clocks go to a database of their own: timing repair starts from it in a fresh
# session, since these odb edits leave the estimator with nets that no repair may follow (EST-0104)
read_sdc constraints/func.sdc
global_connect
write_stage 13_global_route
