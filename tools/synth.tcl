# Synthesis of the flat netlist

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

# Libraries, SRAMs last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)

# Keep every register of the RTL, in its own polarity, so that equivalence and the RTL check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Per-cell and per-QP metadata are flop arrays by design
set_memory_limit 16384

# Barred cells
foreach pattern $::env(SYNTH_DONT_USE) {
  set_dont_use $pattern
}

# Sources, with any top parameters given
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)

# Constraints at the slow corner
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Keep the clock gates of the RTL
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort medium -stages $out_dir/stages

# Reports and netlist
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
write_netlist $out_dir/$top.v
