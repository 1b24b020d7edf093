source flow/common.tcl

# the reduced outline starts from the base's database after scan stitching: its netlist and chains are
# kept, and placement, rows, tracks, keep-outs, pins and grid go, to be redone on the narrower core
if {$outline eq "reduced"} {
  set base $::env(BASE_DIR)
  read_db $base/7_global_place.odb
  read_slow_corner
  read_sdc $base/7_global_place.sdc
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set base_core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]

  foreach inst [$block getInsts] { $inst setPlacementStatus NONE }
  foreach row [$block getRows] { odb::dbRow_destroy $row }
  foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
  foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  }
  foreach rule [$block getGlobalConnects] { odb::dbGlobalConnect_destroy $rule }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
    odb::dbNet_destroy $net
  }

  # the base's synthesized netlist and chain order stand for this outline's own
  file copy -force $base/1_synth.v $build/1_synth.v
  file copy -force $base/reports/scan_chains.txt $build/reports/scan_chains.txt
} else {
  read_stage 2_scan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
}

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
if {$outline eq "reduced"} { set core_height $base_core_height }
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
