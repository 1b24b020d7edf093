source flow/common.tcl
read_stage 6_grid
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5

# cells fill a tenth of the free core, so a moderate target keeps each unit together without packing it
global_placement -density 0.55 -pad_left 1 -pad_right 1 -skip_io

# scan chains by placement, while repair can still buffer them; the reduced outline keeps the base's
# chains as signed off, so it never restitches them
if {$outline eq "base"} { source flow/scan_chains.tcl }

write_stage 7_global_place
