# Pollux-PFE layout settings

# Design
export PLATFORM          = asap7
export DESIGN_NAME       = pollux_pfe
export DESIGN_NICKNAME   = pollux_pfe
export PROJECT_ROOT     ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_BUILD       ?= $(PROJECT_ROOT)/build/flow

# Run-time platform copy without the withdrawn SRAM shape
export PLATFORM_DIR      = $(FLOW_BUILD)/platform/asap7

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/pollux_pfe.v
export SDC_FILE          = $(PROJECT_ROOT)/constraints/func.sdc

# Libraries: LVT cells, with SLVT for repair where timing needs it
export CORNER            = WC
export ASAP7_USE_VT      = LVT SLVT
export SRAM_NAMES        = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS   = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS   = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Corners for repair: slow for setup, fast for hold, each with the SRAMs' only (typical) view
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: the outline frozen with the RTL. It was sized for 48% starting utilization at an aspect
# ratio of 1.6 with a 2 um margin, and the core snaps to 3,127 sites by 1,000 rows (168.858 x 270.0 um).
# It is fixed here so that a change in the netlist cannot grow it.
export DIE_AREA          = 0 0 172.922 274.275
export CORE_AREA         = 2 2 170.922 272.275
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS    = $(PROJECT_ROOT)/flow/pins.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export HOLD_CHANNEL_UM   = 18

# Taps
export TAPCELL_TCL       = $(PROJECT_ROOT)/flow/tapcell.tcl

# Power grid and the M7 keep-out for the top's buses
export PDN_TCL           = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL      = $(PROJECT_ROOT)/flow/m7_keepout.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# Placement, with the ports buffered and kept by a hook ahead of global placement
export PLACE_DENSITY     = 0.55
export DONT_BUFFER_PORTS = 1
export PORT_BUFFER_CELL  = BUFx4_ASAP7_75t_L
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL   = $(PROJECT_ROOT)/flow/place_repair.tcl
export SCAN_CHAINS       = 8

# Clock tree, routing and finishing
include $(PROJECT_ROOT)/flow/cts.mk
include $(PROJECT_ROOT)/flow/route.mk

# Settings of the 1.2 GHz grade, which release 1.1 does not read
ifeq ($(PFE_SPEED_GRADE),1200)
include $(PROJECT_ROOT)/flow/grade1200.mk
endif
