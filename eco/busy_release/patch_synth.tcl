yosys -import

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set cell_liberty $kit_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set wrapper $::env(PATCH_WRAPPER)
set out_prefix $::env(PATCH_PREFIX)

read_liberty -lib $cell_liberty
read_slang --top busy_release_cut eco/busy_release/patch.sv $wrapper
hierarchy -check -top busy_release_cut

# mapped as flow/synth.tcl maps the design
synth -flatten -top busy_release_cut -noabc
opt_clean
abc -D 8510 -liberty $cell_liberty
setundef -zero
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped
tee -o ${out_prefix}_stat.txt stat -liberty $cell_liberty
write_verilog -noattr -noexpr -nohex -nodec ${out_prefix}.v
write_json ${out_prefix}.json
