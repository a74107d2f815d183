# Pin check against the committed placement

# Place the pins first on the floorplan, with the script that the pin placement step will run (PIN_SCRIPT).
# Later stages are read as placed.
read_db $::env(STAGE_DB)
if {$::env(PIN_SCRIPT) ne ""} {
  source $::env(PIN_SCRIPT)
}

# The committed placement: one place_pin command a port
set expected [dict create]
set stream [open $::env(PART_PINS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+ \S+)\} -pin_size \{(\S+ \S+)\}$} \
          $line -> name layer location size]} {
    error "pins: cannot read '$line' in $::env(PART_PINS)"
  }
  dict set expected $name [list $layer $location $size]
}
close $stream

# Compare every signal port: one fixed pin with the file's layer, centre and size, written as the file writes them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ports 0
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    lappend moved "$name: [llength $bpins] pins"
    continue
  }
  set bpin [lindex $bpins 0]
  set box [lindex [$bpin getBoxes] 0]
  set placed [list [[$box getTechLayer] getName] \
    [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}] \
                        [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]] \
    [format "%.3f %.3f" [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]]
  if {![dict exists $expected $name]} {
    lappend moved "$name: not in the file"
  } elseif {[dict get $expected $name] ne $placed} {
    lappend moved "$name: $placed, the file has [dict get $expected $name]"
  } elseif {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
    lappend moved "$name: [$bpin getPlacementStatus], not fixed"
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  lappend moved "$name: in the file, not a port"
}
set file $::env(PART_PINS)
if {[llength $moved] > 0} {
  puts "Pins: [llength $moved] of $ports signal ports differ from $file"
  foreach line [lrange $moved 0 19] {
    puts "  $line"
  }
  error "pins: [llength $moved] ports differ from the committed placement"
}
puts "Pins: $ports of $ports signal ports fixed at their places in $file"
