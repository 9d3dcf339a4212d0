source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# filler cells
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
