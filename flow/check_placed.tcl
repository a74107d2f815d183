# Placed-design checks for continuous integration

set database $::env(STAGE_DB)
set failures {}

foreach lib $::env(PLACE_LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every query of the constraints that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {![llength $result] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}

# Constraints of one mode
set mode $::env(STAGE_MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
foreach query $::unmatched {
  lappend failures "$mode: constraint matches nothing: $query"
}

# Unconstrained endpoints; check_setup lists them and returns 0 if it found any
set constrained [check_setup -verbose -unconstrained_endpoints]
if {!$constrained} {
  lappend failures "$mode: unconstrained endpoints, listed above"
}
puts "Check $mode: [llength $::unmatched] unmatched queries, unconstrained endpoints [expr {$constrained ? {none} : {found}}]"

# Macros: inside the core, on the manufacturing grid, fixed, at R0, and clear of each other
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro $name is at [$inst getOrient], not R0"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "Check macros: [llength $macros] checked"

# Supplies: every supply pin on its net, and each net one grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply $net_name: $message"
  }
}
puts "Check supplies: $open unconnected supply pins"

# Verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "[llength $failures] placed-design checks failed"
}
puts "Placed-design checks passed"
