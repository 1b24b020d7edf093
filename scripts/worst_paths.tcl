# Worst paths of one corner of a routed database, one corner a session (with two corners loaded the fast
# view can take the slow corner's generated delays). For each path: start and end point, slack, the clock's
# arrival at the launching and at the capturing register, and where both ends stand (um from the die's
# lower left corner, with the floorplan region). The launch arrival is the late one for setup and the early
# one for hold, the capture arrival the other, both without the derates' path pessimism removal.
#
#   BUILD_DIR=... OUTLINE=base CORNER=slow CHECK=max COUNT=3 OUT=file openroad -no_init -exit scripts/worst_paths.tcl
#
# The database is the stage's (final.odb), the extraction the flow's own for that corner (final_CORNER.spef),
# the constraints the functional mode's. CHECK max is setup, min hold; COUNT endpoints, one path each.
# SPEF=file reads another extraction of the same database instead (for a comparison of two extractions).
source flow/common.tcl
set corner $::env(CORNER)
set check $::env(CHECK)
set count $::env(COUNT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set views [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_db $build/$stage.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex $views 0].lib
foreach size $macro_sizes {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_[lindex $views 1].lib
}
set ::clock_tree_built 1
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/${stage}_$corner.spef"}]
if {![file exists $spef]} { error "no extraction $spef" }
read_spef $spef
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CRPR)]} { sta::set_crpr_enabled $::env(CRPR) }
puts "clock reconvergence pessimism removal: [sta::crpr_enabled]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the floorplan region of a point: the west stripe, a channel, or a macro row's band
proc region {x y} {
  global block dbu
  set inside {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] - 40 * $dbu && $y <= [$box yMax] + 40 * $dbu} {
      return "beside [$inst getName]"
    }
  }
  return "logic"
}

proc where {pin is_port} {
  global block dbu
  if {$is_port} {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm ne "NULL"} {
      lassign [$bterm getFirstPinLocation] - x y
      return [format "(%.1f, %.1f) port" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return "(port, no pin)"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  return [format "(%.1f, %.1f) %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [region $x $y]]
}

# the clock's arrival at a register's clock pin (late for setup, early for hold), or "-" for a port
proc clock_arrival {pin is_port check} {
  if {$is_port} { return "-" }
  set inst [get_cells -of_objects $pin]
  set clock_pins {}
  foreach candidate [get_pins -quiet -of_objects $inst] {
    if {[get_property $candidate is_clock]} { lappend clock_pins $candidate }
  }
  if {![llength $clock_pins]} { return "-" }
  set property [expr {$check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [format %.3f [get_property [lindex $clock_pins 0] $property]]
}

set out [open $::env(OUT) w]
set ends [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { error "no timing paths found" }
# the path ends are read into plain values first: a later arrival query may search again and free them
set rows {}
foreach end $ends {
  set pins [[$end path] pins]
  # the path's pins run from its end back to its start, clock network included: the start is the output of
  # the first register or SRAM on the way, else the path's first pin (an input port)
  set start [lindex $pins end]
  set end_cell [get_full_name [get_cells -quiet -of_objects [$end pin]]]
  foreach pin [lreverse $pins] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
    if {[get_full_name [get_cells -of_objects $pin]] eq $end_cell} break
    if {[regexp {^(sg13g2_(sdf|df|dl)|RM_IHPSG13)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set start $pin
      break
    }
  }
  lappend rows [list [expr {1e9 * [$end slack]}] [get_full_name $start] [get_full_name [$end pin]]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
puts $out [format "# %s, %s corner, %s paths (%s), %d worst endpoints over all path groups, read with %s" $stage $corner \
  $check [expr {$check eq "max" ? "setup" : "hold"}] $count [file tail $spef]]
puts $out "slack_ns\tlaunch_clock_ns\tcapture_clock_ns\tstart\tstart_location\tend\tend_location"
foreach row $rows {
  lassign $row slack start_name end_name
  set start [get_pins -quiet $start_name]
  set start_port [expr {![llength $start]}]
  if {$start_port} { set start [get_ports $start_name] }
  set finish [get_pins -quiet $end_name]
  set finish_port [expr {![llength $finish]}]
  if {$finish_port} { set finish [get_ports $end_name] }
  puts $out [format "%.3f\t%s\t%s\t%s\t%s\t%s\t%s" $slack \
    [clock_arrival $start $start_port $check] \
    [clock_arrival $finish $finish_port [expr {$check eq "max" ? "min" : "max"}]] \
    $start_name [where $start $start_port] $end_name [where $finish $finish_port]]
}
close $out
