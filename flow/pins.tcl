# Pin sides by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Hold buffer extent: four columns of two SRAMs, each behind its channel
set sram [[ord::get_db] findMaster fakeram_256x128]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set hold_height [expr {2 * $sram_height + [$core yMin] / double($dbu)}]
set hold_width [expr {4 * ($sram_width + $::env(HOLD_CHANNEL_UM)) + [$core xMin] / double($dbu)}]

# Sort the ports by prefix
set sides {
  rx_  west   rpl_ west
  flt_ north  db_  north  axi_ north
  sch_ east   rsp_ east
  reg_ south  clk_ south  rst_ south  scan_ south
}
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set found 0
  foreach {prefix side} $sides {
    if {[string match "${prefix}*" $name]} {
      dict lappend groups $prefix $name
      set found 1
      break
    }
  }
  if {!$found} {
    error "port $name has no side"
  }
}

# West: the receive and replay streams beside the first hold-buffer channel
set_io_pin_constraint -pin_names [concat [dict get $groups rx_] [dict get $groups rpl_]] -region left:0-[format %.3f $hold_height]

# North: fault intake and doorbell over the table, AXI over the descriptor queue
set half [format %.3f [expr {$die_width / 2}]]
set_io_pin_constraint -pin_names [concat [dict get $groups flt_] [dict get $groups db_]] -region top:0-$half
set_io_pin_constraint -pin_names [dict get $groups axi_] -region top:$half-[format %.3f $die_width]

# East: scheduler and responder links
set_io_pin_constraint -pin_names [concat [dict get $groups sch_] [dict get $groups rsp_]] -region right:*

# South: register port, clocks, resets and scan beside the register block, east of the hold buffer
set south [concat [dict get $groups reg_] [dict get $groups clk_] [dict get $groups rst_] [dict get $groups scan_]]
set_io_pin_constraint -pin_names $south -region bottom:[format %.3f $hold_width]-[format %.3f $die_width]
