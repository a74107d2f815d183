# Routed design repair

# Estimates before routing leave a few short paths, mostly into the SRAMs' write data, short of hold once
# the wires are extracted. laypnr's plain repair_timing times a routed design on its own estimates, so
# repair_routed_timing does it here: it extracts, repairs, routes the new cells and extracts again. Its hold
# repair pads only the ends that miss the margin (-hold_missed_only), as at global routing.

# Read the constraints on extracted wires, as sign-off does, so that the port budgets count from the mean clock
# arrival with wires. Read before extraction, the fast corner's input budgets counted from a register 5 ps early,
# and the repair passed input paths that sign-off's order times 1 ps short of hold.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(PROJECT_ROOT)/flow/read_constraints.tcl

repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
