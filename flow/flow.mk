# Layout flow targets

DESIGN_JSON     ?= design.json
SPEED_GRADE     ?= 1100
GRADE_BUILD     ?= build
FLOW_BUILD      ?= $(GRADE_BUILD)/flow
FLOW_WORK       := $(FLOW_BUILD)/work
FLOW_RESULTS    := $(FLOW_WORK)/results/asap7/pollux_pfe/base
FLOW_LOGS       := $(FLOW_WORK)/logs/asap7/pollux_pfe/base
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

# Libraries of the layout, LVT and SLVT, at each corner of sign-off
corner_libs = $(foreach vt,LVT SLVT,$(LIB_SOURCE)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_SOURCE)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_SOURCE)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_SOURCE)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_SOURCE)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)
CORNER_slow     := SS
CORNER_typical  := TT
CORNER_fast     := FF
REPORT_CORNERS  := slow typical fast
EQUIV_LIBS      := $(call corner_libs,SS)

# Barred cells: DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# The layout bars the same but the HB delay cells, which *xp* also matches, so that hold repair can pad with them:
# HB3 and HB4 give 21 and 29 ps at the fast corner, BUFx3 and BUFx4 of the same areas 10 and 16 ps.
LAYOUT_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
                   O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

ifndef synth_run
include tools/tools.mk
endif
include tools/netlist_sim.mk

# Settings of the flow's own scripts
export PROJECT_ROOT := $(CURDIR)

# The checksums of each part's released layout: the 1.1 GHz block's (release 2.1), the 1.2 GHz grade's (release
# 2.2), the compact derivative's (release 2.3) and the compact derivative's at 1.2 GHz (release 2.4). Releases 1.1
# to 1.6 came from the RTL before the repairs of release 2 and are rebuilt from their own release commits.
RELEASE_MANIFEST := release/2.1/layout.sha256
GRADE_MANIFEST_1200 := release/2.2/layout.sha256
COMPACT_MANIFEST := release/2.3/layout.sha256
COMPACT_MANIFEST_1200 := release/2.4/layout.sha256

# Committed pin placement from which a part places its pins, one file per part and grade: the 1.1 GHz block and
# the 1.2 GHz grade keep release 1.1's pins and the compact derivative at 1.2 GHz release 1.3's. The compact
# derivative at 1.1 GHz maps its pins from release 1.1's pin order instead.
PART_PINS_full-1100    := release/1.1/pollux_pfe.pin_placement.tcl
PART_PINS_full-1200    := release/1.1/pollux_pfe.pin_placement.tcl
PART_PINS_compact-1200 := release/1.3/pollux_pfe.pin_placement.tcl
PART_PINS := $(PART_PINS_$(PAIR))
export RELEASE_PINS := $(if $(PART_PINS),$(CURDIR)/$(PART_PINS))
export RELEASE_PIN_ORDER := $(CURDIR)/release/1.1/pollux_pfe.pins
export PLATFORM_DIR := $(abspath $(PLATFORM_COPY))
export PLACE_LIBS   := $(call corner_libs,SS)

# Timing and clock report of stage database $(1), prefix $(2), parasitics $(3) (estimate or extract), every mode and corner
define stage_report
	$(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),\
	  STAGE_CORNER=$(corner) STAGE_PARASITICS=$(3) STAGE_LIBS="$(call corner_libs,$(CORNER_$(corner)))" \
	  $(call pnr_script,flow/report_stage.tcl,$(1),$(2),$(mode)) > $(2).$(mode).$(corner).log 2>&1 \
	  || { tail -20 $(2).$(mode).$(corner).log; exit 1; }
	@grep -hE "^(Timing|Clock) " $(2).$(mode).$(corner).log
	))
endef

# Layout settings: the released outline's (flow/config.mk), the 1.1 GHz block's, which include them with release
# 1.1's pins, the compact derivative's, which include them too, or the compact derivative's at 1.2 GHz, which
# include the compact's. The flow's steps run one at a time (-j 1):
# given several steps under a parent's job slots, the flow would start a step before the one whose database it
# reads had written it.
LAYOUT_MK_full-1100    := flow/full1100.mk
LAYOUT_MK_compact-1100 := flow/compact.mk
LAYOUT_MK_compact-1200 := flow/compact.mk flow/compact1200.mk
LAYOUT_ARGS   := -j 1 $(if $(LAYOUT_MK_$(PAIR)),DESIGN_CONFIG=$(abspath $(lastword $(LAYOUT_MK_$(PAIR)))))
LAYOUT_CONFIG := flow/config.mk $(LAYOUT_MK_$(PAIR))

# Content hash of files and settings, so that a stage reruns only when its inputs change
content_hash = $(firstword $(shell cat $(1) /dev/null | cat - <(echo '$(2)') | sha256sum))
SHELL := /bin/bash

# Synthesis reads the design file's top and file list only, so its bench runs do not count
SYNTH_HASH := $(call content_hash,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk flow/config.mk,$(DESIGN_TOP) $(RTL_FILES) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SPEED_GRADE))
FLOORPLAN_HASH := $(call content_hash,flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/m7_keepout.tcl,$(SYNTH_HASH) $(LAYOUT_DONT_USE))
ifneq ($(SPEED_GRADE),1100)
FLOORPLAN_HASH := $(call content_hash,flow/grade$(SPEED_GRADE).mk flow/pins_release.tcl $(RELEASE_PINS),$(FLOORPLAN_HASH))
endif
ifeq ($(PAIR),full-1100)
FLOORPLAN_HASH := $(call content_hash,flow/full1100.mk flow/pins_release.tcl $(RELEASE_PINS),$(FLOORPLAN_HASH))
endif
ifeq ($(PART),compact)
FLOORPLAN_HASH := $(call content_hash,flow/compact.mk flow/macro_place_compact.tcl flow/pins_compact.tcl $(RELEASE_PIN_ORDER),$(FLOORPLAN_HASH))
endif
ifeq ($(PAIR),compact-1200)
FLOORPLAN_HASH := $(call content_hash,flow/compact1200.mk,$(FLOORPLAN_HASH))
endif
PLACE_HASH := $(call content_hash,flow/scan_stitch.tcl flow/port_buffers.tcl flow/place_repair.tcl flow/write_views.tcl flow/report_place.tcl,$(FLOORPLAN_HASH))
CTS_HASH := $(call content_hash,flow/cts.mk flow/cts_prepare.tcl flow/cts.tcl flow/scan_reorder.tcl flow/read_constraints.tcl flow/report_stage.tcl tools/extract_timing.tcl,$(PLACE_HASH))
TREE_HASH := $(call content_hash,flow/report_tree.tcl,$(CTS_HASH))
GRT_HASH := $(call content_hash,flow/route.mk tools/grt_repair.tcl,$(CTS_HASH))
ROUTE_HASH := $(call content_hash,flow/route.mk tools/route_repair.tcl,$(GRT_HASH))
GDS_HASH := $(call content_hash,flow/route.mk flow/final_prepare.tcl flow/write_views.tcl,$(ROUTE_HASH))

SYNTH_STAMP     := $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP     := $(FLOW_STAMPS)/place.$(PLACE_HASH)
CTS_STAMP       := $(FLOW_STAMPS)/cts.$(CTS_HASH)
TREE_STAMP      := $(FLOW_STAMPS)/tree.$(TREE_HASH)
GRT_STAMP       := $(FLOW_STAMPS)/grt.$(GRT_HASH)
ROUTE_STAMP     := $(FLOW_STAMPS)/route.$(ROUTE_HASH)
GDS_STAMP       := $(FLOW_STAMPS)/gds.$(GDS_HASH)

# The hold-margin ECO on the flow's routed database (flow/eco.mk) gives the layout that is signed off
include flow/eco.mk
FINAL_BUILD   := $(ECO_BUILD)
FINAL_RESULTS := $(ECO_RESULTS)
FINAL_STAMP   := $(ECO_STAMP)

.PHONY: synth size floorplan place cts tree grt route gds views signoff-release record risk-paths final-checks scan-shift reset-x signoff final-image early equiv checks ci-flow flow-image layout-pictures eco-report \
        release-check grade-check compact-check compact-check-1200 release-layout grade-layout-1200 signoff-1200 signoff-release-1200 record-1200 handoff-1200 handoff-readings-1200 eco-report-1200 layout-pictures-1200 \
        compact-layout signoff-compact signoff-release-compact record-compact handoff-compact handoff-readings-compact eco-report-compact layout-pictures-compact \
        early-compact checks-compact ci-compact regions risk-paths-place \
        signoff-compact-1200 signoff-release-compact-1200 record-compact-1200 handoff-compact-1200 handoff-readings-compact-1200 eco-report-compact-1200 \
        layout-pictures-compact-1200 risk-paths-place-compact-1200 regions-compact-1200 compact-layout-1200 \
        early-compact-1200 checks-compact-1200 ci-compact-1200 \
        power-classes power-classes-1200 power-classes-compact power-classes-compact-1200 \
        drc-samples drc-samples-1200 drc-samples-compact drc-samples-compact-1200 \
        drc-windows drc-windows-1200 drc-windows-compact drc-windows-compact-1200

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
tree: $(TREE_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
gds: $(GDS_STAMP)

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
	$(call layout_run,do-yosys do-1_synth,$(LAYOUT_ARGS))
	grep -E "cells|registers|area" $(FLOW_BUILD)/synth/results.txt
	mkdir -p $(FLOW_STAMPS) && touch $@

# Pins of a part that places them from a committed file, compared with that file on database $(1): with $(2) the
# floorplan, first placed there by the pin script that the layout settings give the pin placement step
define pin_check
	PART_PINS=$(PART_PINS) PIN_SCRIPT=$(2) $(call pnr_script,flow/check_pins.tcl,$(1),$(basename $(1))) \
	  > $(basename $(1)).pins.log 2>&1 || { tail -20 $(basename $(1)).pins.log; exit 1; }
	grep "^Pins:" $(basename $(1)).pins.log
endef

# Floorplan: outline, scan swap, macros, taps, grid, M7 keep-out and pin sides
$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/place.*
	$(call layout_run,do-floorplan,$(LAYOUT_ARGS))
	$(call pnr_script,flow/write_views.tcl,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_BUILD)/floorplan)
ifneq ($(PART_PINS),)
	$(call pin_check,$(FLOW_RESULTS)/2_floorplan.odb,$$($(call layout_run,print-PRE_IO_PLACEMENT_TCL,$(LAYOUT_ARGS)) \
	  | sed -n 's/^PRE_IO_PLACEMENT_TCL: //p'))
endif
	touch $@

# Placement: global placement, scan stitch, port buffers, repair and detailed placement
$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(FLOW_STAMPS)/place.* $(FLOW_STAMPS)/cts.* $(FLOW_STAMPS)/grt.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/gds.*
	$(call layout_run,do-place,$(LAYOUT_ARGS))
ifneq ($(PART_PINS),)
	$(call pin_check,$(FLOW_RESULTS)/3_place.odb,)
endif
	$(call pnr_script,flow/write_views.tcl,$(FLOW_RESULTS)/3_place.odb,$(FLOW_BUILD)/place)
	$(foreach mode,$(MODES),$(call pnr_script,flow/report_place.tcl,$(FLOW_RESULTS)/3_place.odb,$(FLOW_BUILD)/place,$(mode)) > $(FLOW_BUILD)/place.$(mode).log 2>&1 && grep "^Timing" $(FLOW_BUILD)/place.$(mode).log &&) true
	touch $@

# Trial synthesis at both ends of the table size, for the cell count per entry
SIZE_ENTRIES := 24 48
size: $(PLATFORM_COPY)/config.mk
	$(foreach entries,$(SIZE_ENTRIES),$(call synth_run,$(FLOW_BUILD)/size/$(entries),FT_ENTRIES=$(entries)) && \
	  echo "FT_ENTRIES $(entries): $$(grep -E '^(cells|registers)' $(FLOW_BUILD)/size/$(entries)/results.txt | tr '\n' ' ')" &&) true

# Clock trees, SRAM clocks on the register tree, and repair on the propagated clocks
$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(FLOW_STAMPS)/cts.* $(FLOW_STAMPS)/grt.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/gds.*
	$(call layout_run,do-cts,$(LAYOUT_ARGS))
	$(call pnr_script,flow/write_views.tcl,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_BUILD)/cts)
	$(call stage_report,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_BUILD)/cts,estimate)
	touch $@

# Clock arrivals of the port registers and SRAMs on the tree's database, at the slow corner on estimates. Routing
# waits for it, but a new report alone does not route again.
$(TREE_STAMP): $(CTS_STAMP)
	rm -f $(FLOW_STAMPS)/tree.*
	SRAM_CLOCK_LATE=$$($(call layout_run,print-SRAM_CLOCK_LATE,$(LAYOUT_ARGS)) | sed -n 's/^SRAM_CLOCK_LATE: //p') \
	  STAGE_LIBS="$(call corner_libs,$(CORNER_slow))" \
	  $(call pnr_script,flow/report_tree.tcl,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_BUILD)/cts) > $(FLOW_BUILD)/cts.tree.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/cts.tree.log; exit 1; }
	grep "^Tree" $(FLOW_BUILD)/cts.tree.log
	touch $@

# Global routing with repair on its parasitics and antenna repair; it fails on overflow
$(GRT_STAMP): $(CTS_STAMP) | $(TREE_STAMP)
	rm -f $(FLOW_STAMPS)/grt.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/gds.*
	$(call layout_run,do-grt,$(LAYOUT_ARGS))
	$(call pnr_script,flow/write_views.tcl,$(FLOW_RESULTS)/5_1_grt.odb,$(FLOW_BUILD)/grt)
	grep -E "overflow|Total wire" $(FLOW_LOGS)/5_1_grt.log | tail -4
	$(call stage_report,$(FLOW_RESULTS)/5_1_grt.odb,$(FLOW_BUILD)/grt,guides)
	touch $@

# Detailed routing, antenna repair and fill cells
$(ROUTE_STAMP): $(GRT_STAMP)
	rm -f $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/gds.*
	$(call layout_run,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(LAYOUT_ARGS))
	$(call pnr_script,flow/write_views.tcl,$(FLOW_RESULTS)/5_route.odb,$(FLOW_BUILD)/route)
	grep -E "Number of violations|Total wire length" $(FLOW_LOGS)/5_2_route.log | tail -3
	touch $@

# Final database, extraction, drop analysis and the merged GDS; final.def keeps the M7 keep-out
$(GDS_STAMP): $(ROUTE_STAMP)
	rm -f $(FLOW_STAMPS)/gds.*
	$(call layout_run,do-finish do-gds,$(LAYOUT_ARGS))
	$(call pnr_script,flow/write_views.tcl,$(FLOW_RESULTS)/6_final.odb,$(FLOW_BUILD)/final)
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds
	$(call stage_report,$(FLOW_RESULTS)/6_final.odb,$(FLOW_BUILD)/final,extract)
	touch $@

# Hand-off views for the top, in $(FINAL_BUILD)/handoff (flow/handoff.mk)
views: handoff

# Project checks of the final layout: floorplan, pins, SRAMs, M7 tracks and chains, the withdrawn SRAM, the Vt mix
final-checks: $(FINAL_STAMP)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_BUILD)/final.def --part $(PART) --config $(LAYOUT_CONFIG) \
	  --netlist $(FLOW_BUILD)/synth/$(DESIGN_TOP).v --lef-dir $(PLATFORM_COPY)/lef
	$(PYTHON) scripts/check_withdrawn.py $(FLOW_BUILD)
	$(PYTHON) scripts/check_withdrawn.py $(FINAL_BUILD)
	$(PYTHON) scripts/check_vt.py $(FINAL_BUILD)/final.def

# Scan shift through every chain of the final netlist, each chain as long as the stitch recorded it
scan-shift: $(FINAL_STAMP) $(NETLIST_SIM_CELLS)
	test -s $(FINAL_RESULTS)/scan_chains.txt
	$(call netlist_sim,scan_shift,tests/netlist/scan_shift_tb.sv,scan_shift_tb,$(FINAL_BUILD)/final.v,\
	  $$(awk '{printf "+length%d=%d ", $$2, $$4}' $(FINAL_RESULTS)/scan_chains.txt))
	grep -q "^SCAN PASS" $(NETLIST_SIM_BUILD)/scan_shift.log

# No unknown output after reset, on the final netlist from X
reset-x: $(FINAL_STAMP) $(NETLIST_SIM_CELLS)
	$(call netlist_sim,reset_x,tests/netlist/reset_x_tb.sv,reset_x_tb,$(FINAL_BUILD)/final.v,)
	grep -q "^RESET X PASS" $(NETLIST_SIM_BUILD)/reset_x.log

# The 1.1 GHz block's layout (release 2.1), rebuilt, against its manifest: a change to a shared flow file may not
# move it
release-check:
ifeq ($(PAIR),full-1100)
	$(MAKE) --no-print-directory $(FINAL_STAMP)
	sha256sum --strict --check $(RELEASE_MANIFEST)
else
	$(MAKE) --no-print-directory SPEED_GRADE=1100 PART=full release-check
endif

# The 1.2 GHz grade's layout (release 2.2), rebuilt, against its own manifest
grade-check:
	$(MAKE) --no-print-directory SPEED_GRADE=1200 PART=full eco
	sha256sum --strict --check $(GRADE_MANIFEST_1200)

# The compact derivative's layout (release 2.3), rebuilt, against its own manifest
compact-check:
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1100 eco
	sha256sum --strict --check $(COMPACT_MANIFEST)

# The compact derivative's layout at 1.2 GHz (release 2.4), rebuilt, against its own manifest
compact-check-1200:
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1200 eco
	sha256sum --strict --check $(COMPACT_MANIFEST_1200)

# Whole flow from the sources to GDS, the ECO, the views, the full sign-off run and the project's own checks.
# The run compares its figures with runs/signoff.csv and the committed views with those just built. The views
# take the parasitics of a run of sign-off's extraction on the same layout, the same as the full run's. The frozen
# checks of the compact parts start from another part's released layout, so that is rebuilt and checked first: the
# 1.1 GHz block's for the compact derivative, the compact derivative's for the compact derivative at 1.2 GHz. The
# 1.2 GHz grade rebuilds the 1.1 GHz block beside it, whose pins it shares. Each part is also checked against its
# own manifest.
SIGNOFF_OUT := $(GRADE_BUILD)/signoff/full
RELEASED_CHECKS_full-1100    := release-check
RELEASED_CHECKS_full-1200    := release-check grade-check
RELEASED_CHECKS_compact-1100 := release-check compact-check
RELEASED_CHECKS_compact-1200 := compact-check compact-check-1200
signoff: $(FINAL_STAMP) $(RELEASED_CHECKS_$(PAIR))
	rm -rf $(SIGNOFF_OUT) && mkdir -p $(dir $(SIGNOFF_OUT))
	$(MAKE) --no-print-directory handoff
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j 8 > $(SIGNOFF_OUT).log 2>&1; status=$$?; tail -40 $(SIGNOFF_OUT).log; \
	  $(MAKE) --no-print-directory risk-paths final-checks scan-shift reset-x || status=1; exit $$status

# The 1.2 GHz grade: the 1.1 GHz block's layout and the grade's are built side by side, four threads each, then the
# target runs on the grade
signoff-1200 signoff-release-1200 record-1200 handoff-1200 handoff-readings-1200 eco-report-1200 layout-pictures-1200 power-classes-1200 \
drc-samples-1200 drc-windows-1200:
	$(MAKE) --no-print-directory -j 2 release-layout grade-layout-1200
	$(MAKE) --no-print-directory SPEED_GRADE=1200 PART=full $(@:-1200=)

release-layout:
	$(MAKE) --no-print-directory SPEED_GRADE=1100 PART=full release-check

grade-layout-1200:
	$(MAKE) --no-print-directory SPEED_GRADE=1200 PART=full eco

# The compact derivative: the 1.1 GHz block's layout (its frozen start) and the derivative's are built side by side, four
# threads each, then the target runs on the derivative in build/compact
signoff-compact signoff-release-compact record-compact handoff-compact handoff-readings-compact eco-report-compact layout-pictures-compact \
power-classes-compact drc-samples-compact drc-windows-compact:
	$(MAKE) --no-print-directory -j 2 release-layout compact-layout
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1100 $(@:-compact=)

compact-layout:
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1100 eco

# The derivative through placement, with its early sign-off and the project's checks (CI runs ci-compact)
early-compact checks-compact:
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1100 $(@:-compact=)

ci-compact:
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1100 early checks

# The compact derivative at 1.2 GHz: the compact derivative's layout, rebuilt and checked against its manifest (its frozen
# start), and the part's own layout are built side by side, four threads each, then the target runs on the part in
# build/compact1200
signoff-compact-1200 signoff-release-compact-1200 record-compact-1200 handoff-compact-1200 handoff-readings-compact-1200 eco-report-compact-1200 \
layout-pictures-compact-1200 power-classes-compact-1200 drc-samples-compact-1200 drc-windows-compact-1200:
	$(MAKE) --no-print-directory -j 2 compact-check compact-layout-1200
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1200 $(@:-compact-1200=)

compact-layout-1200:
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1200 eco

# The part through placement: its risk paths and density by region, its early sign-off and the project's checks
# (CI runs ci-compact-1200)
risk-paths-place-compact-1200 regions-compact-1200 early-compact-1200 checks-compact-1200:
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1200 $(@:-compact-1200=)

ci-compact-1200:
	$(MAKE) --no-print-directory PART=compact SPEED_GRADE=1200 early checks

# Rows, cells and density by floorplan region of the placed design (REGION_DEF: another stage's DEF)
REGION_DEF ?= $(FLOW_BUILD)/place.def
regions: place
	$(PYTHON) scripts/region_density.py --def $(REGION_DEF) --lef-dir $(PLATFORM_COPY)/lef

# The release run: every check with the release bars, on the layout of the last signoff target, which must have
# passed with no open row
RELEASE_OUT := $(GRADE_BUILD)/signoff/release
signoff-release: $(FINAL_STAMP)
	rm -rf $(RELEASE_OUT) && mkdir -p $(dir $(RELEASE_OUT))
	signoff run $(CONFIG) --release --out $(RELEASE_OUT) -j 8 > $(RELEASE_OUT).log 2>&1; status=$$?; \
	  tail -40 $(RELEASE_OUT).log; exit $$status

# Figures of the layout into runs/signoff.csv, once the release's sign-off run has passed; commit the file. A part
# whose rows hold the testbench's figures renews only those of timing and layout; a part's first record is a whole
# run, so that the testbench's and synthesis's figures are written too.
RECORD_OUT := $(GRADE_BUILD)/signoff/record
RECORD_NAME := $(basename $(notdir $(CONFIG)))
RECORD_ONLY := $(if $(shell grep -s "^$(RECORD_NAME),bench_cycles," runs/signoff.csv),--only timing$(comma)layout)
record: $(FINAL_STAMP)
	rm -rf $(RECORD_OUT) && mkdir -p $(dir $(RECORD_OUT))
	signoff run $(CONFIG) $(RECORD_ONLY) --record --out $(RECORD_OUT) -j 8 > $(RECORD_OUT).log 2>&1 \
	  || { tail -40 $(RECORD_OUT).log; exit 1; }
	tail -5 $(RECORD_OUT).log

# Slack of the plan's risk paths at the slow corner, on the parasitics of the last sign-off run
risk-paths: $(FINAL_STAMP)
	test -s $(SIGNOFF_OUT)/parasitics/SS.spef
	STAGE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef STAGE_LIBS="$(call corner_libs,$(CORNER_slow))" \
	  $(call pnr_script,flow/report_risks.tcl,$(FINAL_RESULTS)/6_final.odb,$(FINAL_BUILD)/final) > $(FINAL_BUILD)/final.risks.log 2>&1 \
	  || { tail -20 $(FINAL_BUILD)/final.risks.log; exit 1; }
	cat $(FINAL_BUILD)/final.risks.txt

# The same risk paths on the placed design, with placement estimates and ideal clocks
risk-paths-place: place
	STAGE_LIBS="$(call corner_libs,$(CORNER_slow))" \
	  $(call pnr_script,flow/report_risks.tcl,$(FLOW_RESULTS)/3_place.odb,$(FLOW_BUILD)/place) > $(FLOW_BUILD)/place.risks.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place.risks.log; exit 1; }
	cat $(FLOW_BUILD)/place.risks.txt

# What the Vt swap, where the part has one, and the ECO changed against the routed flow (cells by class and size,
# Vt swaps apart, the touched nets and their wire near the crowded gcells), and the hold ends under the block's
# margin by path class in a sign-off run (HOLD_RUN, the last full run by default)
HOLD_RUN ?= $(SIGNOFF_OUT)
HOLD_DEF ?= $(FINAL_BUILD)/final.def
eco-report: $(ECO_STAMP)
	$(PYTHON) scripts/eco_cells.py --start $(FLOW_BUILD)/final.def --final $(ECO_BUILD)/final.def \
	  --lef-dir $(PLATFORM_COPY)/lef --congestion $(ECO_CONGESTION) \
	  $(if $(VT_SWAP_MARGIN),--hold-list $(SWAP_BUILD)/hold_ends.txt) > $(ECO_BUILD)/eco_cells.txt
	cat $(ECO_BUILD)/eco_cells.txt
	test -s $(HOLD_RUN)/timing/func/FF/sta.tsv
	$(PYTHON) scripts/hold_margin.py --run $(HOLD_RUN) --def $(HOLD_DEF) --lef-dir $(PLATFORM_COPY)/lef \
	  --congestion $(ECO_CONGESTION) > $(ECO_BUILD)/hold_margin.txt
	cat $(ECO_BUILD)/hold_margin.txt

# Power of a sign-off run (POWER_RUN, the last full run by default) by cell class at TT on the workload, with the
# leakage of the final netlist at the slow corner
POWER_RUN  ?= $(SIGNOFF_OUT)
POWER_WORK := $(FINAL_BUILD)/power
power-classes: $(FINAL_STAMP)
	mkdir -p $(POWER_WORK)
	LEAKAGE_CORNER=$(CORNER_slow) LEAKAGE_TOP=$(DESIGN_TOP) LEAKAGE_NETLIST=$(FINAL_BUILD)/final.v \
	  LEAKAGE_TABLE=$(POWER_WORK)/leakage.$(CORNER_slow).tsv LEAKAGE_LIBS="$(call corner_libs,$(CORNER_slow))" \
	  sta -no_splash -exit scripts/leakage_corner.tcl > $(POWER_WORK)/leakage.$(CORNER_slow).log 2>&1 \
	  || { tail -20 $(POWER_WORK)/leakage.$(CORNER_slow).log; exit 1; }
	grep -h "^Leakage" $(POWER_WORK)/leakage.$(CORNER_slow).log
	$(PYTHON) scripts/power_classes.py $(POWER_RUN) $(CONFIG) --def $(FINAL_BUILD)/final.def \
	  --leakage $(POWER_WORK)/leakage.$(CORNER_slow).tsv --leakage-corner $(CORNER_slow) \
	  > $(POWER_WORK)/classes.txt || { cat $(POWER_WORK)/classes.txt; exit 1; }
	cat $(POWER_WORK)/classes.txt

# Two more draws of sign-off's DRC sample on the final layout, each in a run of its own, and the windows that the
# three samples read (the last full run's and these)
DRC_SEEDS := 2 3
drc-samples: $(FINAL_STAMP)
	for seed in $(DRC_SEEDS); do \
	  signoff run $(CONFIG) --only drc --seed $$seed -j 4 --out $(GRADE_BUILD)/signoff/drc_seed$$seed \
	    > $(GRADE_BUILD)/signoff/drc_seed$$seed.log 2>&1 || { tail -20 $(GRADE_BUILD)/signoff/drc_seed$$seed.log; exit 1; }; \
	  tail -3 $(GRADE_BUILD)/signoff/drc_seed$$seed.log; \
	done

drc-windows: $(FINAL_STAMP)
	$(PYTHON) scripts/drc_windows.py --name $(basename $(notdir $(CONFIG))) --def $(FINAL_BUILD)/final.def $(SIGNOFF_OUT) \
	  $(foreach seed,$(DRC_SEEDS),$(GRADE_BUILD)/signoff/drc_seed$(seed))

# Pictures of the placed and the final layout
flow-image: place
	QT_QPA_PLATFORM=offscreen STAGE_PREFIX=$(abspath $(FLOW_BUILD))/place STAGE_IMAGE=$(abspath $(FLOW_BUILD))/place.png \
	  openroad -exit -no_init flow/save_image.tcl \
	  > $(FLOW_BUILD)/image.log 2>&1 || { tail $(FLOW_BUILD)/image.log; exit 1; }

# Floorplan by unit and routing of the final layout, two small pictures
layout-pictures: $(FINAL_STAMP)
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/layout_pictures.py --def $(FINAL_BUILD)/final.def \
	  --gds $(FINAL_BUILD)/final.gds --lef-dir $(PLATFORM_COPY)/lef --out $(FINAL_BUILD)/layout \
	  $(if $(VT_SWAP_MARGIN),--start $(FLOW_BUILD)/final.def)

final-image: $(GDS_STAMP)
	QT_QPA_PLATFORM=offscreen STAGE_PREFIX=$(abspath $(FLOW_BUILD))/final STAGE_IMAGE=$(abspath $(FLOW_BUILD))/final.png \
	  openroad -exit -no_init flow/save_image.tcl \
	  > $(FLOW_BUILD)/image.log 2>&1 || { tail $(FLOW_BUILD)/image.log; exit 1; }

# Constraints and taps of the placed design, in every mode
early: place
	signoff run $(CONFIG) --early $(FLOW_BUILD)/place.def --out $(FLOW_BUILD)/early

# Placed netlist against the RTL
equiv: place
	$(call equiv_run,$(FLOW_BUILD)/equiv,$(FLOW_BUILD)/place.noscan.v)

# Project checks of the placed design
checks: place
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/place.def --part $(PART) --config $(LAYOUT_CONFIG) \
	  --netlist $(FLOW_BUILD)/synth/$(DESIGN_TOP).v --lef-dir $(PLATFORM_COPY)/lef
	$(PYTHON) scripts/check_withdrawn.py $(FLOW_BUILD)
	$(PYTHON) scripts/check_vt.py $(FLOW_BUILD)/place.def

# Continuous integration: the flow through placement with its own checks, then early sign-off, equivalence and checks
ci-flow: place
	$(foreach mode,$(MODES),$(call pnr_script,flow/check_placed.tcl,$(FLOW_RESULTS)/3_place.odb,$(FLOW_BUILD)/place,$(mode)) &&) true
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) early equiv checks
