# Risk path slack

set database $::env(STAGE_DB)
set prefix $::env(STAGE_PREFIX)

foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $database

# On a routed layout, sign-off's parasitics and the built trees; on a placed one (no STAGE_SPEF), placement
# estimates and ideal clocks
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Print the worst functional setup path of one group, or a line saying that it matches nothing
set report [open $prefix.risks.txt w]
proc risk {report name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "risk path '$name' matches no path"
  }
  set path [lindex $paths 0]
  set line [format "%-58s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts "Risk: $line"
}

# Receive write fan-out to each hold-buffer pair
foreach pair {0 1 2 3} {
  risk $report "receive write data to pair $pair" \
    -to [get_pins "u_hold.u_pair$pair.u_low.u_macro/wd_in* u_hold.u_pair$pair.u_high.u_macro/wd_in*"]
  risk $report "address and enables (receive and replay) to pair $pair" \
    -to [get_pins "u_hold.u_pair$pair.u_low.u_macro/addr_in* u_hold.u_pair$pair.u_low.u_macro/ce_in u_hold.u_pair$pair.u_low.u_macro/we_in u_hold.u_pair$pair.u_high.u_macro/addr_in* u_hold.u_pair$pair.u_high.u_macro/ce_in u_hold.u_pair$pair.u_high.u_macro/we_in"]
}

# Read data across the pair select to the replay registers
risk $report "hold-buffer read data across the pair select to the replay FIFO" -from [get_pins u_hold.*.u_macro/rd_out*]

# Fault-table compare to its hit register
risk $report "F1 tag compare to the F2 hit and entry registers" \
  -from [get_cells u_fault.f0_*] -to [get_cells {u_fault.f2_hit* u_fault.f2_mask*}]

# QP-state memory: the F3 decision to its write, and its read to the walk
risk $report "F3 listed and epoch select to the QP-state write" -to [get_pins u_qps.u_ram.u_macro/*_in*]
risk $report "QP-state read data to the walk registers" -from [get_pins u_qps.u_ram.u_macro/rd_out*]

# Register-port crossing, both ways, against its one-period bound
risk $report "register port request to the core" -from [get_clocks clk_reg] -to [get_clocks clk_core]
risk $report "core answer to the register port" -from [get_clocks clk_core] -to [get_clocks clk_reg]
close $report
