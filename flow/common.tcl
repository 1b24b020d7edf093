package require json

set design busselton_mer
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set settings [json::json2dict [read [open flow/floorplan.json]]]
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
set_thread_count $::env(THREADS)
file mkdir $build/reports

set macro_sizes {2048x64 1024x64 1024x16 256x16}
set macro_lefs [lmap size $macro_sizes {string cat $kit/sg13g2_sram/lef/RM_IHPSG13_1P_ $size _c2_bm_bist.lef}]

# The SRAM pins' own limits (0.595 ns of slew on inputs, 64 fF on outputs at slow) were met on estimates
# at placement and broken after routing (runs/route_base_02.rst, runs/rebuild_01.rst), and design repair
# on the routed database left most output misses. The flow reads a run-time copy of each macro's Liberty
# whose pin limits are two thirds of the kit's, so that every repair keeps that margin; sign-off reads the
# kit's own views.
proc sram_liberty {size corner} {
  global kit build
  set name RM_IHPSG13_1P_${size}_c2_bm_bist_${corner}.lib
  set copy $build/liberty/$name
  if {![file exists $copy]} {
    file mkdir $build/liberty
    set lines {}
    foreach line [split [read [open $kit/sg13g2_sram/lib/$name]] "\n"] {
      if {[regexp {^(\s*max_(?:transition|capacitance)\s*:\s*)"?([0-9.]+)"?\s*;} $line - head value]} {
        set line [format {%s"%.4f" ;} $head [expr {$value * 2.0 / 3.0}]]
      }
      lappend lines $line
    }
    set file [open $copy.[pid] w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

# slow corner only: placement repair closes setup, hold waits for the tree
proc read_slow_corner {} {
  global kit macro_sizes
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach size $macro_sizes {
    read_liberty [sram_liberty $size slow_1p08V_125C]
  }
}

# wire parasitics for estimates: the platform's layer values, with the capacitance scaled as the sign-off
# corners scale the extracted one (1.12 at the slow corner, 0.88 at the fast); resistance is left nominal.
# Signals on Metal2 to Metal5, clock wires on Metal4 and Metal5 from the tree on.
proc corner_wire_rc {corners {clock_layers {}}} {
  global platform
  set lines [split [read [open $platform/setRC.tcl]] "\n"]
  foreach {corner factor} $corners {
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line - command words]} continue
      set kind [lindex $words 0]
      if {$command eq "set_wire_rc"} { set words [lrange $words 1 end] }
      if {$command eq "set_wire_rc" && $kind eq "-clock" && [llength $clock_layers]} continue
      if {[dict exists $words -capacitance]} {
        dict set words -capacitance [expr {[dict get $words -capacitance] * $factor}]
      }
      if {$command eq "set_wire_rc"} {
        set_wire_rc $kind {*}$words {*}$scope
      } else {
        set_layer_rc {*}$words {*}$scope
      }
    }
    if {[llength $clock_layers]} { set_wire_rc -clock -layers $clock_layers {*}$scope }
  }
  set_routing_layers -signal Metal2-Metal5
}

# the extracted SPEF for each corner, its capacitance unit scaled as for the wire estimates above
proc write_corner_spefs {stem} {
  set text [read [open $stem.spef]]
  foreach {corner factor} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled]} { error "$stem.spef has no C_UNIT of 1 PF" }
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
  read_slow_corner
  read_sdc $build/$name.sdc
}

# from the tree on: slow and fast together, wires estimated on the placement or the global routes,
# and the mode's own constraints read again so that port budgets follow the tree
proc read_both_corners {} {
  global kit macro_sizes
  define_corners slow fast
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach size $macro_sizes {
    read_liberty -corner slow [sram_liberty $size slow_1p08V_125C]
    read_liberty -corner fast [sram_liberty $size fast_1p32V_m55C]
  }
}

proc read_built_stage {name {mode func} {wires placement}} {
  global build platform
  read_db $build/$name.odb
  read_both_corners
  corner_wire_rc {slow 1.12 fast 0.88} {Metal4 Metal5}
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  estimate_parasitics -$wires
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
  write_sdc -no_timestamp $build/$name.sdc
}

# Setup repair can string single-fanout rebuffer cells in a row on a side path and later fail on that path:
# the reduced outline's placement repair left chains of 9 to 49 sg13g2_buf_1 (runs/reduced_01.rst), each
# path then carrying up to 4 ns of buffer delay. One buffer isolates a load, so a chain is delay only: chains
# of chain_limit or more go, and the repair runs again. The base's longest chain is 5 (rebuild_02) and
# stays; the limit is set between the two from those counts.
set chain_limit 6
proc buffer_chains {min_length} {
  set block [ord::get_db_block]
  set next [dict create]
  set previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]]} continue
    set load [[lindex $loads 0] getInst]
    if {[string match rebuffer* [$load getName]]} {
      dict set next $name [$load getName]
      dict set previous [$load getName] $name
    }
  }
  set chains {}
  dict for {head -} $next {
    if {[dict exists $previous $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= $min_length} { lappend chains $chain }
  }
  return $chains
}

# removes the chains and says how many cells went; remove_buffers with no name strips every buffer,
# the clock trees too, so it is called only with names that are all found
proc remove_buffer_chains {stage} {
  global build chain_limit
  set chains [buffer_chains $chain_limit]
  set names [concat {*}$chains]
  foreach name $names {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} { error "buffer chain cell $name not found" }
  }
  if {[llength $names]} { remove_buffers {*}$names }
  set line [format "%-12s removed %d rebuffer cells in %d chains of %d or more (lengths %s)" $stage \
    [llength $names] [llength $chains] $chain_limit [lsort -integer -decreasing [lmap chain $chains {llength $chain}]]]
  puts $line
  set file [open $build/reports/buffer_chains.txt a]
  puts $file $line
  close $file
  return [llength $names]
}

# figures after a stage, printed and kept in reports/figures.txt
proc report_figures {stage {extra ""}} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set line [format "%-12s setup wns %7.3f tns %9.3f (slow)  hold wns %7.3f (slow) %7.3f (fast) tns %8.3f (fast)  cell area %.0f um2" $stage \
    [expr {1e9 * [sta::worst_slack_scene slow max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
    [expr {1e9 * [sta::worst_slack_scene slow min]}] [expr {1e9 * [sta::worst_slack_scene fast min]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}] $area]
  if {$extra ne ""} { append line "  $extra" }
  puts $line
  set file [open $build/reports/figures.txt a]
  puts $file $line
  close $file
}

# Repeater distance: the longest wire that design repair leaves without a buffer, derived from the kit's
# slow Liberty and the platform's wire values by scripts/repeater_distance.py (the specification's table
# of repeater distances per layer). The flow takes the figure for sg13g2_buf_4 on the signal wire values
# with which its estimates time every net before routing (1,120 um; Metal2 alone would give 990 um and
# Metal3 1,360 um). The limit was 400 um before rebuild_08.
proc repeater_distance {} {
  set distance [exec python3 scripts/repeater_distance.py --distance {signal estimate} sg13g2_buf_4]
  if {![string is integer -strict $distance] || $distance < 100} {
    error "repeater distance not derived: '$distance'"
  }
  return $distance
}

# Tie cells: repair_tie_fanout puts one tie cell at each constant pin. One tie cell then serves up to
# max_loads pins (the Liberty's default_max_fanout) whose own ties stand within reach um of it (Manhattan,
# between the tie cells' origins, each next to its pin); the other ties go and their pins join the kept
# tie's net, and the kept tie moves to the middle of the ties it took over. A tie that drives a port, or
# a net with more than one load, is left as it is. Legalization follows in the stage.
proc share_tie_cells {master_name pin_name max_loads reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set items {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set out [$inst findITerm $pin_name]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap it [$net getITerms] {expr {$it ne $out ? $it : [continue]}}]
    if {[llength $loads] != 1} continue
    lassign [$inst getLocation] x y
    lappend items [list $x $y $inst $net [lindex $loads 0]]
  }
  set items [lsort -integer -index 0 $items]
  set count [llength $items]
  set used [lrepeat $count 0]
  set kept 0
  set removed 0
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $used $i]} continue
    lset used $i 1
    lassign [lindex $items $i] xi yi keeper keeper_net -
    # the nearest free ties within reach, up to max_loads pins in all
    set near {}
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] xj yj
      if {$xj - $xi > $reach} break
      if {[lindex $used $j]} continue
      set d [expr {abs($xj - $xi) + abs($yj - $yi)}]
      if {$d <= $reach} { lappend near [list $d $j] }
    }
    set members [list $i]
    foreach pair [lsort -integer -index 0 $near] {
      if {[llength $members] >= $max_loads} break
      lappend members [lindex $pair 1]
    }
    set sx 0
    set sy 0
    foreach j $members {
      lassign [lindex $items $j] xj yj inst net load
      set sx [expr {$sx + $xj}]
      set sy [expr {$sy + $yj}]
      if {$j == $i} continue
      lset used $j 1
      $load disconnect
      $load connect $keeper_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set n [llength $members]
    $keeper setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    incr kept
  }
  puts [format "tie cells %s: %d pins, %d tie cells kept, %d removed (up to %d pins within %g um)" \
    $master_name $count $kept $removed $max_loads $reach_um]
  return $removed
}
