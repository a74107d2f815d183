# 1.2 GHz grade

# Pins: release 1.1's, placed from its committed placement just ahead of the pin placer, which then has none left
# to place. The placer would follow the new netlist's placement and move them.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins_release.tcl
