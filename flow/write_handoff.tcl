# Hand-off views of the final layout, one corner a session

set database $::env(STAGE_DB)
set out $::env(STAGE_PREFIX)
set corner $::env(STAGE_CORNER)
set top [file tail $out]

foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Constraints without the driving cells, which would name the slow library at every corner
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE_VIEWS) eq "all"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out.spef
  read_spef $out.spef
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Timing model of this corner; the model must not count the source latency twice
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner $out.$corner.lib
puts "Views: $out.$corner.lib"
if {$::env(STAGE_VIEWS) ne "all"} {
  exit
}

# Netlist and the constraints as read
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
write_sdc -no_timestamp $out.sdc

# Abstracts: every layer in use closed, and every shape exact, for the M7 tracks that the top's buses take.
# The keep-out is the block's own routing rule, not metal, so it stays out of both.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $out.closed.lef
write_abstract_lef -bloat_factor 0 $out.exact.lef

# Pin order: each edge in turn, west and east from south to north, north and south from west to east
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        lappend rows [list west $y [$bterm getName] [[$box getTechLayer] getName] $x $y]
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend rows [list east $y [$bterm getName] [[$box getTechLayer] getName] $x $y]
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend rows [list north $x [$bterm getName] [[$box getTechLayer] getName] $x $y]
      } else {
        lappend rows [list south $x [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set file [open $out.pins w]
puts $file "# edge order pin layer x_um y_um"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row side key name layer x y
    puts $file [format "%-5s %4d %-20s %-3s %9.3f %9.3f" $edge $order $name $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr order
  }
}
close $file
puts "Views: $out.v, $out.spef, $out.sdc, $out.closed.lef, $out.exact.lef, $out.pins"
