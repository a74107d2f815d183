# Compact derivative pins

# Runs ahead of the pin placer, which then has no pin left to place.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Release 1.1's outline and the east edge of its last hold-buffer column, in um
set release_width 172.922
set release_height 274.275
set release_hold_east 142.0

# The east edge of this outline's last hold-buffer column
set hold_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set hold_east [expr {max($hold_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
if {$hold_east == 0.0} {
  error "pins: the hold buffer is not placed"
}

# Read the pin order: edge, index, pin, layer, x and y in um
set edges {}
set stream [open $::env(RELEASE_PIN_ORDER)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    error "pins: cannot read '$line' in $::env(RELEASE_PIN_ORDER)"
  }
  lassign $line edge index pin layer x y
  dict lappend edges $edge [list $index $pin $layer $x $y]
}
close $stream
if {[lsort [dict keys $edges]] ne {east north south west}} {
  error "pins: edges [dict keys $edges] in $::env(RELEASE_PIN_ORDER)"
}

# Position along the edge and the inset from it
proc along {edge x y} {
  return [expr {$edge in {west east} ? $y : $x}]
}

# Track positions of a layer across its direction, in um, sorted
proc track_positions {layer_name edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$grid eq "NULL"} {
    error "pins: no tracks on $layer_name"
  }
  set positions {}
  foreach value [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}] {
    lappend positions [expr {$value / double($dbu)}]
  }
  return [lsort -real $positions]
}

# Index of the track nearest a position
proc nearest {tracks position} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $position} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {abs([lindex $tracks $low] - $position) <= abs([lindex $tracks $high] - $position) ? $low : $high}]
}

set done {}
dict for {edge pins} $edges {
  set pins [lsort -integer -index 0 $pins]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  if {[llength $layers] != 1} {
    error "pins: the $edge edge has pins on $layers"
  }
  set layer [lindex $layers 0]
  set positions [lmap pin $pins {along $edge [lindex $pin 3] [lindex $pin 4]}]
  set first [lindex $positions 0]
  set last [lindex $positions end]

  # Map release 1.1's position along the edge onto the span that the same logic faces here
  #   west   rx_ and rpl_ beside the first hold-buffer channel, whose height and corner are release 1.1's
  #   north  fault intake and doorbell over the fault table, AXI over the descriptor queue, scaled by width
  #   east   scheduler and responder links beside the resume engine, scaled by height
  #   south  register port, clocks, resets and scan in the east strip, from release 1.1's offset to the last
  #          hold-buffer column to its offset from the south-east corner
  switch $edge {
    west {
      set scale 1.0
      set shift 0.0
    }
    north {
      set scale [expr {$width / $release_width}]
      set shift 0.0
    }
    east {
      set scale [expr {$height / $release_height}]
      set shift 0.0
    }
    south {
      set start [expr {$hold_east + ($first - $release_hold_east)}]
      set end [expr {$width - ($release_width - $last)}]
      set scale [expr {($end - $start) / ($last - $first)}]
      set shift [expr {$start - $first * $scale}]
    }
  }
  set limit [expr {$edge in {west east} ? $height : $width}]

  # Nearest tracks, two apart at least, in order, within the edge's span
  set tracks [track_positions $layer $edge]
  set indices {}
  set previous -2
  foreach position $positions {
    set index [nearest $tracks [expr {$shift + $position * $scale}]]
    if {$index < $previous + 2} {
      set index [expr {$previous + 2}]
    }
    lappend indices $index
    set previous $index
  }
  set top [nearest $tracks [expr {$limit - 0.6}]]
  for {set i [expr {[llength $indices] - 1}]} {$i >= 0} {incr i -1} {
    if {[lindex $indices $i] > $top} {
      lset indices $i $top
    }
    set top [expr {[lindex $indices $i] - 2}]
  }
  if {[lindex $indices 0] < [nearest $tracks 0.6]} {
    error "pins: the $edge edge cannot hold its [llength $pins] pins two tracks apart"
  }

  # Place and fix: the inset from the edge is release 1.1's, measured from this outline's edge
  set size [expr {$edge in {west east} ? {0.084 0.024} : {0.024 0.084}}]
  foreach pin $pins index $indices {
    lassign $pin order name pin_layer x y
    set position [lindex $tracks $index]
    switch $edge {
      west  { set location [list $x $position] }
      east  { set location [list [expr {$width - ($release_width - $x)}] $position] }
      south { set location [list $position $y] }
      north { set location [list $position [expr {$height - ($release_height - $y)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    dict set done $name $edge
  }
  puts [format "Pins: %-5s %4d pins on %s from %.3f to %.3f um" $edge [llength $pins] $layer \
    [lindex $tracks [lindex $indices 0]] [lindex $tracks [lindex $indices end]]]
}

# Every signal port is in the order, and every pin that was placed is fixed
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $done [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: [llength $missing] ports are not in the release's order, such as [lrange $missing 0 4]"
}
dict for {name edge} $done {
  set status [[lindex [[$block findBTerm $name] getBPins] 0] getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    error "pins: $name on the $edge edge is $status"
  }
}
puts "Pins: [dict size $done] ports placed from $::env(RELEASE_PIN_ORDER)"
