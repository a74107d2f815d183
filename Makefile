# Pollux-PFE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Part and speed grade. PART is full (the released outline) or compact (the derivative in 80 % of the die);
# SPEED_GRADE is 1100 (1.1 GHz) or 1200 (1.2 GHz). Each pair has its own configuration, build folder and design
# file, and a pair without them stops here. The constraints read the grade from PFE_SPEED_GRADE and the layout
# settings the part from PFE_PART at every step. A sub-make that builds a released part names both variables,
# since make passes the caller's command-line variables down.
SPEED_GRADE ?= 1100
PART        ?= full
PAIR        := $(PART)-$(SPEED_GRADE)
CONFIG_full-1100    := signoff/pollux_pfe.toml
CONFIG_full-1200    := signoff/pollux_pfe_1200.toml
CONFIG_compact-1100 := signoff/pollux_pfe_compact.toml
CONFIG_compact-1200 := signoff/pollux_pfe_compact_1200.toml
BUILD_full-1100     := build
BUILD_full-1200     := build/grade1200
BUILD_compact-1100  := build/compact
BUILD_compact-1200  := build/compact1200
ifeq ($(and $(CONFIG_$(PAIR)),$(BUILD_$(PAIR))),)
$(error PART=$(PART) SPEED_GRADE=$(SPEED_GRADE) has no configuration or build folder)
endif
CONFIG      := $(CONFIG_$(PAIR))
GRADE_BUILD := $(BUILD_$(PAIR))
ifneq ($(SPEED_GRADE),1100)
DESIGN_JSON := designs/pollux_pfe_$(SPEED_GRADE).json
endif
export PFE_SPEED_GRADE := $(SPEED_GRADE)
export PFE_PART := $(PART)

-include tools/tools.mk
-include tools/sim.mk
-include tools/elab.mk
-include flow/flow.mk
-include flow/handoff.mk
-include model/model.mk

.PHONY: help test test-1200 reset-cone ci signoff clean

help:
	@echo "make test      sign-off of the lock, design, testbench, coverage and mutants (the CI test command)"
	@echo "make bench     every testbench run in the simulator"
	@echo "make reset-cone no register kept through a core reset takes logic from its asynchronous assertion"
	@echo "make model     the protocol models (outside CI)"
	@echo "make synth     synthesis at the slow corner"
	@echo "make place     floorplan, power grid and placement"
	@echo "make tree      clock arrivals of the port registers and SRAMs after the tree; stops the compact part at"
	@echo "               1.2 GHz on an SRAM clocked no earlier than its neighbours"
	@echo "make swap      the 1.2 GHz grade and the compact part at 1.2 GHz: SLVT cells to LVT on the routed database,"
	@echo "               ahead of the hold ECO"
	@echo "make ci        everything that CI runs"
	@echo "make signoff   the flow to GDS, the hold ECO on it and the full sign-off run of the ECO layout"
	@echo "make signoff-release the release run of sign-off on the layout of the last signoff target"
	@echo "make record    the layout's figures into runs/signoff.csv (after a passing sign-off run)"
	@echo "make eco-report what the ECO changed, and the hold ends under the margin by path class"
	@echo "make power-classes power by cell class at TT from the last full sign-off run, and leakage at SS"
	@echo "make drc-samples, drc-windows two more draws of sign-off's DRC sample, and the windows that three samples read"
	@echo "make handoff   the views for the top in build/eco/handoff; make handoff-readings prints what they say"
	@echo "make signoff-1200, record-1200, handoff-1200, handoff-readings-1200"
	@echo "               the same for the 1.2 GHz grade, in build/grade1200 (SPEED_GRADE=1200 with any other target)"
	@echo "make signoff-compact, record-compact, handoff-compact, handoff-readings-compact"
	@echo "               the same for the compact derivative, in build/compact (PART=compact SPEED_GRADE=1100 with any"
	@echo "               other target)"
	@echo "make signoff-compact-1200, record-compact-1200, handoff-compact-1200, handoff-readings-compact-1200"
	@echo "               the same for the compact derivative at 1.2 GHz, in build/compact1200 (PART=compact"
	@echo "               SPEED_GRADE=1200 with any other target)"

# sign-off of the function group that needs only the sources
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/test

# The 1.2 GHz grade's design and testbench checks, the bench at its core period
test-1200:
	signoff run signoff/pollux_pfe_1200.toml --only design,bench -j 4 --out build/grade1200/signoff/test

# No register that a core reset leaves as it is may take logic from the core reset's asynchronous assertion
RESET_SYNCHRONIZERS := u_core_reset.stages u_reg_reset.stages u_reg_reset_local.sync_out u_reg_reset_to_core.sync_out \
                       u_core_reset_to_handshake.sync_out
reset-cone: $(SIM_CELLS)
	$(call rtl_elab,$(GRADE_BUILD)/reset_cone/flat.sv)
	$(PYTHON) scripts/check_reset_cone.py --flat $(GRADE_BUILD)/reset_cone/flat.sv --top $(DESIGN_TOP) \
	  --macros $(SIM_MACROS) --resets $(RESET_SYNCHRONIZERS) --takers u_core_reset_to_handshake \
	  --work $(GRADE_BUILD)/reset_cone

# what CI runs after the test command
ci: test test-1200 reset-cone ci-flow ci-compact

clean:
	rm -rf build/*
