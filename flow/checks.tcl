source flow/common.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
read_db $build/$stage.odb
read_slow_corner
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# every endpoint has a constraint
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops > $build/reports/check_setup_$mode.txt
if {[file size $build/reports/check_setup_$mode.txt] > 0} {
  lappend problems "check_setup in $mode mode: [lindex [split [read [open $build/reports/check_setup_$mode.txt]] \n] 0]"
}

# macros fixed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "[$inst getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { lappend problems "[$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and each net one connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} { lappend problems "$open supply pins are on no net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend problems "grid $net: $message" }
}

set report [open $build/reports/checks_${stage}_$mode.txt w]
puts $report [format "$mode mode, before repair: wns %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
foreach problem $problems { puts $report "FAIL: $problem" }
close $report
if {[llength $problems]} { error [join $problems \n] }
