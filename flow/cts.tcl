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

# Hang each SRAM clock pin on a buffer of its own, so that the SRAM is clocked one buffer stage ahead of the
# registers around it. Its inputs then meet the SRAM's 50 ps hold check with fewer hold buffers, and its read data
# gains the same time. The write inputs can spare it: their worst setup slack after the tree fell from 76 to 33 ps.
# The buffer's net is one level above the leaves, on a net that drives a parent of a leaf. SRAM_CLOCK_RULE picks it:
# "leaf" takes the net above the parent of the nearest leaf buffer, wherever that net's driver stands (the rule of
# releases 1.1 to 1.4); "driver" takes the net whose driver is nearest the SRAM's clock pin, within SRAM_CLOCK_REACH.
set rule $::env(SRAM_CLOCK_RULE)
if {$rule ni {leaf driver}} {
  error "SRAM_CLOCK_RULE is $rule, not leaf or driver"
}

# List the nets that drive parents of leaves, with their drivers
proc parent_input {leaf} {
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [[[$driver getInst] findITerm A] getNet]
}
set candidates {}
foreach leaf $leaves {
  set net [parent_input $leaf]
  if {$net eq {} || [dict exists $candidates [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set candidates [$net getName] [list $net [$driver getInst]]
  }
}
if {![dict size $candidates]} {
  error "clk_core has no net above a parent of a leaf"
}

set reach [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]
set index 0
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Find the nearest leaf buffer, whose cell the SRAM's buffer takes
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

  # Pick the net by the rule
  if {$rule eq "leaf"} {
    set source [[$best findITerm A] getNet]
    set driver [$source getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
    }
  } else {
    set source {}
    set driver_distance {}
    dict for {net_name entry} $candidates {
      lassign $entry net driver
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$source eq {} || $distance < $driver_distance} {
        set source $net
        set nearest $driver
        set driver_distance $distance
      }
    }
    if {$driver_distance > $reach} {
      error [format "no net above a parent of a leaf has its driver within %s um of %s (nearest %s, %.1f um)" \
        $::env(SRAM_CLOCK_REACH) $name [$nearest getName] [expr {$driver_distance / double($dbu)}]]
    }
  }
  set driver [$source getFirstOutput]
  set driver_name [$source getName]
  set driver_distance 0
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    set driver_name [[$driver getInst] getName]
    set driver_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }

  # Place the buffer beside the clock pin
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clk_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$pin_x - $width - round(2 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s joins %s of %s, %.1f um from its pin, beside %s at %.1f um" $name [$source getName] \
    $driver_name [expr {$driver_distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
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
