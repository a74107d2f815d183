# Hold and setup repair of the routed design, on extracted parasitics

# Estimates before routing leave a few short paths, mostly into the SRAMs' write data, short of hold once
# the wires are extracted. laypnr's plain repair_timing times a routed design on its own estimates, so
# repair_routed_timing does it here: it extracts, repairs, routes the new cells and extracts again.
source $::env(PROJECT_ROOT)/flow/read_constraints.tcl
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
