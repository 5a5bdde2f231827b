# Mean arrival of the test clock at its flops, and the flop that the shift SDC's port
# budgets take as reference (the one nearest the mean), on one database at the fast corner.
# Used for the record of the release 1.1 ECO (section Sign-off of run G).
#   ODB=DATABASE SPEF=FAST_SPEF openroad -no_splash -no_init -threads 1 -exit runs/probes/mean_clock_arrival.tcl
suppress_message STA 1212
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc sdc/ilama_evb_shift.sdc
lassign [::clock_arrival::measure test_clk] name pins means
puts "mean arrival $means, [dict size $pins] flops"
foreach label [array names ::clock_arrival::chosen] { puts "reference $label" }
