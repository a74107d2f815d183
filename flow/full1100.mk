# 1.1 GHz block layout settings

# Release 1.1's settings, read in place of config.mk when PART=full SPEED_GRADE=1100
include $(PROJECT_ROOT)/flow/config.mk

# Pins: release 1.1's, placed and fixed from its committed pin placement (RELEASE_PINS) just ahead of the pin placer,
# which then has none left to place. The placer would follow the new netlist's placement and move them, and the
# block must stay a drop-in for the top.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins_release.tcl
