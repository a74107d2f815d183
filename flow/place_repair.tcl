# Placement repair

# Repair setup on placement estimates
repair_timing_helper -setup

# Buffer each input port that still meets logic directly. The port buffering of placement leaves out
# rst_core_n, which the shift constraints hold at a constant, though it switches in the functional mode.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer -net_name port_net
    puts "Port buffer: [$bterm getName]"
  }
}
