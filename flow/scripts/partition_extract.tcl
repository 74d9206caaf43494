# Parasitics of the routed partition, for the repair on the routed database
# Extraction runs in a session of its own because the router, run after
# extract_parasitics in the same session, reported about 410,000 markers
# in its first pass on the untouched lane, against 76 without it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
