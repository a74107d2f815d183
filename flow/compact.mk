# Compact derivative layout settings

# Release 1.1's settings, read in place of config.mk when PART=compact
include $(PROJECT_ROOT)/flow/config.mk

# Outline: die 154.66 x 244.84 um (37,866.9 um2, under the slot's 37,943 um2), core 2 um inside it, 2,790 sites
# by 892 rows (150.66 x 240.84 um, aspect ratio 1.599)
export DIE_AREA          = 0 0 154.66 244.84
export CORE_AREA         = 2 2 152.66 242.84

# Hold buffer: release 1.1's columns and orientation, with 16 um channels, which leave an east strip of 18.3 um
# of rows for the register block; the QP-state SRAM stands on the third column (design plan, row budget)
export HOLD_CHANNEL_UM   = 16
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place_compact.tcl
export QP_STATE_COLUMN   = 2

# Pins from release 1.1's pin order, placed and fixed ahead of the pin placer
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins_compact.tcl
