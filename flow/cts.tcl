# Clock tree follow-up

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the buffers of the ungated clk_core tree that drive register clock pins
set leaves {}
set nets [list [$block findNet clk_core]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[$master isSequential] && ![$master isBlock]} {
      set drives_registers 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_registers && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
  }
}
if {![llength $leaves]} {
  error "clk_core has no buffered leaf nets"
}

# Hang each SRAM clock pin on a buffer of its own, driven from the net one stage above the nearest leaf buffer,
# so that the SRAM is clocked one buffer stage ahead of the registers around it. Its inputs then meet the SRAM's
# 50 ps hold check with fewer hold buffers, and its read data gains the same time. The write inputs can spare it:
# their worst setup slack after the tree fell from 76 to 33 ps.
set index 0
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set source [[$best findITerm A] getNet]
  set driver [$source getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clk_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$pin_x - $width - round(2 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s joins %s above %s, %.1f um from its pin" $name [$source getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Reorder the chains on the propagated clocks, then repair. The constraints are read on estimated wires, so that
# the port budgets count from the tree's mean arrival with wires, and the estimate is taken again for their loads.
estimate_parasitics -placement
source [file join [file dirname [info script]] read_constraints.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Summary
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
