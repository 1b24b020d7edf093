yosys -import

set top busselton_mer
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $build/reports

# sources
package require json
set design [json::json2dict [read [open design.json]]]
set options {}
foreach directory [dict get $design inc] { lappend options -I $directory }
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] { lappend options -D $define }
}

# kit cells and macros
read_liberty -lib $cell_lib
foreach size {2048x64 1024x64 1024x16 256x16} {
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$options {*}[dict get $design files]
setattr -unset init

# coarse steps per unit, so that the unit sizes can be read off
# Booth multipliers and Kogge-Stone carry chains, because the interpolator's products set the clock
hierarchy -check -top $top
synth -top $top -run coarse:fine -booth
tee -q -o $build/reports/synth_units.txt stat -top $top

flatten
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# registers keep their RTL names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# the delay target is the clk period; the buffers that abc adds are removed before placement
abc -liberty $cell_lib {*}$dont_use -D 11186
opt_clean -purge

setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

tee -q -o $build/reports/synth_check.txt check -mapped -assert
tee -q -o $build/reports/synth_area.txt stat -liberty $cell_lib \
  {*}[concat {*}[lmap size {2048x64 1024x64 1024x16 256x16} {list -liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib}]]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
