# Tool invocations of the layout flow

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= $(shell command -v laypnr)
EQUIV_EXE  ?= eqcheck

# Synthesis of the flat netlist into $(1), with top parameters $(2) (NAME=VALUE)
define synth_run
	mkdir -p $(1)
	env SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(1) NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL_FILES)" \
	  SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_PARAMETERS="$(2)" \
	  $(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]" $(1)/synth.log || true
endef

# Tree builder's own options, which the clock tree settings (CTS_ARGS in flow/cts.mk) end with: buffers alone, so
# that every net of the tree keeps the clock's polarity and the SRAMs can join it, the sink slew aimed at
# sign-off's limit for the typical corner, and a skew bound, without which the builder spends skew on timing
CTS_BUILDER_RELEASED := -no_inverters -max_sink_slew 60 -max_skew 30

# Options by part and grade. The released parts keep the string that built them, so that their layouts rebuild
# exactly. The compact part at 1.2 GHz keeps it too: its ten-sink leaves came from the leaf buffer that the builder
# picked (LPN-0154 bounds a leaf by its slew aim of 32.6 ps, which a BUFx4 meets at about ten register clock
# pins), not from one of these options, and its layout settings give the buffer list.
CTS_BUILDER_ARGS_full-1100    := $(CTS_BUILDER_RELEASED)
CTS_BUILDER_ARGS_full-1200    := $(CTS_BUILDER_RELEASED)
CTS_BUILDER_ARGS_compact-1100 := $(CTS_BUILDER_RELEASED)
CTS_BUILDER_ARGS_compact-1200 := $(CTS_BUILDER_RELEASED)
CTS_BUILDER_ARGS := $(CTS_BUILDER_ARGS_$(PAIR))

# Stock layout flow on the router: $(1) is the list of steps, $(2) settings that replace the defaults (the ECO
# gives its own work folder and variant). The repair after global routing runs in grt_repair.tcl, for the
# router's option that stops hold padding. The routed design gets the router's own repair on extracted parasitics
# (route_repair.tcl), since its plain repair_timing times a routed design on estimates.
define layout_run
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  OPENROAD_EXE=$(PNR_EXE) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CTS_BUILDER_ARGS="$(CTS_BUILDER_ARGS)" \
	  SKIP_INCREMENTAL_REPAIR=1 POST_GLOBAL_ROUTE_TCL=$(abspath tools/grt_repair.tcl) \
	  POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl) $(2) $(1)
endef

# One script on the router: $(1) the script, $(2) the stage database, $(3) the prefix of its outputs, $(4) the mode
pnr_script = env STAGE_DB=$(2) STAGE_PREFIX=$(3) STAGE_MODE=$(4) $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) $(1)

# Equivalence of the placed netlist with the RTL, in folder $(1)
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/placed.v
	cp -r $(FLOW_BUILD)/synth/stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_reg']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(NUM_CORES)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef
