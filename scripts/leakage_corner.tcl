# Leakage at one corner

set corner $::env(LEAKAGE_CORNER)
set top $::env(LEAKAGE_TOP)
set netlist $::env(LEAKAGE_NETLIST)
set table_path $::env(LEAKAGE_TABLE)

# Read the corner's libraries and the netlist
suppress_msg 1212
foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
set cells [get_cells *]
puts "Leakage: $corner netlist $netlist, [llength $cells] instances"

# Count the SRAMs. The kit has a typical view of them only, so their leakage here is the typical figure, an estimate.
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
puts "Leakage: $corner [llength $srams] SRAMs on their typical views (estimate)"

# Report the design's leakage. It needs no activity, but the kit gives leakage by input state, which the tool weighs
# by its default probabilities where no activity is set.
with_output_to_variable summary {report_power -digits 9}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $summary -> total]} {
  error "no Total line in report_power"
}
puts [format "Leakage: %s total %.4f mW" $corner [expr {$total * 1e3}]]

# Map the report's instance names to their cells
set master [dict create]
foreach cell $cells {
  dict set master [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
}

# Write each instance's leakage and check their sum against the total. The instance report goes through a file
# because with_output_to_variable comes back empty for it.
puts "Leakage: $corner power of each instance"
report_power -instances $cells -digits 9 > $table_path.report
set stream [open $table_path.report]
set report [read $stream]
close $stream
set table [open $table_path w]
puts $table "instance\tcell\tleakage_w"
set rows 0
set sum 0.0
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage all name]} {
    continue
  }
  if {![string is double -strict $leakage]} {
    continue
  }
  set name [string map {\\ {}} $name]
  if {![dict exists $master $name]} {
    error "report_power names $name, which is not in the netlist"
  }
  puts $table "$name\t[dict get $master $name]\t$leakage"
  incr rows
  set sum [expr {$sum + $leakage}]
}
close $table
if {$rows != [llength $cells]} {
  error "report_power gave $rows instances of [llength $cells]"
}

# Allow 0.01 %, since the tool adds up the total in single precision
if {abs($sum - $total) > 1e-4 * abs($total)} {
  error [format "instance leakage sums to %.6f mW against the total of %.6f mW" [expr {$sum * 1e3}] [expr {$total * 1e3}]]
}
puts [format "Leakage: %s %d instances written to %s, %.4f mW" $corner $rows $table_path [expr {$sum * 1e3}]]
