source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FILL_ODB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
