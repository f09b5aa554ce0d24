# Port budgets count from the registers' mean clock arrival, which exists only now that the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/griffon_bre_flow.sdc
repair_timing_helper
detailed_placement
