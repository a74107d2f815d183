# Clock tree preparation

# Estimate clock wires on M5, where the tree's trunks run, instead of the platform's mean layer.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock before the tree is built. The tree builder would give them a tree
# of their own, balanced apart from the registers; they join the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_core"} {
    error "SRAM [$inst getName] is not clocked by clk_core directly"
  }
  $iterm disconnect
  lappend ::sram_clock_pins [$inst getName]
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off clk_core"
