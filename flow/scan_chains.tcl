set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height 40.0

# clock domain of each scan flop, traced from its clock port through gates and buffers
set domain {}
foreach port {clk s_axi_aclk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { dict set domain [$inst getName] $port }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
}
set flops [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
foreach inst $flops {
  if {![dict exists $domain [$inst getName]]} { error "scan flop [$inst getName] is on neither clock" }
}

# a synchronizer's first stage is stitched straight into its second, so that no chain ends on it and
# its output feeds nothing but the next stage
set follower {}
foreach inst $flops {
  if {![string match {*.stage_1$*} [$inst getName]]} continue
  set second ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} { set second [$iterm getInst] }
  }
  if {$second eq ""} { error "no second stage after [$inst getName]" }
  dict set follower [$inst getName] $second
}
set seconds [lmap inst [dict values $follower] {$inst getName}]

# units in serpentine order: bands from north to south, alternately east and west
set units {}
foreach inst $flops {
  if {[$inst getName] in $seconds} continue
  lassign [$inst getLocation] x y
  set band [expr {int(floor($y / double($dbu) / $band_height))}]
  set key [expr {$band % 2 ? -$x : $x}]
  set members [list $inst]
  if {[dict exists $follower [$inst getName]]} { lappend members [dict get $follower [$inst getName]] }
  lappend units [list [dict get $domain [$inst getName]] [expr {-$band}] $key $members]
}
set units [lsort -integer -index 2 $units]
set units [lsort -integer -index 1 $units]

# chains of each domain, sized in proportion and cut from its serpentine
set chains {}
set axi_units [lsearch -all -inline -index 0 $units s_axi_aclk]
set core_units [lsearch -all -inline -index 0 $units clk]
set axi_chains [expr {max(1, round($chain_count * [llength $axi_units] / double([llength $units])))}]
foreach group [list $core_units $axi_units] count [list [expr {$chain_count - $axi_chains}] $axi_chains] {
  set members [concat {*}[lmap unit $group {lindex $unit 3}]]
  set length [expr {int(ceil([llength $members] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lrange $members [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    if {[string match {*.stage_1$*} [[lindex $chain end] getName]]} {
      error "chain $index ends on a synchronizer's first stage"
    }
    lappend chains $chain
  }
}

# stitch: scan_in to the first flop, each output to the next scan input, the last output to scan_out,
# which leaves the tie cell that held it low
set report [open $build/reports/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst [lindex $chains $index] {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[string map {\\ "" . _ \[ _ \] _ $ _} [$inst getName]]"]
      $output connect $previous
    }
    puts $report "$index $position [string map {\\ ""} [$inst getName]]"
    incr position
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  set loads [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads] && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tied
  } else {
    # the tie still drives other pins: its net gives up the port's name, which a netlist would
    # otherwise join with the chain's last output
    $tied rename "scan_out_tie_$index"
  }
  $port connect $previous
}
close $report

set summary [lmap chain $chains {llength $chain}]
puts "scan chains: [llength $flops] flops, lengths $summary"
