source flow/common.tcl
read_stage 7_global_place
corner_wire_rc {"" 1.12}

# synthesis leaves one tie cell of each kind: one per pin first, then one for up to eight pins (the
# Liberty's default fanout limit) whose ties stand within 40 um, about four rows or a tenth of a channel
# (share_tie_cells in flow/common.tcl); 2,228 tie cells in the base before (runs/rebuild_07.rst)
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
share_tie_cells sg13g2_tielo L_LO 8 40
share_tie_cells sg13g2_tiehi L_HI 8 40
set max_wire [repeater_distance]
puts "repeater distance $max_wire um"

# scan_en and scan_mode are free while the nets are repaired, because a constant net gets no buffer tree
# and both switch in scan shift; timing is then repaired in functional mode
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design -slew_margin 10 -max_wire_length $max_wire
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
if {[remove_buffer_chains 8_repair]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
}

# timing repair can leave a slow edge behind where it moved a driver
repair_design -slew_margin 10 -max_wire_length $max_wire
detailed_placement

# supplies of the new tie cells and buffers
global_connect

write_stage 8_repair
