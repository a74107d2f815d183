# Leakage recovery by Vt swap

# Check the settings of the mode
if {![info exists ::env(SWAP_MODE)] || $::env(SWAP_MODE) ni {hold swap}} {
  error "SWAP_MODE must be hold or swap"
}
set mode $::env(SWAP_MODE)
set required {STAGE_LIBS STAGE_DB PLATFORM_DIR PROJECT_ROOT SWAP_HOLD_ENDS}
if {$mode eq "hold"} {
  lappend required SWAP_HOLD_MARGIN SWAP_HOLD_SCAN
} else {
  lappend required SWAP_MARGIN SWAP_DB STAGE_PREFIX
}
foreach name $required {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "environment variable $name is not set"
  }
}
foreach name [concat $::env(STAGE_LIBS) [list $::env(STAGE_DB) $::env(PLATFORM_DIR)/setRC.tcl]] {
  if {![file isfile $name]} {
    error "file $name not found"
  }
}
if {$mode eq "hold" && $::env(SWAP_HOLD_SCAN) ni {held free}} {
  error "SWAP_HOLD_SCAN must be held or free"
}
if {$mode eq "swap" && ![file isfile $::env(SWAP_HOLD_ENDS)]} {
  error "hold end list $::env(SWAP_HOLD_ENDS) not found: run the hold mode at the fast corner first"
}

# Time the run for the progress lines
set started [clock milliseconds]
proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Load one corner's libraries alone, because with several corners loaded the fast view gets the slow delays
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(PROJECT_ROOT) tools extract_timing.tcl]

# Read the functional constraints on the built tree, then extract again so that their output loads count
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Free the scan enable for a hold list read as the ECO reads hold, so that the shift hops count too
if {$mode eq "hold" && $::env(SWAP_HOLD_SCAN) eq "free"} {
  unset_case_analysis [get_ports scan_en]
}
source [file join $::env(PROJECT_ROOT) tools extract_timing.tcl]

# Check that the timer counts in ps, the unit of the margins
if {[sta::time_sta_ui 1e-12] != 1.0} {
  error "the timer's time unit is not 1 ps"
}
puts "Loaded [file tail $::env(STAGE_DB)] in [elapsed]"

# Return the worst slack of one side, in ps
proc worst_slack {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $side path found"
  }
  return [get_property [lindex $ends 0] slack]
}

# Return the ends of one side under a slack, each with its worst slack and its pin
proc ends_under {side limit} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 10000000 \
    -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack $pin]
    }
  }
  return $found
}

# List the ends under the hold margin at the fast corner, whose cones the swap leaves alone
if {$mode eq "hold"} {
  set hold_margin $::env(SWAP_HOLD_MARGIN)
  set hold_wns [worst_slack min]
  set short [ends_under min $hold_margin]
  set stream [open $::env(SWAP_HOLD_ENDS) w]
  puts $stream "# [dict size $short] ends with hold slack under $hold_margin ps"
  foreach name [lsort [dict keys $short]] {
    puts $stream $name
  }
  close $stream
  puts [format "Hold ends: %d under %s ps with scan enable %s, hold WNS %+.1f ps, listed in %s (%s)" \
    [dict size $short] $hold_margin $::env(SWAP_HOLD_SCAN) $hold_wns $::env(SWAP_HOLD_ENDS) [elapsed]]
  exit 0
}

# Return the leakage of the standard cells, without the SRAMs, in W. The timer's design power lists internal,
# switching, leakage and total power for the whole design, then for the register, logic, clock, macro and pad
# groups, so the leakage of all is the third entry and that of the macros, the SRAMs here, the nineteenth.
proc cell_leakage {} {
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 2]
  set macros [lindex $power 18]
  if {$total eq "" || $total <= 0.0} {
    error "no leakage power found"
  }
  return [expr {$total - $macros}]
}

# Read the hold ends and keep every cell of their fanin cones
set stream [open $::env(SWAP_HOLD_ENDS)]
set lines [split [string trim [read $stream]] \n]
close $stream
if {![regexp {^# ([0-9]+) } [lindex $lines 0] -> listed]} {
  error "$::env(SWAP_HOLD_ENDS) does not begin with the count of its ends"
}
set hold_pins {}
foreach name [lrange $lines 1 end] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "hold end $name is not a pin or port of the design"
  }
  lappend hold_pins $pin
}
if {[llength $hold_pins] != $listed} {
  error "$::env(SWAP_HOLD_ENDS) lists [llength $hold_pins] ends, its header $listed"
}
set held {}
if {[llength $hold_pins]} {
  set cone [get_fanin -to $hold_pins -only_cells]
  foreach cell $cone {
    dict set held [get_full_name $cell] 1
  }

  # Keep the other loads of the cones' nets as well. An LVT input has less capacitance, so swapping a side load
  # speeds up the cone's driver and takes up to 0.3 ps off a listed end's hold slack at the fast corner.
  set drivers [get_pins -quiet -of_objects $cone -filter "direction == output"]
  if {[llength $drivers]} {
    foreach cell [get_fanout -from $drivers -pin_levels 1 -only_cells] {
      dict set held [get_full_name $cell] 1
    }
  }
}
puts "Hold ends: $listed read, [dict size $held] cells in their cones and on their nets ([elapsed])"

# Find the SLVT cells that have an LVT twin and may change. Decap, filler and tap cells have no timing view
# and are left as placed.
set db [ord::get_db]
set candidates {}
set slvt_cells 0
set skipped [dict create {hold ends} 0 {clock network} 0 {dont touch} 0 {no LVT twin} 0]
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
  if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
    continue
  }
  incr slvt_cells
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set slvt [$inst getMaster]
  regsub {_ASAP7_75t_SL$} [$slvt getName] _ASAP7_75t_L lvt_name
  set lvt [$db findMaster $lvt_name]
  if {$lvt eq "NULL"} {
    dict incr skipped {no LVT twin}
    continue
  }
  if {[llength [get_lib_cells -quiet */$lvt_name]] == 0} {
    error "$lvt_name has a layout view but no timing view in STAGE_LIBS"
  }
  if {[dict exists $held $name]} {
    dict incr skipped {hold ends}
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr skipped {dont touch}
    continue
  }
  # Treat a cell as part of the clock network when a pin carries a clock other than at a register clock pin,
  # or when an input sits on a clock net
  set on_clock 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[get_property $pin is_clock] || ([get_property $pin direction] eq "input" && $net ne "NULL" \
      && [$net getSigType] eq "CLOCK")} {
      set on_clock 1
      break
    }
  }
  if {$on_clock} {
    dict incr skipped {clock network}
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  dict set candidates $name [list $inst $slvt $lvt $outputs]
}
if {[dict size $candidates] == 0} {
  error "no SLVT cell can be swapped"
}
set kept [join [lmap {reason count} $skipped {string cat $count " " $reason}] {, }]
puts "Candidates: [dict size $candidates] of $slvt_cells SLVT cells, kept $kept ([elapsed])"

# Count the cells with a timing view, for the SLVT share
set timed_cells 0
foreach cell [get_cells *] {
  if {[llength [get_lib_cells -quiet -of_objects $cell]]} {
    incr timed_cells
  }
}

# Record the timing and leakage before the swap
set margin $::env(SWAP_MARGIN)
set wns_before [worst_slack max]
set leakage_before [cell_leakage]
set under_before [ends_under max $margin]
puts [format "Before: setup WNS %+.1f ps, %d ends under %s ps, leakage %.3f mW" $wns_before \
  [dict size $under_before] $margin [expr {$leakage_before * 1e3}]]

# Return a cell's worst setup slack over its outputs; unconstrained outputs count as the most slack
proc cell_slack {name} {
  set worst 1e30
  foreach pin [lindex [dict get $::candidates $name] 3] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Return the ends that the swap has pushed under the margin, or that were under it and got worse. A loss of
# up to 0.001 ps is taken as rounding.
proc failing_ends {} {
  set failing {}
  dict for {name record} [ends_under max $::margin] {
    set slack [lindex $record 0]
    if {![dict exists $::under_before $name] || $slack < [lindex [dict get $::under_before $name] 0] - 0.001} {
      dict set failing $name $record
    }
  }
  return $failing
}

# Swap one cell to a master
proc set_master {name master} {
  set inst [lindex [dict get $::candidates $name] 0]
  if {![$inst swapMaster $master]} {
    error "cannot swap $name to [$master getName]"
  }
}

# Swap in batches, most slack first. The order is taken again before each batch, and a cell whose slack is
# already under the margin is dropped, since its swap could only be undone. A batch that loses more than a
# quarter of its cells halves the next one, down to 20 cells, because near the margin a failing end's cone
# takes back every batch cell in it.
set batch_size 250
set pending [dict keys $candidates]
set swapped {}
set undone 0
set dropped 0
set batch_count 0
set checked 0
while {[llength $pending]} {
  set ranked {}
  foreach name $pending {
    lappend ranked [list $name [cell_slack $name]]
  }
  set pending {}
  set batch {}
  set probe ""
  foreach item [lsort -real -decreasing -index 1 $ranked] {
    lassign $item name slack
    if {$slack < $margin} {
      incr dropped
    } elseif {[llength $batch] < $batch_size} {
      lappend batch $name
      if {$slack < 1e30} {
        set probe $name
      }
    } else {
      lappend pending $name
    }
  }
  if {[llength $batch] == 0} {
    break
  }
  incr batch_count

  # Swap the batch to LVT
  if {!$checked && $probe ne ""} {
    set probe_pin [lindex [dict get $candidates $probe] 3 0]
    set probe_before [get_property $probe_pin slack_max]
  }
  foreach name $batch {
    set_master $name [lindex [dict get $candidates $name] 2]
  }

  # Check once that the timer follows a master swap, or the undo below would act on stale slacks
  if {!$checked && $probe ne ""} {
    set probe_after [get_property $probe_pin slack_max]
    if {$probe_after == $probe_before} {
      error "slack at [get_full_name $probe_pin] stayed $probe_before ps after the swap of its cell"
    }
    puts [format "Timer check: %s slack %.2f -> %.2f ps after the swap of %s" [get_full_name $probe_pin] \
      $probe_before $probe_after $probe]
    set checked 1
  }

  # Undo the batch cells in the fanin of each failing end. A swapped cell can also slow a path that it only
  # loads, through its input capacitance, so the rest of the batch goes back when none of it lies in those cones.
  set left $batch
  set batch_undone 0
  set failing [failing_ends]
  while {[dict size $failing]} {
    set cone {}
    foreach cell [get_fanin -to [lmap record [dict values $failing] {lindex $record 1}] -only_cells] {
      dict set cone [get_full_name $cell] 1
    }
    if {[llength $left] == 0} {
      error "[dict size $failing] ends fail with the batch undone, first [lindex [dict keys $failing] 0]"
    }
    set back {}
    set stay {}
    foreach name $left {
      if {[dict exists $cone $name]} {
        lappend back $name
      } else {
        lappend stay $name
      }
    }
    if {[llength $back] == 0} {
      set back $stay
      set stay {}
    }
    foreach name $back {
      set_master $name [lindex [dict get $candidates $name] 1]
    }
    set left $stay
    incr batch_undone [llength $back]
    set failing [failing_ends]
  }
  lappend swapped {*}$left
  incr undone $batch_undone
  if {4 * $batch_undone > [llength $batch]} {
    set batch_size [expr {max(20, $batch_size / 2)}]
  }
  puts [format "Batch %d: %d swapped, %d undone, %d swapped so far, setup WNS %+.1f ps (%s)" $batch_count \
    [llength $left] $batch_undone [llength $swapped] [worst_slack max] [elapsed]]
}

# Check the result against the margin
set wns_after [worst_slack max]
set leakage_after [cell_leakage]
set floor [expr {min($margin, $wns_before)}]
if {$wns_after < $floor - 0.001} {
  error [format "setup WNS %+.2f ps ended under %+.2f ps" $wns_after $floor]
}
if {[dict size [failing_ends]]} {
  error "ends under the margin remain after the swap"
}

# Report
set slvt_after [expr {$slvt_cells - [llength $swapped]}]
puts [format "Swap cells: %d of %d SLVT cells to LVT, %d undone, %d under the margin at their turn, kept %s" \
  [llength $swapped] $slvt_cells $undone $dropped $kept]
puts [format "Swap share: SLVT on %.1f %% of %d cells before, %.1f %% after" \
  [expr {100.0 * $slvt_cells / $timed_cells}] $timed_cells [expr {100.0 * $slvt_after / $timed_cells}]]
puts [format "Swap setup: WNS %+.2f -> %+.2f ps, margin %s ps" $wns_before $wns_after $margin]
puts [format "Swap leakage: %.3f -> %.3f mW at this corner, standard cells without SRAMs" \
  [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}]]

# Write the database and the list of swapped cells
write_db $::env(SWAP_DB)
set stream [open $::env(STAGE_PREFIX).swapped.txt w]
puts $stream "# [llength $swapped] cells swapped from SLVT to LVT"
foreach name [lsort $swapped] {
  puts $stream "$name [[lindex [dict get $candidates $name] 2] getName]"
}
close $stream
puts "Swap files: $::env(SWAP_DB), $::env(STAGE_PREFIX).swapped.txt ([elapsed])"
