# After detailed routing

# Save the routed database as the ECO stage's start. The ECO stage
# (flow/eco_stage.tcl) runs on it in a session of its own, so that a run
# from synthesis and a run of the stage alone start from the same state.
log_cmd write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
