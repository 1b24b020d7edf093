source flow/common.tcl
read_stage 7_global_place

# legal positions for the checks that CI runs after global placement; the flow itself goes on from 7_global_place
detailed_placement
check_placement

write_stage 7_legal
