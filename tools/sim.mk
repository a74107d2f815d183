# Testbench runs in Verilator and in Poppy

SIM_BUILD   ?= build/bench
SIM_THREADS ?= 4
SIM_FIELD    = $(shell python3 -c "import json; d = json.load(open('design.json')); print($(1))")

SIM_RTL     := $(call SIM_FIELD,' '.join(d['files']))
SIM_TB      := $(call SIM_FIELD,' '.join(d['bench']['files']))
SIM_PERIOD  := $(call SIM_FIELD,d['clocks'][0]['period_ns'])
SIM_MACROS  := $(wildcard tb/macros/*.sv)
SIM_CELLS   := $(SIM_BUILD)/cells.sv

# Runs, one name each, with their plusargs
RUNS ?= workload coalesce qp_order-wrap_choice join_burst-walk_stall ack_race-stale_ack reg_reset-reset_access \
        pair_conflict reset_phase bad_response-write_stall late_packet full_table overlap_hold
RUN_workload                 := +test=workload +seed=1
RUN_coalesce                 := +test=coalesce +seed=2
RUN_qp_order-wrap_choice     := +test=qp_order+wrap_choice +seed=3
RUN_join_burst-walk_stall    := +test=join_burst+walk_stall +seed=4
RUN_ack_race-stale_ack       := +test=ack_race+stale_ack +seed=5
RUN_reg_reset-reset_access   := +test=reg_reset+reset_access +seed=6
RUN_pair_conflict            := +test=pair_conflict +seed=7
RUN_reset_phase              := +test=reset_phase +seed=8 +verilator+rand+reset+2 +verilator+seed+8
RUN_bad_response-write_stall := +test=bad_response+write_stall +seed=9
RUN_late_packet              := +test=late_packet +seed=10
RUN_full_table               := +test=full_table +seed=11
RUN_overlap_hold             := +test=overlap_hold +seed=12

# Poppy takes the random start state as an option rather than a plusarg
POPPY_reset_phase := --two-state=random:8 --two-state-module pollux_pfe

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   --top-module pollux_pfe_tb -j $(SIM_THREADS)
POPPY_FLAGS     := --timescale 1ns/1ps --top pollux_pfe_tb --build-threads $(SIM_THREADS)
VERILATOR_BIN   := $(SIM_BUILD)/verilator/Vpollux_pfe_tb
MODEL_BIN       := $(SIM_BUILD)/model/Vpollux_pfe_tb

.PHONY: bench bench-verilator bench-poppy bench-model

# Behavioural models of the kit cells that the RTL instantiates; sign-off brings the kit's own.
# A cell without a model here stops the build.
$(SIM_CELLS): $(SIM_RTL)
	@mkdir -p $(SIM_BUILD)
	@rm -f $@
	@for cell in $$(grep -oh '[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $(SIM_RTL) | sort -u); do \
	  case $$cell in \
	    ICG*)  body="output logic GCLK, input logic ENA, input logic SE, input logic CLK); logic enable; always_latch if (!CLK) enable = ENA | SE; assign GCLK = CLK & enable;" ;; \
	    INV*)  body="output logic Y, input logic A); assign Y = ~A;" ;; \
	    BUF*)  body="output logic Y, input logic A); assign Y = A;" ;; \
	    AND2*) body="output logic Y, input logic A, input logic B); assign Y = A & B;" ;; \
	    OR2*)  body="output logic Y, input logic A, input logic B); assign Y = A | B;" ;; \
	    NAND2*) body="output logic Y, input logic A, input logic B); assign Y = ~(A & B);" ;; \
	    NOR2*) body="output logic Y, input logic A, input logic B); assign Y = ~(A | B);" ;; \
	    AO22*) body="output logic Y, input logic A1, input logic A2, input logic B1, input logic B2); assign Y = (A1 & A2) | (B1 & B2);" ;; \
	    *) echo "no simulation model for kit cell $$cell"; rm -f $@; exit 1 ;; \
	  esac; \
	  printf 'module %s (%s\nendmodule\n' "$$cell" "$$body" >> $@; \
	done
	@touch $@

$(VERILATOR_BIN): $(SIM_RTL) $(SIM_TB) $(SIM_MACROS) $(SIM_CELLS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o $(@F) $(SIM_MACROS) $(SIM_CELLS) $(SIM_RTL) $(SIM_TB) \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# The bench with the model standing in for the design, to check the bench itself
$(MODEL_BIN): $(SIM_TB)
	@mkdir -p $(@D)
	sed 's/^  pollux_pfe dut (/  pfe_ref_model dut (/' tb/pollux_pfe_tb.sv > $(@D)/pollux_pfe_tb.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o $(@F) tb/pfe_ref_model.sv $(@D)/pollux_pfe_tb.sv \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# Run every entry of RUNS with one executable: $(1) the log folder, $(2) the executable
define sim_binary_runs
	@$(foreach run,$(RUNS),echo "$(1): $(run)"; \
	  timeout 600 $(2) $(RUN_$(run)) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$(1)/$(run).log 2>&1;) true
endef

define sim_poppy_runs
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(SIM_MACROS) $(SIM_CELLS) $(SIM_RTL) $(SIM_TB) > $(SIM_BUILD)/poppy/files.f
	@$(foreach run,$(RUNS),echo "poppy: $(run)"; \
	  timeout 1800 poppy sim -f $(SIM_BUILD)/poppy/files.f $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy/cache \
	    $(POPPY_$(run)) $(RUN_$(run)) +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/poppy/$(run).log 2>&1;) true
endef

# Print one line a run, with its result and figures; fail if a run did not end with BENCH PASS.
SIM_REPORT = failed=0; for folder in $(1); do for run in $(RUNS); do \
	  log=$(SIM_BUILD)/$$folder/$$run.log; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-10s %-5s %-14s %s\n' $$folder $$result $$run \
	    "$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	done; done; exit $$failed

bench: $(VERILATOR_BIN) $(SIM_CELLS)
	$(call sim_binary_runs,verilator,$(VERILATOR_BIN))
	$(call sim_poppy_runs)
	@$(call SIM_REPORT,verilator poppy)

bench-verilator: $(VERILATOR_BIN)
	$(call sim_binary_runs,verilator,$(VERILATOR_BIN))
	@$(call SIM_REPORT,verilator)

bench-poppy: $(SIM_CELLS)
	$(call sim_poppy_runs)
	@$(call SIM_REPORT,poppy)

bench-model: $(MODEL_BIN)
	$(call sim_binary_runs,model,$(MODEL_BIN))
	@$(call SIM_REPORT,model)
