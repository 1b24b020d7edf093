source flow/common.tcl
read_stage 5_pins

# supplies: the SRAM array and periphery both run from VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails joined straight to TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grids
# Metal5 straps cross each SRAM's upright Metal4 supply pins. The VDD strap of each pair sits 12 um from
# the pin edge, inside the 38.8 um band where the periphery's VDD pins end, and the rest repeat every
# 100 um (50 um on macros too short to reach VDDARRAY otherwise), so about 5% of the Metal5 tracks over
# the array carry supply and the rest stay free for buses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set kinds [list [[$inst getMaster] getName] [$inst getOrient]] 1 }
}
foreach kind [dict keys $kinds] {
  lassign $kind master orient
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  set pitch [expr {$height < 200 ? 50.0 : 100.0}]
  set name [string map {RM_IHPSG13_1P_ "" _c2_bm_bist ""} $master]_$orient
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $master -orient $orient
  if {$orient eq "R0"} {
    add_pdn_stripe -grid $name -layer Metal5 -width 2.0 -spacing 4.0 -pitch $pitch -offset 12.0 -starts_with POWER
  } else {
    set offset [expr {fmod($height - 20.0, $pitch)}]
    add_pdn_stripe -grid $name -layer Metal5 -width 2.0 -spacing 4.0 -pitch $pitch -offset $offset -starts_with GROUND
  }
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.txt
}

write_stage 6_grid
