# clock-tree helpers shared by the tree stage and the clock tuning at global route

proc arrival {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc mean_arrival {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [arrival $pin] late early
    set slow [expr {$slow + $late}]
    set fast [expr {$fast + $early}]
  }
  list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]
}

proc register_clock_pins {clock} {
  get_pins -quiet [all_registers -clock $clock -clock_pins -edge_triggered] -filter "name == CLK"
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} { lappend nets $net }
  }
  return $nets
}

# registers that feed and capture each SRAM, as the clock check counts them: name -> {inst clock-net registers}
proc sram_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $name / $pin}]]
    set pins [concat [get_fanin -to $inputs -startpoints_only -flat] \
      [get_fanout -from [get_pins -quiet $name/A_DOUT*] -endpoints_only -flat]]
    set registers {}
    foreach pin $pins {
      if {[catch {$pin instance} cell] || $cell eq "NULL" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
      dict set registers [get_full_name $cell] 1
    }
    dict set banks $name [list $inst [[$inst findITerm A_CLK] getNet] [dict keys $registers]]
  }
  return $banks
}

# nets of the ungated clk tree, from the root down through plain buffers
proc ungated_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [clock_loads [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return $nets
}

# an SRAM's tap: the first buffer above its clock pin that is neither a pin delay, a tuning buffer nor
# the buffer beside the pin
proc sram_tap {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm A_CLK]
  set net [$net getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match {clock_tap_delay_*} [$driver getName]] && ![string match {clock_tune_*} [$driver getName]]
        && ![string match {clock_sram_pin_*} [$driver getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  lindex [arrival [sta_pin $driver]] 0
}

proc tap_choice {target pin_x pin_y bias} {
  global tap_nets dbu
  set best ""
  set best_miss 1e9
  foreach candidate $tap_nets {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || [llength [clock_loads $candidate]] >= 8} continue
    # another SRAM's tap or pin delay serves that SRAM alone
    if {[string match {clock_[ts]*} [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) / 1000.0}]
    set estimate [expr {[net_arrival $candidate] + 0.2 + 0.1 * $distance + $bias}]
    set miss [expr {abs($estimate - $target) + 0.05 * $distance}]
    if {$miss < $best_miss} { set best [list $candidate $estimate $x $y]; set best_miss $miss }
  }
  return $best
}


# an SRAM clock ahead of its registers' mean arrival, slow and fast
proc bank_advance {name} {
  global banks
  lassign [dict get $banks $name] inst net registers
  lassign [mean_arrival [get_pins [lmap register $registers {string cat $register /CLK}]]] mean_slow mean_fast
  lassign [arrival [get_pins $name/A_CLK]] macro_slow macro_fast
  list [expr {$mean_slow - $macro_slow}] [expr {$mean_fast - $macro_fast}]
}

# s_axi_aclk's registers against clk's mean arrival, slow and fast
proc axi_offset {} {
  set core [mean_arrival [register_clock_pins clk]]
  set axi [mean_arrival [register_clock_pins s_axi_aclk]]
  list [expr {[lindex $axi 0] - [lindex $core 0]}] [expr {[lindex $axi 1] - [lindex $core 1]}]
}

proc report_clock_windows {title} {
  global banks report
  puts $report "\n$title: SRAM advance slow / fast (ns)"
  foreach name [lsort [dict keys $banks]] {
    puts $report [format "  %-28s %.3f / %.3f" $name {*}[bank_advance $name]]
  }
  puts $report [format "  s_axi_aclk offset from clk mean, slow / fast: %+.3f / %+.3f ns" {*}[axi_offset]]
}

# clk's register clock pins, with their slow and fast arrivals: database pin -> {slow fast}
# a buffer taken out of a clock net: its loads move to its input net
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc register_arrivals {} {
  set arrivals {}
  foreach pin [register_clock_pins clk] { dict set arrivals [sta::sta_to_db_pin $pin] [arrival $pin] }
  return $arrivals
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
}

# clk's register clock pins below an instance of the clock tree
proc registers_below {inst} {
  global below_cache arrivals
  set name [$inst getName]
  if {[info exists below_cache($name)]} { return $below_cache($name) }
  set found {}
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [clock_loads [$output getNet]] {
      if {[dict exists $arrivals $iterm]} {
        lappend found $iterm
      } elseif {![[[$iterm getInst] getMaster] isBlock]} {
        lappend found {*}[registers_below [$iterm getInst]]
      }
    }
  }
  set below_cache($name) $found
  return $found
}

# Late tail of clk's registers on the global routes. The tree stage balances on placement estimates; on the
# global routes of rebuild_02 two gated groups (u_tdi's symbol registers and 40 coefficient registers, 0.9%
# of all) stood 0.2 to 0.5 ns after the rest at slow, and the spread grew further once routed. Here the
# delay cells that the tree stage put above each late register (its balance buffers clock_pad_* and the
# builder's delaybuf_*) are taken out, nearest the register first, while every register below the cell
# stays at or above the median at both corners, until the register is inside the window. Each cell's step
# is its own delay on the global routes. The window is the clock plan's skew bar less the spread of each
# register's growth from the global routes to the routed database in rebuild_02 (1st to 99th percentile:
# 0.34 ns at slow, 0.19 ns at fast), measured from the 0.5th percentile (runs/rebuild_03.rst).
proc trim_late_registers {window_slow window_fast} {
  global block below_cache arrivals report
  array unset below_cache
  set arrivals [register_arrivals]
  set slow_values [lmap {pin pair} $arrivals {lindex $pair 0}]
  set fast_values [lmap {pin pair} $arrivals {lindex $pair 1}]
  set median_slow [percentile $slow_values 0.5]
  set median_fast [percentile $fast_values 0.5]
  set limit_slow [expr {[percentile $slow_values 0.005] + $window_slow}]
  set limit_fast [expr {[percentile $fast_values 0.005] + $window_fast}]
  puts $report [format "clk registers on the global routes: spread %.3f / %.3f ns; window up to %.3f / %.3f ns (median %.3f / %.3f)" \
    [expr {[percentile $slow_values 1] - [percentile $slow_values 0]}] [expr {[percentile $fast_values 1] - [percentile $fast_values 0]}] \
    $limit_slow $limit_fast $median_slow $median_fast]
  set late {}
  dict for {pin pair} $arrivals {
    lassign $pair slow fast
    set excess [expr {max($slow - $limit_slow, ($fast - $limit_fast) * $window_slow / $window_fast)}]
    if {$excess > 0} { lappend late [list $pin $excess] }
  }
  set removed 0
  set left 0
  foreach entry [lsort -real -decreasing -index 1 $late] {
    set pin [lindex $entry 0]
    set net [$pin getNet]
    while {$net ne "NULL"} {
      lassign [dict get $arrivals $pin] slow fast
      if {$slow <= $limit_slow && $fast <= $limit_fast} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set name [$inst getName]
      set input [$inst findITerm A]
      if {$input eq "NULL"} { set input [$inst findITerm CLK] }
      if {$input eq "NULL"} break
      set next [$input getNet]
      if {![string match clock_pad_* $name] && ![string match delaybuf_* $name]} { set net $next; continue }
      lassign [arrival [get_pins $name/A]] in_slow in_fast
      lassign [arrival [get_pins $name/X]] out_slow out_fast
      set step_slow [expr {$out_slow - $in_slow}]
      set step_fast [expr {$out_fast - $in_fast}]
      set below [registers_below $inst]
      set keep [expr {![llength $below]}]
      foreach other $below {
        lassign [dict get $arrivals $other] other_slow other_fast
        if {$other_slow - $step_slow < $median_slow || $other_fast - $step_fast < $median_fast} { set keep 1; break }
      }
      if {!$keep} {
        foreach other $below {
          lassign [dict get $arrivals $other] other_slow other_fast
          dict set arrivals $other [list [expr {$other_slow - $step_slow}] [expr {$other_fast - $step_fast}]]
        }
        bypass_buffer $inst
        incr removed
      } elseif {$::trim_moves_delay} {
        # the cell's delay moves below the branches that hold no late register: those keep their arrival,
        # and the late ones gain the cell's step
        set late_below {}
        foreach other $below {
          lassign [dict get $arrivals $other] other_slow other_fast
          if {$other_slow > $limit_slow || $other_fast > $limit_fast} { dict set late_below $other 1 }
        }
        set count [expr {max(1, round($step_slow / $::pad_step_slow))}]
        set plan [delay_plan [$inst getFirstOutput] $late_below $step_slow $step_fast $median_slow $median_fast]
        if {[llength $plan] && [llength $plan] <= 8} {
          foreach other $below {
            lassign [dict get $arrivals $other] other_slow other_fast
            dict set arrivals $other [list [expr {$other_slow - $step_slow}] [expr {$other_fast - $step_fast}]]
          }
          bypass_buffer $inst
          incr removed
          foreach iterm $plan {
            lassign [[$iterm getInst] getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
              add_clock_buffer [list $iterm] sg13g2_buf_1 clock_moved_$::moved_pads $x $y
              incr ::moved_pads
            }
            foreach other [registers_at $iterm] {
              lassign [dict get $arrivals $other] other_slow other_fast
              dict set arrivals $other [list [expr {$other_slow + $count * $::pad_step_slow}] \
                [expr {$other_fast + $count * $::pad_step_fast}]]
            }
          }
          incr ::moved_cells
        }
      }
      set net $next
    }
    lassign [dict get $arrivals $pin] slow fast
    if {$slow > $limit_slow || $fast > $limit_fast} { incr left }
  }
  set slow_values [lmap {pin pair} $arrivals {lindex $pair 0}]
  set fast_values [lmap {pin pair} $arrivals {lindex $pair 1}]
  puts $report [format "  %d late registers, %d delay cells taken out, %d registers left outside; predicted spread %.3f / %.3f ns" \
    [llength $late] $removed $left [expr {[percentile $slow_values 1] - [percentile $slow_values 0]}] \
    [expr {[percentile $fast_values 1] - [percentile $fast_values 0]}]]
  return $removed
}

# A string of single-load buffers in a clock tree (the builder's delay buffers above a branch) stands
# where its driver stands. The builder places such strings at points of its H-tree over the SRAM array,
# and each buffer of a string then goes to whichever edge of the macro row is nearer, so that the string
# crosses the row to and fro: in rebuild_03's reduced outline the clock of u_fdi.buffer_word crossed a
# 1.3 mm row three times between two branches in the same channel, and the base's tree carried 62 clock
# nets over 900 um (runs/rebuild_04.rst). Returns the number of buffers moved.
proc gather_buffer_strings {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![single_load_tree_buffer $inst]} continue
    # the top of a string: its driver is no single-load tree buffer
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [single_load_tree_buffer [$driver getInst]]} continue
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      set bterm [lindex [$input getBTerms] 0]
      if {$bterm eq ""} continue
      lassign [$bterm getFirstPinLocation] - x y
    }
    set member $inst
    while {[single_load_tree_buffer $member]} {
      $member setLocation $x $y
      incr moved
      set member [[lindex [clock_loads [[$member getFirstOutput] getNet]] 0] getInst]
    }
  }
  return $moved
}

proc single_load_tree_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  set net [$output getNet]
  expr {[$net getSigType] eq "CLOCK" && [llength [clock_loads $net]] == 1}
}

# register clock pins at or below a load pin of the clock tree
proc registers_at {iterm} {
  global arrivals
  if {[dict exists $arrivals $iterm]} { return [list $iterm] }
  if {[[[$iterm getInst] getMaster] isBlock]} { return {} }
  registers_below [$iterm getInst]
}

# Load pins below a tree cell's output whose subtrees hold no late register and some register that the
# cell's removal would take under the median: each gets the cell's delay back, a register that shares its
# leaf net with a late one at its own clock pin. Empty where no such set of pins exists.
proc delay_plan {output late_below step_slow step_fast median_slow median_fast} {
  global arrivals
  set plan {}
  foreach iterm [clock_loads [$output getNet]] {
    set regs [registers_at $iterm]
    set has_late 0
    set needs 0
    foreach other $regs {
      if {[dict exists $late_below $other]} { set has_late 1 }
      lassign [dict get $arrivals $other] other_slow other_fast
      if {$other_slow - $step_slow < $median_slow || $other_fast - $step_fast < $median_fast} { set needs 1 }
    }
    if {!$needs} continue
    if {!$has_late} { lappend plan $iterm; continue }
    if {[dict exists $arrivals $iterm]} { return {} }
    set below [delay_plan [[$iterm getInst] getFirstOutput] $late_below $step_slow $step_fast $median_slow $median_fast]
    if {![llength $below]} { return {} }
    lappend plan {*}$below
  }
  return $plan
}

# Clock power: the builder's delay strings are made of its root buffer (sg13g2_buf_16), and a string member
# whose one load is the next member, standing at the same point, drives no wire worth the name. At typical,
# sg13g2_buf_16 takes 0.143 pJ a cycle of internal energy against 0.019 pJ for sg13g2_buf_2, and at slow both
# give about 0.16 ns into a load of their own kind (the kit's Liberty), so such members become
# sg13g2_buf_2: the string keeps its delay and loses most of its power. The last member, which drives the
# string's wire onward, keeps its size.
proc shrink_string_buffers {{cell sg13g2_buf_2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set shrunk 0
  foreach inst [$block getInsts] {
    if {![single_load_tree_buffer $inst]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $cell || $master eq "sg13g2_buf_1"} continue
    set load [[lindex [clock_loads [[$inst getFirstOutput] getNet]] 0] getInst]
    if {![string match sg13g2_buf_* [[$load getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$load getLocation] lx ly
    if {abs($lx - $x) + abs($ly - $y) > 10 * $dbu} continue
    replace_cell [$inst getName] $lib_cell
    incr shrunk
  }
  return $shrunk
}

# Clock power: the builder takes its root buffer (sg13g2_buf_16) for most levels of the gated subtrees,
# where a level drives a few buffers over a short wire. A sg13g2_buf_16 whose net loads at most 0.15 pF
# (load pins from the kit's Liberty, wire from the net's half perimeter on Metal4 with the slow corner's
# 1.12, and a fifth more for the route) becomes sg13g2_buf_8: at that load sg13g2_buf_8 gives 0.08 ns of
# transition at typical, about half the sign-off bar, and 0.05 ns more delay at slow, for half the internal
# energy (0.072 against 0.143 pJ a cycle). Balancing follows, so the added delay is evened out.
proc downsize_light_clock_buffers {{limit_pf 0.15}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_ff {sg13g2_buf_1 2.12 sg13g2_buf_2 2.45 sg13g2_buf_4 3.46 sg13g2_buf_8 8.00 sg13g2_buf_16 15.92
    sg13g2_slgcp_1 4.61}
  set lib_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
  set resized 0
  foreach net [clock_nets] {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ne "sg13g2_buf_16"} continue
    set load 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend xs $x; lappend ys $y }
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { set load 1e9; break }
      set name [$master getName]
      set load [expr {$load + ([dict exists $pin_ff $name] ? [dict get $pin_ff $name] : 3.0) / 1000.0}]
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {$load + $hpwl * 1.665e-4 * 1.12 * 1.2}]
    if {$load > $limit_pf} continue
    replace_cell [$driver getName] $lib_cell
    incr resized
  }
  return $resized
}
