source flow/common.tcl
set level $::env(HANDOFF_LEVEL)
set handoff $build/handoff
file mkdir $handoff/work
read_db $build/final.odb

# abstract: each layer that holds a shape is obstructed over the shapes' extent; flow/handoff_lef.py trims it
write_abstract_lef -bloat_occupied_layers $handoff/work/${level}_abstract.lef

# netlists without the fill cells, which hold no devices
set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill $handoff/$level.v
write_verilog -include_pwr_gnd -remove_cells $fill $handoff/${level}_pg.v
