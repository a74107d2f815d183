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

ECO_HASH  := $(call content_hash,flow/eco.mk flow/eco_hold.tcl flow/read_constraints.tcl tools/eco_repair.tcl,$(GDS_HASH) $(ECO_HOLD_MARGIN))
ECO_STAMP := $(ECO_BUILD)/stamps/eco.$(ECO_HASH)

.PHONY: eco

eco: $(ECO_STAMP)

# Pad the release's short hold ends on its routed database, then fill, report and merge the GDS as the flow does.
# The stage starts from the final database of the unchanged flow and writes its own variant of the flow's results.
$(ECO_STAMP): $(GDS_STAMP)
	rm -rf $(ECO_BUILD) && mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/stamps
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	@echo "eco: sign-off's extraction of $(FLOW_BUILD)/final.def"
	signoff run $(CONFIG) --only parasitics -D layout=$(FLOW_BUILD) --out $(ECO_START_SIGNOFF) -j 8 \
	  > $(ECO_START_SIGNOFF).log 2>&1 || { tail -20 $(ECO_START_SIGNOFF).log; exit 1; }
	$(PYTHON) scripts/signoff_extraction.py $(ECO_START_SIGNOFF) $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds \
	  > $(ECO_BUILD)/start_origin.txt || { cat $(ECO_BUILD)/start_origin.txt; exit 1; }
	@echo "eco: hold ends under $(ECO_HOLD_MARGIN) ps on $(FLOW_RESULTS)/6_final.odb"
	start=$$(date +%s); \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RESULTS=$(abspath $(ECO_RESULTS)) ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl) \
	  ECO_SPEF=$$(sed -n 's/^spef //p' $(ECO_BUILD)/start_origin.txt) ECO_CONGESTION=$(ECO_CONGESTION) \
	  ECO_LIBS_slow="$(call corner_libs,$(CORNER_slow))" ECO_LIBS_typical="$(call corner_libs,$(CORNER_typical))" \
	  ECO_LIBS_fast="$(call corner_libs,$(CORNER_fast))" \
	  $(call pnr_script,flow/eco_hold.tcl,$(FLOW_RESULTS)/6_final.odb,$(abspath $(ECO_BUILD))/eco) > $(ECO_BUILD)/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }; \
	echo "eco: repair and routing took $$(( $$(date +%s) - start )) s"
	grep -E "^ECO " $(ECO_BUILD)/eco.log
	$(call layout_run,do-finish do-gds,WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=$(ECO_VARIANT) $(LAYOUT_ARGS))
	$(call pnr_script,flow/write_views.tcl,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/final)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	$(call stage_report,$(ECO_RESULTS)/6_final.odb,$(ECO_BUILD)/final,extract)
	touch $@
