# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitches in um; offsets place strap centres
set top_pitch 5.4
set stub_pitch 5.376

# M5, M6 and M8 straps of VDD and VSS run in pairs 2.7 um apart, at most 10.8 um from pair to pair. The pitch
# is fitted to the core, so that both rails have a strap within 3.5 um of every core edge: the rails end
# there, and the port buffers and the clock root beside the edges draw the most current.
set pair_gap 2.7
set pair_limit 10.8
proc pair_pitch {length offset gap limit} {
  set span [expr {$length - 2 * $offset - $gap}]
  return [expr {floor($span / ceil($span / $limit) / 0.004) * 0.004}]
}
set strap_offset 0.3
set strap_pitch [pair_pitch [expr {[$core dx] / double($dbu)}] $strap_offset $pair_gap $pair_limit]
set mesh_offset 0.8
set mesh_pitch [pair_pitch [expr {[$core dy] / double($dbu)}] $mesh_offset $pair_gap $pair_limit]

# M7 tracks, of which every third (from the first) is left to the top's buses.
# Each M7 stub pair takes the two tracks between two of those, VDD first.
set m7_pitch 0.064
set m7_first 0.016
set m7_width 0.032
set track [expr {int(ceil(($core_x0 - $m7_first) / $m7_pitch))}]
while {$track % 3 != 1} {
  incr track
}
set stub_offset [expr {$m7_first + $track * $m7_pitch - $core_x0}]

# Standard cell grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Sparse M5 and M6 straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$pair_gap - 0.12}] -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$pair_gap - 0.288}] -pitch $mesh_pitch -offset $mesh_offset

# M7 stubs, cut back to the M8 straps after the grid is built
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] -pitch $stub_pitch -offset $stub_offset

# M8 and M9 mesh; each M8 strap is centred over an M6 strap of its net
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$pair_gap - 1.6}] -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$top_pitch / 2 - 1.6}] -pitch $top_pitch -offset 4.0

# Vias; the cut pitches keep V6 and V8 arrays to the kit's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: denser M5 over each one to reach its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5} -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
