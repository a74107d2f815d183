# Pins from a released placement

# Place and fix every pin as the released part's committed placement has it (RELEASE_PINS)
source $::env(RELEASE_PINS)

# Check that every signal port has its pin, fixed
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {FIRM LOCKED}} {
    error "port [$bterm getName] has no pin from $::env(RELEASE_PINS)"
  }
  incr count
}
puts "Pins: $count ports placed from $::env(RELEASE_PINS)"
