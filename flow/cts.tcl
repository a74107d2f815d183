# Clock tree follow-up

# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
repair_timing_helper
detailed_placement
