# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(HOLD_CHANNEL_UM)

# Round a coordinate up to a multiple of grid, in database units
proc snap_up {value grid} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($grid * $dbu)}]
  set units [expr {round(ceil(round($value * $dbu) / double($step))) * $step}]
  return [expr {$units / double($dbu)}]
}

# Find the SRAMs by cell and hierarchy
set pairs {}
set qp_state {}
set descriptors {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if {$cell eq "fakeram_256x128" && [regexp {u_hold[./]u_pair([0-9]+)[./]u_(low|high)[./]u_macro$} $name -> pair half]} {
    dict set pairs $pair $half $inst
  } elseif {$cell eq "fakeram_256x64" && [regexp {u_qps[./]u_ram[./]u_macro$} $name]} {
    lappend qp_state $inst
  } elseif {$cell eq "fakeram7_64x256" && [regexp {u_desc[./]u_ram[./]u_macro$} $name]} {
    lappend descriptors $inst
  } else {
    lappend unknown "$name ($cell)"
  }
}
if {[llength $unknown]} {
  error "SRAMs outside the floorplan: $unknown"
}
if {[dict size $pairs] != 4 || [llength $qp_state] != 1 || [llength $descriptors] != 1} {
  error "expected 4 hold-buffer pairs, 1 QP-state and 1 descriptor SRAM; found [dict size $pairs], [llength $qp_state], [llength $descriptors]"
}

# Place one SRAM at R0, so that its pins face west, and fix it
proc place_sram {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "SRAM %-36s %-16s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# Hold buffer: one column per pair from the south-west corner, each behind its own channel, low half below.
# x stays on the placement site and M5 track grids, y on the M4 track grid of the SRAM pins.
# The halves stand a little apart: the low macro's top pins are reached on M4 at its very edge, and with the
# halves abutted those wires short the high macro's bottom supply pin.
set pair_gap 0.96
set column_x [expr {$core_x0 + $channel}]
set hold_top $core_y0
foreach pair [lsort -integer [dict keys $pairs]] {
  set low [dict get $pairs $pair low]
  set high [dict get $pairs $pair high]
  set x [snap_up $column_x 0.432]
  set y [snap_up $core_y0 0.048]
  set low_height [expr {[[$low getMaster] getHeight] / double($dbu)}]
  place_sram $low $x $y
  place_sram $high $x [expr {$y + $low_height + $pair_gap}]
  set width [expr {[[$low getMaster] getWidth] / double($dbu)}]
  set column_x [expr {$x + $width + $channel}]
  set hold_top [expr {max($hold_top, $y + 2 * $low_height + $pair_gap)}]
}
if {$column_x - $channel > $core_x1} {
  error "the hold buffer columns need [format %.1f [expr {$column_x - $channel - $core_x0}]] um of a [format %.1f [expr {$core_x1 - $core_x0}]] um core"
}

# QP state: above the hold buffer, one channel up, near the middle where the units meet
set inst [lindex $qp_state 0]
set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
place_sram $inst [snap_up [expr {($core_x0 + $core_x1 - $width) / 2}] 0.432] [snap_up [expr {$hold_top + $channel}] 0.048]

# Descriptor queue: north-east corner, its pins towards the fault intake and the AXI writer
set inst [lindex $descriptors 0]
set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
set x [expr {floor(($core_x1 - $width) / 0.432) * 0.432}]
set y [expr {floor(($core_y1 - $height) / 0.048) * 0.048}]
place_sram $inst $x $y
