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
