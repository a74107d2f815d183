# DEF and netlists of a saved stage

set database $::env(STAGE_DB)
set prefix $::env(STAGE_PREFIX)

read_db $database
write_def $prefix.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $prefix.v

# Copy for the equivalence check: the scan outputs, which the RTL ties off, are taken off the ports.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $prefix.noscan.v
puts "Views: $prefix.def, $prefix.v, $prefix.noscan.v"
