# Compact derivative at 1.2 GHz layout settings

# The compact derivative's settings, read in place of config.mk when PART=compact SPEED_GRADE=1200
include $(PROJECT_ROOT)/flow/compact.mk

# Pins: release 1.3's, placed and fixed from its committed pin placement (RELEASE_PINS) by the 1.2 GHz grade's pin
# script just ahead of the pin placer, which then has none left to place. The compact derivative's own pin script
# maps pins from the floorplan's hold-buffer columns and serves the derivative at 1.1 GHz only.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins_release.tcl

# Clock tree: leaves of BUFx8 or BUFx12. With BUFx4 on offer the builder drove most leaves of the register block with
# it, and a BUFx4 reaches the leaves' slew aim at about ten clock pins: 548 leaves of ten sinks, where the compact
# derivative's BUFx8 leaves take their 24 (design plan, compact 1.2 GHz respin)
export CTS_BUF_LIST      = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# SRAM clocks from the net one level above the leaves whose driver is nearest the SRAM's clock pin; the tree report
# stops the flow on an SRAM clocked no earlier than the registers around it
export SRAM_CLOCK_RULE   = driver
export SRAM_CLOCK_LATE   = stop

# SRAM clock reach: in release 2.4's placement the nearest driver of a net above a parent of a leaf stands 60.8 um
# from the descriptor SRAM's clock pin and 80.1 um from the low SRAM of hold-buffer pair 0, beyond the clustering
# diameter of 40 um that served release 1.5. 100 um still keeps the wire under the 136.5 um that the leaf rule gave
# release 1.4, and the tree report stops the flow on an SRAM that is not clocked ahead of its neighbours.
export SRAM_CLOCK_REACH  = 100
