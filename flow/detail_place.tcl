source flow/common.tcl
read_stage 8_repair

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 9_place
write_def $build/9_place.def
