source flow/common.tcl
read_stage 4_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_uy [expr {[$die yMax] / double($dbu)}]
set pins [dict get $settings pins]

# bits of each listed port, most significant first
proc bits {names} {
  global block
  set found {}
  foreach name $names {
    set group {}
    foreach bterm [$block getBTerms] {
      set port [string map {\\ ""} [$bterm getName]]
      if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" $port -> - index]} {
        lappend group [list [expr {$index eq "" ? 0 : $index}] $port]
      }
    }
    if {![llength $group]} { error "no port $name" }
    foreach entry [lsort -integer -decreasing -index 0 $group] { lappend found [lindex $entry 1] }
  }
  return $found
}

# the reduced outline copies every pin of the base's stitched database, shape for shape, so that the
# west, north and south pins keep their coordinates on the narrower die
if {$outline eq "reduced"} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(BASE_DIR)/7_global_place.odb
  set base_block [[$base_db getChip] getBlock]
  set tech [[ord::get_db] getTech]
  set die_ux [$die xMax]
  foreach bterm [$block getBTerms] {
    set source [$base_block findBTerm [$bterm getName]]
    if {$source eq "NULL"} { error "port [$bterm getName] is not in the base outline" }
    foreach source_pin [$source getBPins] {
      set pin [odb::dbBPin_create $bterm]
      foreach box [$source_pin getBoxes] {
        if {[$box xMax] >= $die_ux} { error "pin [$bterm getName] of the base outline reaches the reduced die's east edge" }
        odb::dbBox_create $pin [$tech findLayer [[$box getTechLayer] getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $pin setPlacementStatus [$source_pin getPlacementStatus]
    }
  }
  odb::dbDatabase_destroy $base_db
} else {
  # west edge: carrier input from the north end down, cell output centred on channel 3
  set west_layer [dict get $pins west_layer]
  set pitch [dict get $pins west_pitch_um]
  set y [expr {round(($die_uy - 40.0) / 0.42) * 0.42}]
  foreach name [bits [dict get $pins west_north]] {
    place_pin -pin_name $name -layer $west_layer -location [list 0.4 $y] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }

  set lowest [expr {$die_uy * $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set lowest [expr {min($lowest, [[$inst getBBox] yMin])}] }
  }
  set output_bits [bits [dict get $pins west_south]]
  set channel_middle [expr {([[$block getCoreArea] yMin] + $lowest) / 2.0 / $dbu}]
  set y [expr {round(($channel_middle + ([llength $output_bits] - 1) * $pitch / 2.0) / 0.42) * 0.42}]
  foreach name $output_bits {
    place_pin -pin_name $name -layer $west_layer -location [list 0.4 $y] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }

  # north and south edges, west to east, inside the bound that the reduced outline keeps
  set edge_layer [dict get $pins edge_layer]
  set bound [dict get $pins bound_um]
  foreach side {north south} y [list $die_uy 0] {
    set x [expr {round([dict get $pins start_um] / 0.48) * 0.48}]
    foreach name [bits [dict get $pins $side]] {
      if {$x > $bound} { error "$side pin $name lands at $x um, beyond $bound um" }
      place_pin -pin_name $name -layer $edge_layer -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
      set x [expr {$x + [dict get $pins pitch_um]}]
    }
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

write_stage 5_pins
