yosys -import

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set cell_liberty $kit_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set wrapper $::env(PATCH_WRAPPER)
set arrivals $::env(PATCH_ARRIVALS)
set out_prefix $::env(PATCH_PREFIX)

read_liberty -lib $cell_liberty
read_slang --top busy_release_cut eco/busy_release/patch.sv $wrapper
hierarchy -check -top busy_release_cut

synth -flatten -top busy_release_cut -noabc
opt_clean
write_blif -impltf ${out_prefix}_unmapped.blif

# ABC maps the patch with each input's arrival in release 1.0's timing (scaled, patch.py), so
# that the late occupancy bits pass the fewest gates. Mapped by Yosys's abc pass, which takes
# every input as arriving at once, lane 3's bit 7 passed seven gates to busy_force (run E). dch
# gives the mapper structural choices, without which the ripple of the lower seven bits stays
# as written. The old BLIF reader (-n) reads the arrivals.
exec python3 eco/busy_release/patch.py arrivals ${out_prefix}_unmapped.blif --arrivals $arrivals \
  --out ${out_prefix}_timed.blif
exec yosys-abc -c "read_lib -w $cell_liberty; read_blif -n ${out_prefix}_timed.blif; strash; dch; map; topo; write_verilog ${out_prefix}_abc.v" \
  > ${out_prefix}_abc.log 2>@ stderr

design -reset
read_liberty -lib $cell_liberty
read_verilog ${out_prefix}_abc.v
hierarchy -check -top busy_release_cut
setundef -zero
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped
tee -o ${out_prefix}_stat.txt stat -liberty $cell_liberty
write_verilog -noattr -noexpr -nohex -nodec ${out_prefix}.v
write_json ${out_prefix}.json
