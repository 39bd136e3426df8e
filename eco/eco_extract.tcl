# Extraction of the frozen routed database with the kit update's rules, in a
# session of its own. The ECO session reads the SPEF only: an incremental
# detailed route in a session that had run the extractor showed 1,392,415
# violations at 30% of its first pass (run eco_trial_1), where the closure
# rounds, which read SPEF from a file, routed cleanly.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_in.spef
