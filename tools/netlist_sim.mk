# Final netlist simulation

# Run from X in four states, with the kit's cell models
NETLIST_SIM_EXE   ?= poppy
NETLIST_SIM_BUILD ?= $(FLOW_BUILD)/netlist_sim
CELL_MODEL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_SIM_CELLS := $(NETLIST_SIM_BUILD)/cells.v

# The kit models its RVT cells only; the LVT and SLVT cells behave alike and differ in name alone.
$(NETLIST_SIM_CELLS): $(wildcard $(CELL_MODEL_SOURCE)/asap7sc7p5t_*.v)
	mkdir -p $(NETLIST_SIM_BUILD)
	rm -f $@.tmp
	$(foreach flavor,L SL,$(foreach file,$^,sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(flavor)/g' $(file) >> $@.tmp;))
	mv $@.tmp $@

# Run bench $(2) (top $(3)) on netlist $(4) as job $(1), with plusargs $(5); the log is $(NETLIST_SIM_BUILD)/$(1).log
define netlist_sim
	mkdir -p $(NETLIST_SIM_BUILD)/$(1)
	printf '%s\n' $(NETLIST_SIM_CELLS) $(wildcard tb/macros/*.sv) $(4) $(2) > $(NETLIST_SIM_BUILD)/$(1)/files.f
	timeout 3600 $(NETLIST_SIM_EXE) sim -f $(NETLIST_SIM_BUILD)/$(1)/files.f --top $(3) -nospecify --timescale 1ns/1ps \
	  -I tests/netlist --cache $(NETLIST_SIM_BUILD)/$(1)/cache --build-threads $(NUM_CORES) $(5) \
	  > $(NETLIST_SIM_BUILD)/$(1).log 2>&1; status=$$?; tail -15 $(NETLIST_SIM_BUILD)/$(1).log; exit $$status
endef
