# Pollux-PFE sign-off configuration, compact derivative at 1.2 GHz

include = [
  "signoff/pollux_pfe_compact_1200.limits.toml", "signoff/pollux_pfe.common.toml",
  # the supply feed points of the compact die, the same list as release 1.3's compact derivative
  "signoff/pollux_pfe_compact.feed.toml",
]
design = "designs/pollux_pfe_1200.json"

# The part is built by its own flow in its own folder (make signoff-compact-1200, PART=compact SPEED_GRADE=1200),
# in the compact derivative's outline with its pins placed from release 1.3's committed pin placement, which the
# compact derivative's layout keeps. Its routed
# database gets a Vt swap for leakage, then the same hold-margin ECO as the other parts.
[vars]
layout = "build/compact1200/eco"

[files]
synth = "build/compact1200/flow/synth/pollux_pfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# A drop-in for the compact derivative: the same ports, pins, pin order and outline as its layout (release 2.3),
# which make signoff-compact-1200 rebuilds and checks against its manifest first
[frozen]
start = "build/compact/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes, at the 1.2 GHz grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PFE_SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 2.4's views of the part, committed, against those that make handoff-compact-1200 builds from the rebuilt
# layout
[[rebuilt]]
committed = "release/2.4/pollux_pfe.pin_placement.tcl"
built = "$layout/handoff/pollux_pfe.pin_placement.tcl"

[[rebuilt]]
committed = "release/2.4/pollux_pfe.pins"
built = "$layout/handoff/pollux_pfe.pins"

[[rebuilt]]
committed = "release/2.4/pollux_pfe.lef"
built = "$layout/handoff/pollux_pfe.lef"

[[rebuilt]]
committed = "release/2.4/pollux_pfe.*.lib"
built = "$layout/handoff/pollux_pfe.*.lib"
