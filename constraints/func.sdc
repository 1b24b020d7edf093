# clocks
create_clock -name clk -period 11.186 [get_ports clk]

# s_axi_aclk is divided from clk outside the block and arrives rising-edge aligned, so the two are timed together
create_clock -name s_axi_aclk -period 22.372 [get_ports s_axi_aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the pins of clk and s_axi_aclk may arrive up to 0.5 ns apart either way, from the
# divider and tree outside the block, so paths between the two carry that skew on top
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks s_axi_aclk] -setup 0.84
set_clock_uncertainty -from [get_clocks s_axi_aclk] -to [get_clocks clk] -setup 0.84
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks s_axi_aclk] -hold 0.55
set_clock_uncertainty -from [get_clocks s_axi_aclk] -to [get_clocks clk] -hold 0.55

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: each reset_sync gives its synchronized reset, not the raw pin
set_case_analysis 0 [get_ports scan_mode]
# functional mode: flops take functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]

# carrier input from the front end
set_input_delay {*}$core_outside -min 0.0 [get_ports fe_*]
set_input_delay {*}$core_outside -max 4.5 [get_ports fe_*]

# cell output to the demapper
set_output_delay {*}$core_outside -min 0.0 [get_ports dm_*]
set_output_delay {*}$core_outside -max 4.5 [get_ports dm_*]

# control and interrupt
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_input_delay {*}$axi_outside -max 11.2 $axi_inputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
set_output_delay {*}$axi_outside -max 11.2 $axi_outputs

# reset and scan ports, 40% of the clk period
set_input_delay {*}$core_outside -min 0.0 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$core_outside -max 4.475 [get_ports {rst_n scan_en scan_mode scan_in*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max 4.475 [get_ports scan_out*]
