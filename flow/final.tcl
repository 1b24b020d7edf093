source flow/common.tcl
read_built_stage 16_eco

# plain fill only: decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# the database and its views are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
write_corner_spefs $build/final

# the extraction reaches the timer only through the SPEF
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
report_figures final "extracted"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build/reports/timing_final.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $build/reports/timing_final.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 >> $build/reports/timing_final.txt
report_design_area
