# Hold-margin ECO on the routed release

set prefix $::env(STAGE_PREFIX)
set margin $::env(ECO_HOLD_MARGIN)
set corners {slow typical fast}

# Load every corner, then the released database
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Time the release on sign-off's own extraction of it, at each corner. It is read ahead of the constraints and
# again after them, as sign-off reads it, so that the port budgets count from the tree's mean arrival with wires.
# The router's own extraction read the release's hold 1 to 3 ps better than sign-off's.
proc read_parasitics {name} {
  foreach corner $::corners {
    read_spef -corner $corner $name
  }
}
read_parasitics $::env(ECO_SPEF)
source $::env(PROJECT_ROOT)/flow/read_constraints.tcl
read_parasitics $::env(ECO_SPEF)

# Report hold and setup at each corner, with the hold ends under the margin
proc worst_slack {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $side path at corner $corner"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc report_corners {label} {
  foreach corner $::corners {
    set short [find_timing_paths -path_delay min -corner $corner -slack_max $::margin \
      -group_path_count 1000000 -endpoint_path_count 1]
    puts [format "ECO %s %s: hold %.1f ps, setup %.1f ps, %d hold ends under %.1f ps" $label $corner \
      [worst_slack min $corner] [worst_slack max $corner] [llength $short] $::margin]
  }
}
report_corners before

# Keep the released cells where they stand: record them, take out the fillers and lock the rest, so that only new
# cells are placed, in the free sites beside their loads.
set released {}
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill_masters [$master getName]
    continue
  }
  dict set released [$inst getName] [list [$master getName] [$inst getPlacementStatus] [$inst getLocation]]
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Keep the tie cells and their nets as released. Repair otherwise gives far loads tie cells of their own and moves
# ties nearer to their loads, which changes logic and placement that the ECO keeps.
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    lappend ties $inst
  }
}
proc hold_ties {value} {
  foreach inst $::ties {
    $inst setDoNotTouch $value
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        [$term getNet] setDoNotTouch $value
      }
    }
  }
}
hold_ties 1

# Pad the ends under the margin and place the new cells
global_route -start_incremental
source $::env(ECO_REPAIR_TCL)
detailed_placement
hold_ties 0

# Read where the new cells stand against the gcells that the release's global routing left over capacity
set crowded {}
set stream [open $::env(ECO_CONGESTION)]
foreach line [split [read $stream] \n] {
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend crowded [list $x1 $y1 $x2 $y2]
  }
}
close $stream
if {[llength $crowded] == 0} {
  error "no congested gcell in $::env(ECO_CONGESTION)"
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend new_cells $inst
  }
}
set near 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  foreach box $crowded {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 - 2.0 && $x <= $x2 + 2.0 && $y >= $y1 - 2.0 && $y <= $y2 + 2.0} {
      incr near
      break
    }
  }
}
puts "ECO congestion: [llength $new_cells] new cells, $near within 2 um of the [llength $crowded] gcells over capacity"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $prefix.drc.rpt

# Release the lock and fill the rows again with the release's fillers
dict for {name record} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $record 1]
  }
}
filler_placement $fill_masters
check_placement

# List the new, resized and moved cells, each new one with its distance to its load
set added 0
set resized 0
set moved 0
set report [open $prefix.cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] old_master status location
    if {$old_master ne $master} {
      incr resized
      puts $report "resized $name $old_master $master"
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      puts $report "moved $name from $location to [$inst getLocation]"
    }
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  incr added
  lassign [$inst getLocation] x y
  set output [$inst findITerm Y]
  set loads {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal]} {
        lassign [$term getAvgXY] found load_x load_y
        lappend loads [format %.2f [expr {(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]]
      }
    }
  }
  puts $report [format "added %s %s at %.3f %.3f, load at %s um" $name $master [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [join $loads ,]]
}
close $report
puts "ECO cells: $added added, $resized resized, $moved moved"

# Time the result on the router's own extraction, which reads hold somewhat better than sign-off's
extract_parasitics -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $prefix.spef
read_parasitics $prefix.spef
report_corners after
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 > $prefix.fast_hold.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $prefix.slow_setup.txt

write_db $::env(ECO_RESULTS)/5_route.odb
