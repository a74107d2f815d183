# Compact derivative at 1.2 GHz layout settings

# The compact derivative's settings, read in place of config.mk when PART=compact SPEED_GRADE=1200
include $(PROJECT_ROOT)/flow/compact.mk

# Pins: release 1.3's, placed and fixed from its committed pin placement (RELEASE_PINS) by the 1.2 GHz grade's pin
# script just ahead of the pin placer, which then has none left to place. The compact derivative's own pin script
# maps pins from the floorplan's hold-buffer columns and serves the derivative at 1.1 GHz only.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins_release.tcl
