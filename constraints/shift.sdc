# clocks
# both clocks shift at 20 MHz, rising-edge aligned as in functional mode
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name s_axi_aclk -period 50.0 [get_ports s_axi_aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.34 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift: each reset_sync passes its raw pin straight through
set_case_analysis 1 [get_ports scan_mode]
# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# the resets are held inactive, because a shifted value must never clear a chain through the bypassed synchronizers
set_case_analysis 1 [get_ports rst_n]
# as rst_n, for the s_axi_aclk domain
set_case_analysis 1 [get_ports s_axi_aresetn]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]

# ports on clk, 40% of the period
set core_inputs [get_ports {fe_* rst_n scan_en scan_mode scan_in*}]
set core_outputs [get_ports {dm_* scan_out*}]
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs

# ports on s_axi_aclk, 40% of the period
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_input_delay {*}$axi_outside -max 20.0 $axi_inputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
set_output_delay {*}$axi_outside -max 20.0 $axi_outputs
