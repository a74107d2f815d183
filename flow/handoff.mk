# Hand-off views for the top

HANDOFF         := $(FINAL_BUILD)/handoff
HANDOFF_WORK    := $(FINAL_BUILD)/handoff_work
HANDOFF_PREFIX  := $(HANDOFF)/$(DESIGN_TOP)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_EXTRACT := $(FINAL_BUILD)/handoff_signoff

# The make target that writes this part's views, named in their banners
export HANDOFF_TARGET := handoff$(if $(filter compact,$(PART)),-compact)$(if $(filter 1200,$(SPEED_GRADE)),-1200)

.PHONY: handoff handoff-readings

# Liberty of one corner, $(1), in a session of its own
define handoff_lib
	STAGE_VIEWS=lib STAGE_CORNER=$(1) STAGE_SDC=$(HANDOFF_WORK)/func.model.sdc STAGE_SPEF=$(HANDOFF_PREFIX).spef \
	  STAGE_LIBS="$(call corner_libs,$(CORNER_$(1)))" \
	  $(call pnr_script,flow/write_handoff.tcl,$(FINAL_RESULTS)/6_final.odb,$(HANDOFF_PREFIX)) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@grep -h "^Views:" $(HANDOFF_WORK)/$(1).log

endef

# Constraints of one mode, $(1), as read on the slow corner
define handoff_sdc
	STAGE_VIEWS=sdc STAGE_SDC=constraints/$(1).sdc STAGE_SPEF=$(HANDOFF_PREFIX).spef \
	  STAGE_LIBS="$(call corner_libs,$(CORNER_slow))" \
	  $(call pnr_script,flow/write_handoff.tcl,$(FINAL_RESULTS)/6_final.odb,$(HANDOFF_PREFIX),$(1)) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@grep -h "^Views:" $(HANDOFF_WORK)/$(1).log

endef

# GDS, abstract, Liberty at each corner, netlist with sign-off's SPEF, SDC of each mode, pin order and scan chains.
# The SPEF is the one that sign-off timed: the last whole run's, if it read this DEF, or else that of a run of the
# parasitics check alone on it. The kit has one set of extraction rules, so every corner's SPEF is the same.
handoff: $(FINAL_STAMP)
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff: parasitics of $(FINAL_BUILD)/final.def from sign-off"
	$(PYTHON) scripts/signoff_extraction.py $(HANDOFF_SIGNOFF) $(FINAL_BUILD)/final.def $(FINAL_BUILD)/final.gds > $(HANDOFF_WORK)/origin.txt \
	  || $(PYTHON) scripts/signoff_extraction.py $(HANDOFF_EXTRACT) $(FINAL_BUILD)/final.def $(FINAL_BUILD)/final.gds > $(HANDOFF_WORK)/origin.txt \
	  || { signoff run $(CONFIG) --only parasitics --out $(HANDOFF_EXTRACT) > $(HANDOFF_EXTRACT).log 2>&1; \
	       $(PYTHON) scripts/signoff_extraction.py $(HANDOFF_EXTRACT) $(FINAL_BUILD)/final.def $(FINAL_BUILD)/final.gds > $(HANDOFF_WORK)/origin.txt; } \
	  || { cat $(HANDOFF_WORK)/origin.txt; tail -20 $(HANDOFF_EXTRACT).log; exit 1; }
	cat $(HANDOFF_WORK)/origin.txt
	spef=$$(sed -n 's/^spef //p' $(HANDOFF_WORK)/origin.txt) && \
	  cmp $$spef $$(dirname $$spef)/TT.spef && cmp $$spef $$(dirname $$spef)/FF.spef && cp $$spef $(HANDOFF_PREFIX).spef

	grep -v set_driving_cell constraints/func.sdc > $(HANDOFF_WORK)/func.model.sdc
	$(foreach corner,$(REPORT_CORNERS),$(call handoff_lib,$(corner)))
	$(foreach mode,$(MODES),$(call handoff_sdc,$(mode)))

	STAGE_VIEWS=layout STAGE_LIBS= $(call pnr_script,flow/write_handoff.tcl,$(FINAL_RESULTS)/6_final.odb,$(HANDOFF_WORK)/$(DESIGN_TOP)) \
	  > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	@grep -h "^Views:" $(HANDOFF_WORK)/layout.log
	mv $(HANDOFF_WORK)/$(DESIGN_TOP).v $(HANDOFF_WORK)/$(DESIGN_TOP).pins $(HANDOFF_WORK)/$(DESIGN_TOP).pin_placement.tcl $(HANDOFF)/
	$(PYTHON) scripts/abstract_m7.py $(HANDOFF_WORK)/$(DESIGN_TOP).closed.lef $(HANDOFF_WORK)/$(DESIGN_TOP).exact.lef $(HANDOFF_PREFIX).lef

	cp $(FINAL_BUILD)/final.gds $(HANDOFF_PREFIX).gds
	cp $(FINAL_RESULTS)/scan_chains.txt $(HANDOFF_PREFIX).chains
	{ echo "Parasitics"; sed 's/^/  /' $(HANDOFF_WORK)/origin.txt; } > $(HANDOFF)/ORIGIN
	cd $(HANDOFF) && sha256sum $(DESIGN_TOP).* > SHA256SUMS
	ls -l $(HANDOFF)

# Netlist and SPEF read back at one corner, $(1), with the mean clock arrival there
define handoff_readback
	HANDOFF_PREFIX=$(HANDOFF_PREFIX) HANDOFF_TOP=$(DESIGN_TOP) HANDOFF_CORNER=$(1) HANDOFF_SLEW=$(HANDOFF_SLEW) HANDOFF_CORE_PERIOD=$(CORE_PERIOD_PS) \
	  HANDOFF_LIBS="$(call corner_libs,$(CORNER_$(1)))" sta -no_splash -exit scripts/read_handoff_spef.tcl \
	  > $(HANDOFF_WORK)/readback.$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/readback.$(1).log; exit 1; }
	@grep -h "^Readback" $(HANDOFF_WORK)/readback.$(1).log

endef

# Core period of the design file, in ps
CORE_PERIOD_PS := $(shell $(PYTHON) -c 'import json; print(round(1000 * json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"]))' 2>/dev/null)

# What the views say when read as the top reads them: arcs against the port budgets, clock pins, pins by edge
# and layer, supply pins, free M7 tracks, and the netlist with its SPEF
HANDOFF_SLEW := 20
handoff-readings:
	$(foreach corner,$(REPORT_CORNERS),$(call handoff_readback,$(corner)))
	$(PYTHON) scripts/read_handoff.py --views $(HANDOFF) --top $(DESIGN_TOP) --def $(FINAL_BUILD)/final.def --slew $(HANDOFF_SLEW) \
	  --arrivals $(foreach corner,$(REPORT_CORNERS),$(HANDOFF_WORK)/readback.$(corner).log) \
	  --signoff $$(sed -n 's/^run \([^ ]*\) .*/\1/p' $(HANDOFF_WORK)/origin.txt) > $(HANDOFF_WORK)/readings.txt \
	  || { cat $(HANDOFF_WORK)/readings.txt; exit 1; }
	cat $(HANDOFF_WORK)/readings.txt
	@# the order of the pins on each edge against release 1.1's committed pin order
	@if cmp -s <(awk '!/^#/ {print $$1, $$2, $$3}' $(RELEASE_PIN_ORDER)) <(awk '!/^#/ {print $$1, $$2, $$3}' $(HANDOFF_PREFIX).pins); then \
	  echo "Pin order: equal to release 1.1's on every edge ($$(grep -vc '^#' $(HANDOFF_PREFIX).pins) pins)"; \
	else echo "Pin order: differs from release 1.1's"; exit 1; fi
