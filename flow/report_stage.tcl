# Stage timing and clock report

set database $::env(STAGE_DB)
set prefix $::env(STAGE_PREFIX)
set mode $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)

# Load one corner's libraries alone: with several corners loaded, the fast view gets the slow delays
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $database

# Parasitics: extracted once routed, from the guides after global routing, else estimated with clock wires on M5
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE_PARASITICS) eq "guides"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_guides [file join [file dirname $database] route.guide]
} elseif {$::env(STAGE_PARASITICS) ne "extract"} {
  set_wire_rc -clock -layer M5
}
proc stage_parasitics {} {
  if {$::env(STAGE_PARASITICS) eq "extract"} {
    source [file join $::env(PROJECT_ROOT) tools extract_timing.tcl]
  } elseif {$::env(STAGE_PARASITICS) eq "guides"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
stage_parasitics

# Constraints of the mode, read on the wires as sign-off reads them: the port budgets count from the mean clock
# arrival of the built tree, and its reference register, picked without wires, was up to 5 ps off at the fast
# corner. The parasitics are taken again so that the constraints' output loads count.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
stage_parasitics

# Slack summary
set name "$prefix.$mode.$corner"
set report [open $name.timing.txt w]
puts $report [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $name.timing.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $name.timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $name.timing.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $name.timing.txt
puts "Timing $mode $corner: [join [split [exec head -3 $name.timing.txt] \n] {, }]"

# Clock pins of registers and SRAMs: the slowest edge and the spread of arrivals
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
set clocks [open $name.clock.txt w]
puts $clocks [format "register clock pin slew max %.1f ps at %s" $slowest $slowest_pin]
close $clocks
report_clock_skew -digits 1 >> $name.clock.txt
report_clock_latency -digits 1 >> $name.clock.txt
puts "Clock $mode $corner: [exec head -1 $name.clock.txt]"
