source flow/common.tcl
read_stage 2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# starting area: the scan-inserted cells and the macros, before any repair buffer
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# both outlines share the base height, and the reduced one gives up width in the west stripe
set row_height 3.78
set site_width 0.48
set utilization [dict get $settings utilization $outline]
set base_area [expr {($cell_area + $macro_area) / [dict get $settings utilization base]}]
set core_height [expr {ceil(sqrt($base_area * [dict get $settings aspect]) / $row_height) * $row_height}]
set core_width [expr {ceil(($cell_area + $macro_area) / $utilization / $core_height / $site_width) * $site_width}]

lassign [dict get $settings core_margin_um] margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' own grid, which the kit's defaults miss
foreach layer [dict get $settings layers signal] {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

set report [open $build/reports/floorplan.txt w]
puts $report [format "outline %s utilization %.3f" $outline $utilization]
puts $report [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
close $report

write_stage 3_floorplan
