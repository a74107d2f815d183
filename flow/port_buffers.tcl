# Port buffers

# The stock step buffers the ports just before timing-driven placement, whose repair then replaces output
# buffers by inverter pairs that later setup repair folds into logic (two AXI address outputs ended on an AND3).
# The ports are buffered here instead, and each buffer and its port net are set dont_touch, so that no later
# repair can remove, resize or bypass them. DONT_BUFFER_PORTS keeps the stock step from buffering them again.
remove_buffers
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Return the cells on a net apart from the port
proc port_cells {net} {
  return [lmap iterm [$net getITerms] { $iterm getInst }]
}

# Buffer the inputs that buffer_ports leaves out, those under case analysis such as scan_en
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells [port_cells $net]
  if {![llength $cells]} {
    continue
  }
  if {[llength $cells] > 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_net
    incr added
  }
}

# Keep every port buffer and its port net; constant outputs on tie cells and unread inputs have none
set kept 0
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells [port_cells $net]
  if {![llength $cells]} {
    continue
  }
  set master [[[lindex $cells 0] getMaster] getName]
  if {[llength $cells] == 1 && [string match TIE* $master]} {
    continue
  }
  if {[llength $cells] != 1 || ![string match BUF* $master]} {
    lappend bare [$bterm getName]
    continue
  }
  [lindex $cells 0] setDoNotTouch 1
  $net setDoNotTouch 1
  incr kept
}
if {[llength $bare]} {
  error "ports without a buffer of their own: [lrange $bare 0 9]"
}
puts "Port buffers: $kept ports buffered and kept, $added of them buffered here beside buffer_ports"
