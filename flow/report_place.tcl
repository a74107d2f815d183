# Timing and area of the placed design

set database $::env(STAGE_DB)
set prefix $::env(STAGE_PREFIX)

foreach lib $::env(PLACE_LIBS) {
  read_liberty $lib
}
read_db $database

# Constraints of one mode, on placement estimates
set mode $::env(STAGE_MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summary, endpoints by group, then the worst paths in full
set report [open $prefix.$mode.timing.txt w]
puts $report [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $prefix.$mode.timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 >> $prefix.$mode.timing.txt

# Hold-buffer read path: SRAM data through the pair select into the replay register
report_checks -path_delay max -through [get_pins -hierarchical u_hold*u_macro/rd_out*] -group_path_count 3 \
  -fields {slew cap} -digits 1 > $prefix.$mode.sram_read.txt
puts "Timing $mode: [join [split [exec head -3 $prefix.$mode.timing.txt] \n] {, }]"
report_design_area
