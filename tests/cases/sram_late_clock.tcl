# SRAM clocked behind its neighbours

# Read a tree stage's database, then hang the first SRAM's clock buffer on the output of the leaf buffer that
# clocks the registers nearest the SRAM, one stage after them, and write the result to CASE_DB. The tree report
# (flow/report_tree.tcl) must stop on it.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Find the registers nearest the first SRAM's clock pin
set buffer [$block findInst clkbuf_sram_0]
set sram {}
foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set sram $iterm
  }
}
if {$sram eq {}} {
  error "clkbuf_sram_0 clocks no SRAM"
}
lassign [$sram getAvgXY] found pin_x pin_y
set nearest {}
set nearest_distance {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_*_clk_core [[$driver getInst] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$nearest eq {} || $distance < $nearest_distance} {
    set nearest [$clock getNet]
    set nearest_distance $distance
  }
}

# Move the SRAM's buffer onto that leaf's net
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $nearest
puts "Case: [$buffer getName] now on [$nearest getName], behind [[[$nearest getFirstOutput] getInst] getName]"
write_db $::env(CASE_DB)
