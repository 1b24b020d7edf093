source flow/common.tcl
read_stage 3_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set halo [dict get $settings halo_um]
set pair_gap [dict get $settings pair_gap_um]
set column_gap [dict get $settings column_gap_um]

# macros by hierarchical path, whatever separator synthesis used
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {. /} [$inst getName]] $inst
  }
}
proc macro {path} {
  global macros
  if {![dict exists $macros $path]} { error "no macro $path in the netlist" }
  return [dict get $macros $path]
}
proc width {inst} { expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])} }
proc height {inst} { expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

set rows [dict get $settings rows]
set array_height 0.0
foreach row $rows {
  set array_height [expr {$array_height + [height [macro [lindex [dict get $row macros] 1]]]}]
}

# channel widths
# Each channel holds a register at every macro pin that faces it (address, data, mask and read registers)
# plus about as much logic again, spread along the array at the channel density. It also carries the
# buses that run west to the stripe (channel_bus_bits) on Metal3 and Metal5 at half their tracks. Channel 1
# has the pilot history (138 bits), both sums (267) and the symbol buffers' write bus and reads (267),
# about 600 in all. Channel 2 has the time-deinterleaver write bus (139) and six 16-bit read lanes, channel 3
# the same bus and three lanes. The wider of the two needs sets the minimum, halos come on top, and height
# left over in the core is divided in proportion to these minima.
set flop_area [expr {[[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getWidth] * [[[ord::get_db] findMaster sg13g2_sdfrbpq_1] getHeight] / double($dbu * $dbu)}]
set density [dict get $settings channel_density]
set bus_bits [dict get $settings channel_bus_bits]
set array_width [expr {3 * [width [macro [lindex [dict get [lindex $rows 0] macros] 1]]] + 2 * $column_gap}]
set facing {{0 1} {2 3} {4}}
set minimum {}
foreach rows_facing $facing bits $bus_bits {
  set pins 0
  foreach index $rows_facing {
    foreach path [dict get [lindex $rows $index] macros] {
      foreach iterm [[macro $path] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        incr pins
      }
    }
  }
  set cells [expr {2 * $pins * $flop_area / ($array_width * $density)}]
  set wires [expr {$bits * 0.42 / (2 * 0.5)}]
  lappend minimum [expr {max($cells, $wires) + [llength $rows_facing] * $halo}]
  lappend facing_pins $pins
}

# north band: row 1 stands a halo below the core edge, so that no logic lies north of the array and no
# clock leaf spans a macro; the pilot history hangs from the row's top edge over a pocket of channel 1
set north_minimum $halo
set needed [expr {$array_height + 2 * $pair_gap + [tcl::mathop::+ {*}$minimum] + $north_minimum}]
set spare [expr {$core_uy - $core_ly - $needed}]
if {$spare < 0} { error [format "the macro array needs %.1f um more core height" [expr {-$spare}]] }
set total_minimum [tcl::mathop::+ {*}$minimum]
set channels [lmap width $minimum {expr {$width + $spare * $width / $total_minimum}}]

# rows from the south: channel 3, row 5 and 4 back to back, channel 2, rows 3 and 2, channel 1, row 1
lassign $channels channel_1 channel_2 channel_3
set row_y(4) [expr {$core_ly + $channel_3}]
set row_y(3) [expr {$row_y(4) + [height [macro [lindex [dict get [lindex $rows 4] macros] 0]]] + $pair_gap}]
set row_y(2) [expr {$row_y(3) + [height [macro [lindex [dict get [lindex $rows 3] macros] 0]]] + $channel_2}]
set row_y(1) [expr {$row_y(2) + [height [macro [lindex [dict get [lindex $rows 2] macros] 0]]] + $pair_gap}]
set row_y(0) [expr {$row_y(1) + [height [macro [lindex [dict get [lindex $rows 1] macros] 0]]] + $channel_1}]

# columns flush with the east core edge
set macro_width [width [macro [lindex [dict get [lindex $rows 0] macros] 1]]]
set column_x(2) [expr {$core_ux - $macro_width}]
set column_x(1) [expr {$column_x(2) - $column_gap - $macro_width}]
set column_x(0) [expr {$column_x(1) - $column_gap - $macro_width}]

set report [open $build/reports/macros.txt w]
foreach name {1 2 3} width $channels width_min $minimum pins $facing_pins {
  puts $report [format "channel %s: %d facing pins, minimum %.1f um, placed %.1f um" $name $pins $width_min $width]
}
puts $report [format "north band: minimum %.1f um" $north_minimum]

for {set index 0} {$index < [llength $rows]} {incr index} {
  set row [lindex $rows $index]
  set tallest [tcl::mathfunc::max {*}[lmap path [dict get $row macros] {height [macro $path]}]]
  set column 0
  foreach path [dict get $row macros] {
    set drop [expr {floor(($tallest - [height [macro $path]]) / $row_height + 1e-9) * $row_height}]
    set y [expr {[snap $row_y($index) $row_height] + $drop}]
    place_macro -macro_name [[macro $path] getName] -location [list $column_x($column) $y] \
      -orientation [dict get $row orient] -exact
    incr column
  }
}

# the table store and the previous-cell store fill the open column of row 2, top edges level with the
# row's and pins facing channel 1
set slot [dict get $settings slot_macros]
set slot_row [dict get $slot row]
set slot_top [expr {[[[macro [lindex [dict get [lindex $rows $slot_row] macros] 0]] getBBox] yMax] / double($dbu)}]
set x $column_x([dict get $slot column])
foreach path [dict get $slot macros] {
  set y [expr {floor(($slot_top - [height [macro $path]]) / $row_height + 1e-9) * $row_height}]
  place_macro -macro_name [[macro $path] getName] -location [list $x $y] -orientation [dict get $slot orient] -exact
  set x [expr {$x + [width [macro $path]] + $column_gap}]
}

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "%-28s %-3s %9.2f %9.2f %9.2f %9.2f" [string map {. /} [$inst getName]] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

# keep-outs: halos cut the rows and are blocked for the global placer too, which does not follow the rows;
# the back-to-back gaps stay empty as well
cut_rows -halo_width_x $halo -halo_width_y $halo
set margin [expr {round($halo * $dbu)}]
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
    [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]
}
foreach pair {{1 2} {3 4}} {
  lassign $pair upper lower
  set top [lindex [dict get [lindex $rows $upper] macros] 0]
  set bottom [lindex [dict get [lindex $rows $lower] macros] 0]
  set gap_ly [[[macro $bottom] getBBox] yMax]
  set gap_uy [[[macro $top] getBBox] yMin]
  odb::dbBlockage_create $block [expr {round(($column_x(0) - $halo) * $dbu)}] $gap_ly [$core xMax] $gap_uy
}

# the slot's pocket below the two stores is kept from the global placer only, so that repair and the
# legalizer can still put a buffer there on a long wire across the array
set slot_bottom [expr {round(($slot_top - [height [macro [lindex [dict get [lindex $rows $slot_row] macros] 0]]]) * $dbu)}]
set pocket_top [tcl::mathfunc::min {*}[lmap path [dict get $slot macros] {[[macro $path] getBBox] yMin}]]
set pocket [odb::dbBlockage_create $block [expr {round(($column_x([dict get $slot column]) - $halo) * $dbu)}] $slot_bottom \
  [$core xMax] [expr {$pocket_top - $margin}]]
$pocket setSoft

# west stripe: the widest channel's bus turns north or south here, on Metal2 and Metal4 at half their tracks,
# beside the logic of the west pins; the reduced outline gives up this width
set stripe [expr {$column_x(0) - $halo - [$core xMin] / double($dbu)}]
set stripe_needed [expr {[tcl::mathfunc::max {*}$bus_bits] * 0.48 / (2 * 0.5)}]
set report [open $build/reports/macros.txt a]
puts $report [format "west stripe: %.1f um wide (bus tracks need %.1f um), %.2f mm2" $stripe $stripe_needed \
  [expr {$stripe * ($core_uy - $core_ly) / 1e6}]]
close $report
if {$stripe < $stripe_needed} { error [format "the west stripe is %.1f um wide, under the %.1f um its bus needs" $stripe $stripe_needed] }

write_stage 4_macros
