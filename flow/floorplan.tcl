# Outline record and scan flop swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record the outline and the share of it that the synthesized cells and the SRAMs take
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]
set outline [open $::env(REPORTS_DIR)/outline.txt w]
puts $outline [format "cells_um2 %.1f" $cell_area]
puts $outline [format "macros_um2 %.1f" $macro_area]
puts $outline [format "core_um %.3f x %.3f" $core_width $core_height]
puts $outline [format "core_um2 %.1f" [expr {$core_width * $core_height}]]
puts $outline [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $outline [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline [format "aspect_ratio %.4f" [expr {$core_height / $core_width}]]
close $outline
puts "Outline: [format {%.1f x %.1f um core for %.0f um2 of cells and %.0f um2 of SRAMs} $core_width $core_height $cell_area $macro_area]"

source [file join [file dirname [info script]] scan_swap.tcl]
