source flow/common.tcl
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set level $::env(HANDOFF_LEVEL)
set handoff $build/handoff
file mkdir $handoff/work

# one corner a session: with several loaded, arrivals and the model's clock-to-output take the slow corner's
set corners {
  slow    {cells slow_1p08V_125C macros slow_1p08V_125C supply 1.08}
  typical {cells typ_1p20V_25C   macros typ_1p20V_25C   supply 1.20}
  fast    {cells fast_1p32V_m40C macros fast_1p32V_m55C supply 1.32}
}
set views [dict get $corners $corner]
read_db $build/final.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views cells].lib
foreach size $macro_sizes {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_[dict get $views macros].lib
}
set ::clock_tree_built 1

# timing model, from the hand-off SDC without the clock ports' driver, which write_timing_model
# would count into every arc
if {$view eq "liberty"} {
  set text [read [open $handoff/${level}_func_$corner.sdc]]
  if {[regsub -line {^(set_driving_cell .*) \[all_inputs\]$} $text {\1 [all_inputs -no_clocks]} text] != 1} {
    error "$handoff/${level}_func_$corner.sdc has no set_driving_cell on all inputs"
  }
  set file [open $handoff/work/model_$corner.sdc w]
  puts -nonewline $file $text
  close $file
  read_sdc $handoff/work/model_$corner.sdc
  read_spef $handoff/${level}_$corner.spef
  write_timing_model -library_name ${level}_$corner -cell_name $design $handoff/work/model_$corner.lib

  # the model writer makes plain input pins of VDD and VSS and counts the cells' area, so the supplies
  # become pg pins and the area that of the die
  set text [read [open $handoff/work/model_$corner.lib]]
  set die [[ord::get_db_block] getDieArea]
  set area [expr {[$die dx] * [$die dy] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  set count [regsub {(\n  nom_voltage[^\n]*\n)} $text \
    "\\1  voltage_map (VDD, [dict get $views supply]);\n  voltage_map (VSS, 0.0);\n" text]
  foreach {net type} {VDD primary_power VSS primary_ground} {
    incr count [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $text \
      "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]
  }
  incr count [regsub {(\n    area : )[0-9.]+} $text [format {\1%.3f;} $area] text]
  if {$count != 4} { error "the timing model of the $corner corner is not laid out as expected" }
  set file [open $handoff/${level}_$corner.lib w]
  puts -nonewline $file $text
  close $file
  exit
}

# the extraction is read before the constraints, so that at_mean_arrival picks its register on it, and again
# after them, since a load set later is timed wrongly until the SPEF is read again
set mode $::env(HANDOFF_MODE)
read_spef $handoff/${level}_$corner.spef
read_sdc constraints/$mode.sdc
read_spef $handoff/${level}_$corner.spef

# mean clock arrival at the registers, as the sign-off helper measures it
set text [read [open constraints/$mode.sdc]]
set arrivals {}
foreach {- name clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
  dict set arrivals $name [list $clock [mean_clock_arrival $clock]]
}
if {![dict size $arrivals]} { error "constraints/$mode.sdc has no at_mean_arrival" }

# the hand-off copy: tree built, helper gone, port delays as numbers
if {[regsub {if \{\[info exists ::clock_tree_built\][^\n]*\n\s*set_propagated_clock \[all_clocks\]\n\}} $text \
      {set_propagated_clock [all_clocks]} text] != 1} {
  error "constraints/$mode.sdc has no conditional set_propagated_clock"
}
set figures [join [lmap {name entry} $arrivals {format "%s %.3f ns" {*}$entry}] ", "]
set note "# port delays count from the mean clock arrival at the registers of this layout at the $corner corner\n"
append note "# with its extraction ($figures): an input delay is its budget plus that arrival,\n"
append note "# an output delay its budget less it"
if {[regsub -line {^source /opt/signoff/sdc\.tcl$} $text $note text] != 1} {
  error "constraints/$mode.sdc does not source the sign-off helper"
}
regsub -all -line {^set \w+ \[at_mean_arrival \w+\]\n} $text "" text
set lines {}
foreach line [split $text \n] {
  if {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(min|max) ([-0-9.]+) (.*)$} $line - command direction name bound budget ports]} {
    lassign [dict get $arrivals $name] clock arrival
    set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
    set line [format "%s -clock %s -%s %.3f %s" $command $clock $bound $delay $ports]
  }
  lappend lines $line
}
set text [join $lines \n]
if {[regexp {at_mean_arrival|\{\*\}\$|/opt/signoff} $text]} { error "constraints/$mode.sdc: a port delay was not converted" }
set mode_name [dict get {func functional shift "scan shift"} $mode]
set file [open $handoff/${level}_${mode}_$corner.sdc w]
puts -nonewline $file "# $level, $mode_name mode, $corner corner, from constraints/$mode.sdc\n$text"
close $file

# port slack with the project's constraints, which the check of the hand-off copy compares
set file [open $handoff/work/ports_${mode}_$corner.txt w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $file "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $file
