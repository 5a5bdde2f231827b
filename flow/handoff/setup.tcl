# names shared by the hand-off scripts
set design_name $::env(DESIGN_NAME)
set handoff_db $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
file mkdir $handoff_dir $work_dir

# technology and cells
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/libs.ref/sg13g2_sram/lef/$sram_name.lef]

# corners as sign-off reads them: cell views, and the spread of the extracted capacitance
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_lib_dir $kit_dir/libs.ref/sg13g2_sram/lib
array set cap_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
array set liberty_files [list \
  slow_1p08V_125C [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_name}_slow_1p08V_125C.lib] \
  typ_1p20V_25C [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_name}_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_name}_fast_1p32V_m55C.lib]]
