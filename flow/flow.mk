# Layout flow targets: synthesis to placement, early sign-off, equivalence and checks

DESIGN_JSON     ?= design.json
FLOW_BUILD      ?= build/flow
FLOW_WORK       := $(FLOW_BUILD)/work
FLOW_RESULTS    := $(FLOW_WORK)/results/asap7/pollux_pfe/base
FLOW_STAMPS     := $(FLOW_BUILD)/stamps
NUM_CORES       := 4
SIGNOFF_SDC_DIR := /opt/signoff
MODES           := func shift
PYTHON          ?= python3

comma := ,
space := $(subst ,, )

# Design sources, as the design file lists them
DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# Libraries at the slow corner
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY   := $(FLOW_BUILD)/platform/asap7
LIB_SOURCE      := $(PLATFORM_SOURCE)/lib/NLDM
SRAM_NAMES      := fakeram_256x128 fakeram_256x64 fakeram7_64x256
WITHDRAWN_SRAM  := fakeram7_256x256
SYNTH_LIBS      := $(LIB_SOURCE)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_SOURCE)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $(LIB_SOURCE)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_SOURCE)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                   $(LIB_SOURCE)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
SYNTH_MACRO_LIBS := $(foreach name,$(SRAM_NAMES),$(LIB_SOURCE)/$(name).lib)
EQUIV_LIBS      := $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)

# Barred cells: DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
LAYOUT_DONT_USE := $(SYNTH_DONT_USE)

ifndef synth_run
include tools/tools.mk
endif

# Settings of the flow's own scripts
export PROJECT_ROOT := $(CURDIR)
export PLATFORM_DIR := $(abspath $(PLATFORM_COPY))
export PLACE_LIBS   := $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)

# Content hash of files and settings, so that a stage reruns only when its inputs change
content_hash = $(firstword $(shell cat $(1) /dev/null | cat - <(echo '$(2)') | sha256sum))
SHELL := /bin/bash

SYNTH_HASH := $(call content_hash,$(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk flow/config.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE))
FLOORPLAN_HASH := $(call content_hash,flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/m7_keepout.tcl,$(SYNTH_HASH) $(LAYOUT_DONT_USE))
PLACE_HASH := $(call content_hash,flow/scan_stitch.tcl flow/place_repair.tcl flow/write_views.tcl flow/report_place.tcl,$(FLOORPLAN_HASH))

SYNTH_STAMP     := $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP     := $(FLOW_STAMPS)/place.$(PLACE_HASH)

.PHONY: synth floorplan place early equiv checks ci-flow flow-image

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

# Run-time platform: links to the kit's files, without the withdrawn SRAM's views
$(PLATFORM_COPY)/config.mk:
	rm -rf $(PLATFORM_COPY) && mkdir -p $(PLATFORM_COPY)
	cd $(PLATFORM_SOURCE) && find . -type d -exec mkdir -p $(abspath $(PLATFORM_COPY))/{} \;
	cd $(PLATFORM_SOURCE) && find . ! -type d ! -name '$(WITHDRAWN_SRAM).*' -exec ln -s $(PLATFORM_SOURCE)/{} $(abspath $(PLATFORM_COPY))/{} \;

# Synthesis, then the netlist read into the layout database
$(SYNTH_STAMP): $(PLATFORM_COPY)/config.mk
	@echo "synth: $(DESIGN_TOP) from $(DESIGN_JSON)"
	rm -rf $(FLOW_BUILD)/synth $(FLOW_WORK) $(FLOW_STAMPS)
	$(call synth_run,$(FLOW_BUILD)/synth)
	$(call layout_run,do-yosys do-1_synth)
	grep -E "cells|registers|area" $(FLOW_BUILD)/synth/results.txt
	mkdir -p $(FLOW_STAMPS) && touch $@

# Floorplan: outline, scan swap, macros, taps, grid, M7 keep-out and pin sides
$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/place.*
	$(call layout_run,do-floorplan)
	$(call pnr_script,flow/write_views.tcl,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_BUILD)/floorplan)
	touch $@

# Placement: global placement, scan stitch, port buffers, repair and detailed placement
$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(FLOW_STAMPS)/place.*
	$(call layout_run,do-place)
	$(call pnr_script,flow/write_views.tcl,$(FLOW_RESULTS)/3_place.odb,$(FLOW_BUILD)/place)
	$(foreach mode,$(MODES),$(call pnr_script,flow/report_place.tcl,$(FLOW_RESULTS)/3_place.odb,$(FLOW_BUILD)/place,$(mode)) > $(FLOW_BUILD)/place.$(mode).log 2>&1 && grep "^Timing" $(FLOW_BUILD)/place.$(mode).log &&) true
	touch $@

# Picture of the placed layout
flow-image: place
	QT_QPA_PLATFORM=offscreen STAGE_PREFIX=$(abspath $(FLOW_BUILD))/place STAGE_IMAGE=$(abspath $(FLOW_BUILD))/place.png \
	  openroad -exit -no_init flow/save_image.tcl \
	  > $(FLOW_BUILD)/image.log 2>&1 || { tail $(FLOW_BUILD)/image.log; exit 1; }

# Constraints and taps of the placed design, in every mode
early: place
	signoff run signoff/pollux_pfe.toml --early $(FLOW_BUILD)/place.def --out $(FLOW_BUILD)/early

# Placed netlist against the RTL
equiv: place
	$(call equiv_run,$(FLOW_BUILD)/equiv,$(FLOW_BUILD)/place.noscan.v)

# Project checks of the placed design
checks: place
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --config flow/config.mk \
	  --netlist $(FLOW_BUILD)/synth/$(DESIGN_TOP).v --lef-dir $(PLATFORM_COPY)/lef
	$(PYTHON) scripts/check_withdrawn.py $(FLOW_BUILD)
	$(PYTHON) scripts/check_vt.py $(FLOW_BUILD)/place.def

# Continuous integration: the flow through placement with its own checks, then early sign-off, equivalence and checks
ci-flow: place
	$(foreach mode,$(MODES),$(call pnr_script,flow/check_placed.tcl,$(FLOW_RESULTS)/3_place.odb,$(FLOW_BUILD)/place,$(mode)) &&) true
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) early equiv checks
