# Hold-margin ECO

# Work on the flow's routed database: release 1.0's for release 1.1, or each later part's own
ECO_BUILD   := $(GRADE_BUILD)/eco
ECO_VARIANT := eco
ECO_WORK    := $(ECO_BUILD)/work
ECO_RESULTS := $(ECO_WORK)/results/asap7/pollux_pfe/$(ECO_VARIANT)
ECO_LOGS    := $(ECO_WORK)/logs/asap7/pollux_pfe/$(ECO_VARIANT)

# Ends under 12 ps of hold slack are padded to 12 ps: the block's goal of 10 ps, as sign-off reads it, and 2 ps for
# the wires of the new nets, which the repair can only estimate.
ECO_HOLD_MARGIN := 12

# Sign-off's extraction of the release, on which the ECO times it, and the congestion left by its global routing
ECO_START_SIGNOFF := $(ECO_BUILD)/start_signoff
ECO_CONGESTION    := $(FLOW_WORK)/reports/asap7/pollux_pfe/base/congestion_post_repair_timing.rpt

# Leakage recovery ahead of the ECO, by part and grade: the compact part at 1.2 GHz and the 1.2 GHz grade swap SLVT
# cells to LVT while every end keeps the setup margin given here in ps, on the flow's extraction (design plan,
# compact 1.2 GHz respin and grade leakage recovery). The other parts go from the routed flow to the ECO as released.
VT_SWAP_MARGIN_compact-1200 := 25
VT_SWAP_MARGIN_full-1200    := 25
VT_SWAP_MARGIN := $(VT_SWAP_MARGIN_$(PAIR))

# Hold ends whose cones the swap leaves alone. By default they are read with the functional constraints, scan
# enable held at 0, under the ECO's margin. The grade reads them as the ECO does, with scan enable free so that the
# shift hops count, and 3 ps above the ECO's margin, since sign-off's extraction, on which the ECO times, reads
# hold up to 3 ps worse than the flow's.
SWAP_HOLD_SCAN_full-1200   := free
SWAP_HOLD_MARGIN_full-1200 := 15
SWAP_HOLD_SCAN   := $(or $(SWAP_HOLD_SCAN_$(PAIR)),held)
SWAP_HOLD_MARGIN := $(or $(SWAP_HOLD_MARGIN_$(PAIR)),$(ECO_HOLD_MARGIN))
SWAP_BUILD   := $(GRADE_BUILD)/swap
SWAP_VARIANT := swap
SWAP_WORK    := $(SWAP_BUILD)/work
SWAP_RESULTS := $(SWAP_WORK)/results/asap7/pollux_pfe/$(SWAP_VARIANT)
SWAP_HASH    := $(call content_hash,flow/eco.mk flow/vt_swap.tcl flow/read_constraints.tcl tools/extract_timing.tcl,$(GDS_HASH) $(VT_SWAP_MARGIN) $(SWAP_HOLD_MARGIN) $(SWAP_HOLD_SCAN))
SWAP_STAMP   := $(SWAP_BUILD)/stamps/swap.$(SWAP_HASH)

# The ECO's start: the swap's layout where the part has one, else the flow's
ECO_START_BUILD   := $(if $(VT_SWAP_MARGIN),$(SWAP_BUILD),$(FLOW_BUILD))
ECO_START_RESULTS := $(if $(VT_SWAP_MARGIN),$(SWAP_RESULTS),$(FLOW_RESULTS))
ECO_START_STAMP   := $(if $(VT_SWAP_MARGIN),$(SWAP_STAMP),$(GDS_STAMP))

ECO_HASH  := $(call content_hash,flow/eco.mk flow/eco_hold.tcl flow/read_constraints.tcl tools/eco_repair.tcl,$(GDS_HASH) $(ECO_HOLD_MARGIN))
ECO_HASH  := $(if $(VT_SWAP_MARGIN),$(call content_hash,,$(ECO_HASH) $(SWAP_HASH)),$(ECO_HASH))
ECO_STAMP := $(ECO_BUILD)/stamps/eco.$(ECO_HASH)

.PHONY: eco swap

eco: $(ECO_STAMP)
swap: $(SWAP_STAMP)

# Swap SLVT cells to LVT on the routed database, largest setup slack first, keeping every cell's place and every
# wire. The ends that the ECO will pad for hold, read at the fast corner, keep their cells. Fill, extraction and the
# GDS then run again as in the flow.
$(SWAP_STAMP): $(GDS_STAMP)
	rm -rf $(SWAP_BUILD) && mkdir -p $(SWAP_RESULTS) $(SWAP_BUILD)/stamps
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/scan_chains.txt $(SWAP_RESULTS)/
	@echo "swap: hold ends under $(SWAP_HOLD_MARGIN) ps at the fast corner, scan enable $(SWAP_HOLD_SCAN)"
	SWAP_MODE=hold SWAP_HOLD_MARGIN=$(SWAP_HOLD_MARGIN) SWAP_HOLD_SCAN=$(SWAP_HOLD_SCAN) \
	  SWAP_HOLD_ENDS=$(abspath $(SWAP_BUILD))/hold_ends.txt \
	  STAGE_LIBS="$(call corner_libs,$(CORNER_fast))" \
	  $(call pnr_script,flow/vt_swap.tcl,$(FLOW_RESULTS)/6_final.odb,$(abspath $(SWAP_BUILD))/hold) > $(SWAP_BUILD)/hold.log 2>&1 \
	  || { tail -20 $(SWAP_BUILD)/hold.log; exit 1; }
	@echo "swap: SLVT cells to LVT with $(VT_SWAP_MARGIN) ps of setup slack kept, at the slow corner"
	start=$$(date +%s); \
	SWAP_MODE=swap SWAP_MARGIN=$(VT_SWAP_MARGIN) SWAP_HOLD_ENDS=$(abspath $(SWAP_BUILD))/hold_ends.txt \
	  SWAP_DB=$(abspath $(SWAP_RESULTS))/5_route.odb STAGE_LIBS="$(call corner_libs,$(CORNER_slow))" \
	  $(call pnr_script,flow/vt_swap.tcl,$(FLOW_RESULTS)/6_final.odb,$(abspath $(SWAP_BUILD))/swap) > $(SWAP_BUILD)/swap.log 2>&1 \
	  || { tail -30 $(SWAP_BUILD)/swap.log; exit 1; }; \
	echo "swap: took $$(( $$(date +%s) - start )) s"
	grep "^Swap" $(SWAP_BUILD)/swap.log
	$(call layout_run,do-finish do-gds,WORK_HOME=$(abspath $(SWAP_WORK)) FLOW_VARIANT=$(SWAP_VARIANT) $(LAYOUT_ARGS))
	$(call pnr_script,flow/write_views.tcl,$(SWAP_RESULTS)/6_final.odb,$(SWAP_BUILD)/final)
	cp $(SWAP_RESULTS)/6_final.gds $(SWAP_BUILD)/final.gds
	$(call stage_report,$(SWAP_RESULTS)/6_final.odb,$(SWAP_BUILD)/final,extract)
	touch $@

# Pad the release's short hold ends on its routed database, then fill, report and merge the GDS as the flow does.
# The stage starts from the final database of the flow, or of the swap, and writes its own variant of the flow's
# results.
$(ECO_STAMP): $(ECO_START_STAMP)
	rm -rf $(ECO_BUILD) && mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/stamps
	cp $(ECO_START_RESULTS)/5_route.sdc $(ECO_START_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	@echo "eco: sign-off's extraction of $(ECO_START_BUILD)/final.def"
	signoff run $(CONFIG) --only parasitics -D layout=$(ECO_START_BUILD) --out $(ECO_START_SIGNOFF) -j 8 \
	  > $(ECO_START_SIGNOFF).log 2>&1 || { tail -20 $(ECO_START_SIGNOFF).log; exit 1; }
	$(PYTHON) scripts/signoff_extraction.py $(ECO_START_SIGNOFF) $(ECO_START_BUILD)/final.def $(ECO_START_BUILD)/final.gds \
	  > $(ECO_BUILD)/start_origin.txt || { cat $(ECO_BUILD)/start_origin.txt; exit 1; }
	@echo "eco: hold ends under $(ECO_HOLD_MARGIN) ps on $(ECO_START_RESULTS)/6_final.odb"
	start=$$(date +%s); \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl) \
	  ECO_SPEF=$$(sed -n 's/^spef //p' $(ECO_BUILD)/start_origin.txt) ECO_CONGESTION=$(ECO_CONGESTION) \
	  ECO_LIBS_slow="$(call corner_libs,$(CORNER_slow))" ECO_LIBS_typical="$(call corner_libs,$(CORNER_typical))" \
	  ECO_LIBS_fast="$(call corner_libs,$(CORNER_fast))" \
	  $(call pnr_script,flow/eco_hold.tcl,$(ECO_START_RESULTS)/6_final.odb,$(abspath $(ECO_BUILD))/eco) > $(ECO_BUILD)/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }; \
	echo "eco: repair and routing took $$(( $$(date +%s) - start )) s"
	grep -E "^ECO " $(ECO_BUILD)/eco.log
	$(call layout_run,do-finish do-gds,WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=$(ECO_VARIANT) $(LAYOUT_ARGS))
	$(call pnr_script,flow/write_views.tcl,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/final)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	$(call stage_report,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/final,extract)
	touch $@
