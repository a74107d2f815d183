# M7 keep-out for the top's buses

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set die [$block getDieArea]

# Tell whether a via sbox has M7 as one of its metals
proc touches_layer {box layer} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
}

# Cut the M7 straps back to stubs over the M8 straps of their own net, where the via stacks stand. Each stub
# runs a little past its M8 strap, so that the V7 cuts at the strap's edges keep their M7 end enclosure.
set dbu [$block getDbUnitsPerMicron]
set stub_overhang [expr {round(0.032 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bands {}
  set stripes {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[touches_layer $box $m7]} {
          lappend vias $box
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend bands [list [$box yMin] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m7} {
        lappend stripes [list $swire $box]
      }
    }
  }

  set stubs 0
  foreach stripe $stripes {
    lassign $stripe swire box
    foreach band $bands {
      lassign $band low high
      if {min($high, [$box yMax]) > max($low, [$box yMin])} {
        set bottom [expr {max($low, [$box yMin]) - $stub_overhang}]
        set top [expr {min($high, [$box yMax]) + $stub_overhang}]
        odb::dbSBox_create $swire $m7 [$box xMin] $bottom [$box xMax] $top [$box getWireShapeType]
        incr stubs
      }
    }
    odb::dbSBox_destroy $box
  }

  # Drop any via that no stub holds
  set dropped 0
  foreach box $vias {
    set held 0
    foreach band $bands {
      lassign $band low high
      if {[$box yMin] >= $low && [$box yMax] <= $high} {
        set held 1
        break
      }
    }
    if {!$held} {
      odb::dbSBox_destroy $box
      incr dropped
    }
  }
  puts "M7 keep-out: $net_name has [llength $stripes] M7 straps cut to $stubs stubs over [llength $bands] M8 straps, $dropped loose vias dropped"
}

# Obstruct every third M7 track, from the first, over the full height
set pitch [expr {round(0.064 * $dbu)}]
set first [expr {[$die xMin] + round(0.016 * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
set tracks 0
set kept 0
for {set x $first} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
  if {$tracks % 3 == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr kept
  }
  incr tracks
}
puts "M7 keep-out: $kept of $tracks M7 tracks obstructed over the full height"
