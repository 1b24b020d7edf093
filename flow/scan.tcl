source flow/common.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs { read_lef $lef }
read_slow_corner
read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/func.sdc

# abc's buffers only blur placement; repair adds what the placed design needs
remove_buffers

# full scan, before the power grid: scan_replace crashes once the grid exists on this kit
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
report_dft_config

# scan enable on every flop; the scan inputs stay open until the chains are stitched after global placement
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} { $enable connect $scan_enable }
}

write_stage 2_scan
write_verilog $build/2_scan.v
