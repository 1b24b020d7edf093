package require json

set design busselton_mer
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set settings [json::json2dict [read [open flow/floorplan.json]]]
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
set_thread_count $::env(THREADS)
file mkdir $build/reports

set macro_sizes {2048x64 1024x64 1024x16 256x16}
set macro_lefs [lmap size $macro_sizes {string cat $kit/sg13g2_sram/lef/RM_IHPSG13_1P_ $size _c2_bm_bist.lef}]

# slow corner only: placement repair closes setup, hold waits for the tree
proc read_slow_corner {} {
  global kit macro_sizes
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach size $macro_sizes {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  }
}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
  read_slow_corner
  read_sdc $build/$name.sdc
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
  write_sdc -no_timestamp $build/$name.sdc
}
