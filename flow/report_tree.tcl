# Clock tree arrivals at ports and SRAMs

set database $::env(STAGE_DB)
set prefix $::env(STAGE_PREFIX)
if {$::env(SRAM_CLOCK_LATE) ni {stop report}} {
  error "SRAM_CLOCK_LATE is $::env(SRAM_CLOCK_LATE), not stop or report"
}

# Load the slow corner's libraries alone, then the tree's database on placement estimates
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read the functional constraints on the built tree, as the stage report does
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A clock pin's arrival is the midpoint of its early and late arrivals, in ps
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

# Take the mean arrival over every clk_core register, the SRAMs left out
set register_pins [all_registers -clock clk_core -edge_triggered -clock_pins]
if {![llength $register_pins]} {
  error "clk_core clocks no register"
}
set arrivals {}
set sum 0.0
set block [ord::get_db_block]
foreach pin $register_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set value [arrival $pin]
  dict set arrivals [$inst getName] [list $value $pin]
  set sum [expr {$sum + $value}]
}
set mean [expr {$sum / [dict size $arrivals]}]

# Find the port registers of clk_core: those that an input reaches or that reach an output through logic alone
set skipped {clk_core clk_reg rst_core_n rst_reg_n scan_en scan_mode}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $skipped && ![string match scan_in* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [dict exists $arrivals [$inst getName]]} {
    set name [$inst getName]
    dict set port_registers $name 1
  }
}
if {![dict size $port_registers]} {
  error "no port register of clk_core found"
}

# Report each port register's offset from the mean, latest first
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rows {}
foreach name [dict keys $port_registers] {
  lassign [dict get $arrivals $name] value pin
  set leaf [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
  set leaf_name [expr {$leaf eq "NULL" ? "-" : [[$leaf getInst] getName]}]
  lassign [[$block findInst $name] getLocation] x y
  lappend rows [list [expr {$value - $mean}] $value $name $leaf_name [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set report [open $prefix.tree.txt w]
puts $report [format "clk_core registers %d, mean arrival %.1f ps (slow corner, placement estimates)" \
  [dict size $arrivals] $mean]
puts $report [format "port registers %d, offset from the mean %+.1f to %+.1f ps" [llength $rows] \
  [lindex $rows end 0] [lindex $rows 0 0]]
puts $report ""
puts $report [format "%-8s %-8s %-14s %-16s %s" offset arrival "place (um)" leaf register]
foreach row $rows {
  lassign $row offset value name leaf_name x y
  puts $report [format "%+8.1f %8.1f %6.1f %6.1f  %-16s %s" $offset $value $x $y $leaf_name $name]
}
puts [format "Tree: %d port registers of %d, offset from the mean %+.1f to %+.1f ps (mean %.1f ps)" [llength $rows] \
  [dict size $arrivals] [lindex $rows end 0] [lindex $rows 0 0] $mean]

# Collect the registers that a leaf buffer of the ungated tree clocks: follow clk_core through buffers alone
set buffered {}
set nets [list [$block findNet clk_core]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[dict exists $arrivals [$inst getName]]} {
      dict set buffered [$inst getName] [$inst getLocation]
    }
  }
}
if {![dict size $buffered]} {
  error "clk_core has no register on a buffer of its tree"
}

# Compare each SRAM's clock with the leaf buffer that clocks the registers nearest its clock pin; the SRAM must be
# earlier
puts $report ""
puts $report [format "%-8s %-8s %-8s %-28s %s" SRAM leaf lead "leaf buffer" SRAM]
set late 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [get_pins [$inst getName]/clk]
  set sram_arrival [arrival $clock_pin]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set nearest {}
  set nearest_distance {}
  dict for {name location} $buffered {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set leaf_net [[[$block findInst $nearest] findITerm CLK] getNet]
  set leaf_sum 0.0
  set leaf_count 0
  foreach iterm [$leaf_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm getIoType] eq "INPUT" && [dict exists $arrivals $name]} {
      set leaf_sum [expr {$leaf_sum + [lindex [dict get $arrivals $name] 0]}]
      incr leaf_count
    }
  }
  set leaf_arrival [expr {$leaf_sum / $leaf_count}]
  set lead [expr {$leaf_arrival - $sram_arrival}]
  set leaf_name [[[$leaf_net getFirstOutput] getInst] getName]
  puts $report [format "%8.1f %8.1f %+8.1f %-28s %s" $sram_arrival $leaf_arrival $lead $leaf_name [$inst getName]]
  puts [format "Tree: %s clocked at %.1f ps, %.1f ps ahead of %s (%d registers at %.1f ps)" [$inst getName] \
    $sram_arrival $lead $leaf_name $leaf_count $leaf_arrival]
  if {$lead <= 0.0} {
    incr late
  }
}
close $report

# Stop the stage on an SRAM clocked no earlier than its neighbours, where the layout settings ask for it
set message "$late SRAM clocked no earlier than the leaf of the registers around it; see $prefix.tree.txt"
if {$late && $::env(SRAM_CLOCK_LATE) eq "stop"} {
  error $message
} elseif {$late} {
  puts "Tree: $message"
}
