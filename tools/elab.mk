# RTL elaboration for structural checks

# Elaborate the RTL into one flat module, $(1), with the SRAMs as black boxes and every signal kept by name
define rtl_elab
	mkdir -p $(dir $(1))
	gatesyn elab --top $(DESIGN_TOP) $(foreach name,$(SRAM_NAMES),--blackbox $(name)) --names -o $(1) \
	  $(SIM_MACROS) $(SIM_CELLS) $(RTL_FILES) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef
