set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CLOCK_CORNER)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set_thread_count $::env(CLOCK_THREADS)

# one corner a session, so that no latency mixes corners
read_db $::env(CLOCK_DATABASE)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach size {2048x64 1024x64 1024x16 256x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_[dict get $macro_corners $corner].lib
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# insertion is reported without the sign-off derates, which only widen early and late
set_timing_derate -early 1.0
set_timing_derate -late 1.0

if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

set out [open $::env(CLOCK_OUTPUT) w]

# register clock pins by clock
foreach clock {clk s_axi_aclk} {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set kind [expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? "macro" : "register"}]
    puts $out "$kind $clock [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
}

# the registers around each SRAM
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set inputs [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $name / $pin}]]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    puts $out "feeds $name [get_full_name $start]"
  }
  foreach end [get_fanout -from [get_pins -quiet $name/A_DOUT*] -endpoints_only -flat] {
    puts $out "captures $name [get_full_name $end]"
  }
}
close $out
