# Routing and finishing

# Global routing stops with an error on overflow, so that detailed routing starts only from a clean guide.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Hold margin of the repair on extracted parasitics after detailed routing, in ps
export ROUTE_HOLD_MARGIN = 5

# Antenna repair after global and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The final report's drop analysis needs M8 and M9 resistances, which the platform leaves out
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_prepare.tcl
