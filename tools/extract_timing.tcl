# Extraction for timing

# A plain extract_parasitics leaves the timer without wires until the SPEF is written and read again, so the
# extraction annotates the timer at once.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
