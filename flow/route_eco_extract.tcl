source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_1_grt.sdc

# The extraction rules are nominal. Their capacitance is scaled by 1.12 for
# the slow corner and by 0.88 for the fast one, as in sign-off. adjust_rc
# scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_4_eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/5_4_eco_fast.spef
