yosys -import

set top busselton_mer
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $build/reports

package require json
set design [json::json2dict [read [open design.json]]]

read_liberty -lib $cell_lib
foreach size {2048x64 1024x64 1024x16 256x16} {
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}[dict get $design files]
setattr -unset init

# same mapping as the flow, but each unit stays a module so its cells can be counted
hierarchy -check -top $top
synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v
dfflibmap -liberty $cell_lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
abc -liberty $cell_lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -D 11186
opt_clean -purge
tee -q -o $build/reports/unit_cells.txt stat -liberty $cell_lib
