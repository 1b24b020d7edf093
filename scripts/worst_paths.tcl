# Worst paths of one corner of a routed database, one corner a session (with two corners loaded the fast
# view can take the slow corner's generated delays). For each path: start and end point, slack, the clock's
# arrival at the launching and at the capturing register, and where both ends stand (um from the die's
# lower left corner, with the floorplan region).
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

proc where {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[regexp {^(.*)/[^/]+$} $name - inst_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      return [format "(%.1f, %.1f) %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [region $x $y]]
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    lassign [$bterm getFirstPinLocation] - x y
    return [format "(%.1f, %.1f) port" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return "(no location)"
}

set out [open $::env(OUT) w]
set ends [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { error "no timing paths found" }
puts $out [format "# %s, %s corner, %s paths (%s), %d worst endpoints, read with %s" $stage $corner $check \
  [expr {$check eq "max" ? "setup" : "hold"}] $count [file tail $spef]]
puts $out "slack_ns\tlaunch_clock_ns\tcapture_clock_ns\tstart\tstart_location\tend\tend_location"
foreach end $ends {
  set path [$end path]
  set pins [$path pins]
  set start [lindex $pins 0]
  set finish [$end pin]
  puts $out [format "%.3f\t%.3f\t%.3f\t%s\t%s\t%s\t%s" [expr {1e9 * [$end slack]}] \
    [expr {1e9 * [$end source_clk_latency]}] [expr {1e9 * [$end target_clk_delay]}] \
    [get_full_name $start] [where $start] [get_full_name $finish] [where $finish]]
}
close $out
