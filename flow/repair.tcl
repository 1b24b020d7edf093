source flow/common.tcl
read_stage 7_global_place
corner_wire_rc {"" 1.12}

# synthesis leaves one tie cell of each kind: one per pin first, then one for up to eight pins (the
# Liberty's default fanout limit) whose ties stand within 40 um, about four rows or a tenth of a channel
# (share_tie_cells in flow/common.tcl); 2,228 tie cells in the base before (runs/rebuild_07.rst)
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
share_tie_cells sg13g2_tielo L_LO 8 40
share_tie_cells sg13g2_tiehi L_HI 8 40
set max_wire [repeater_distance]
puts "repeater distance $max_wire um"

# scan_en and scan_mode are free while the nets are repaired, because a constant net gets no buffer tree
# and both switch in scan shift; timing is then repaired in functional mode
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Fanout trees: design repair met the Liberty's fanout limit of 8 with about 5.5 loads a buffer (5,483
# buffers on 933 nets where full groups need 4,025, base at commit 3d56035). Each net with more than eight
# loads keeps its loads nearest the driver and passes the rest, split by place in halves along the wider
# side, in groups of eight to buffers at the groups' centres, as few as leave the driver eight loads. A
# driver left with more than eight is split again one level up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net_names [lmap net [sta::find_all_clk_nets] {$net getName}]

proc split_places {loads groups} {
  if {$groups == 1} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set first_groups [expr {$groups / 2}]
  set first [expr {8 * $first_groups}]
  concat [split_places [lrange $loads 0 [expr {$first - 1}]] $first_groups] \
    [split_places [lrange $loads $first end] [expr {$groups - $first_groups}]]
}

set fanout_groups 0
set fanout_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] in $clock_net_names} continue
  if {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set first 1
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    if {[llength $loads] <= 8} break
    if {$first} { incr fanout_nets; set first 0 }
    set groups [expr {min(([llength $loads] - 8 + 6) / 7, [llength $loads] / 8)}]
    set loads [lrange [lsort -integer -index 3 $loads] end-[expr {8 * $groups - 1}] end]
    foreach group [split_places $loads $groups] {
      set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
      set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
      set pins [lmap load $group {set iterm [lindex $load 0]; get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins -location [list $x $y] \
        -buffer_name fanout_group_$fanout_groups -net_name fanout_group_net_$fanout_groups
      incr fanout_groups
    }
  }
}
puts "fanout groups: $fanout_groups buffers on $fanout_nets nets"

estimate_parasitics -placement
repair_design -slew_margin 10 -max_wire_length $max_wire
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
if {[remove_buffer_chains 8_repair]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
}

# timing repair can leave a slow edge behind where it moved a driver
repair_design -slew_margin 10 -max_wire_length $max_wire
detailed_placement

# supplies of the new tie cells and buffers
global_connect

write_stage 8_repair
