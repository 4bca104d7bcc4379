read_db $::env(RESULTS_DIR)/6_final.odb

# As in the stock final report, routing obstructions stay out of the DEF.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(FINAL_DIR)/6_final.def
