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

set out [open $::env(CLOCK_OUTPUT) w]
puts $out "corner $corner"

# a driver without loads (an unused input port) has no wire to extract
proc has_loads {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set term [$block findBTerm $candidate]
    if {$term eq "NULL"} { set term [$block findITerm $candidate] }
    if {$term ne "NULL"} break
  }
  if {$term eq "NULL"} { return 1 }
  if {[$term getNet] eq "NULL"} { return 0 }
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  foreach bterm [[$term getNet] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
  }
  return 0
}

# parasitics, with the loaded drivers that the SPEF leaves bare
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare 0
  set partial ""
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set listing 1
    } elseif {[regexp {^Found (\d+) partially} $line - partial]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne "" && [has_loads [string trim $line]]} {
      incr bare
    }
  }
  if {$partial eq ""} { error "no parasitic annotation report: $annotation" }
  puts $out "parasitics spef $bare $partial"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts $out "parasitics estimated"
}

# register clock pins by clock, and the clocks that reach each SRAM
set sram_clocks {}
foreach clock {clk s_axi_aclk} {
  puts $out "section $clock"
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      dict lappend sram_clocks [get_full_name $pin] $clock
    } else {
      puts $out "register [get_full_name $pin] [get_property $pin arrival_max_rise]"
    }
  }
}

# each SRAM clock pin and the registers at its pins
puts $out "section sram"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clocks [expr {[dict exists $sram_clocks $name/A_CLK] ? [join [dict get $sram_clocks $name/A_CLK] ,] : "none"}]
  puts $out "sram $name [[$inst getMaster] getName] $clocks [get_property [get_pins $name/A_CLK] arrival_max_rise]"
  set inputs [get_pins -quiet [lmap pin {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {string cat $name / $pin}]]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    puts $out "feeds $name [get_full_name $start]"
  }
  foreach end [get_fanout -from [get_pins -quiet $name/A_DOUT*] -endpoints_only -flat] {
    puts $out "captures $name [get_full_name $end]"
  }
}
puts $out "end"
close $out
