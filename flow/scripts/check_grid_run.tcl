source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(GRID_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PROJECT_DIR)/flow/scripts/pdn_pitch.tcl
source $::env(PROJECT_DIR)/flow/scripts/check_grid.tcl
