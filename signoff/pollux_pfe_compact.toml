# Pollux-PFE sign-off configuration, compact derivative

include = [
  "signoff/pollux_pfe_compact.limits.toml", "signoff/pollux_pfe.common.toml",
  # the supply feed points of the compact die, shared with the 1.2 GHz part
  "signoff/pollux_pfe_compact.feed.toml",
]
design = "design.json"

# The derivative is built by its own flow in its own folder (make signoff-compact, PART=compact), in its own
# outline with pins placed from release 1.1's pin order, and its routed database gets the same hold-margin ECO as
# the 1.1 GHz block.
[vars]
layout = "build/compact/eco"

[files]
synth = "build/compact/flow/synth/pollux_pfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The same ports and the same pin order on each edge as the 1.1 GHz block's layout (release 2.1), which make
# signoff-compact rebuilds and checks against its manifest first; the outline and the pin places change by design
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pin_order"]

# Modes, at release 1.1's speed grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PFE_SPEED_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]


# Release 2.3's views of the derivative, committed, against those that make handoff-compact builds from the rebuilt
# layout
[[rebuilt]]
committed = "release/2.3/pollux_pfe.pin_placement.tcl"
built = "$layout/handoff/pollux_pfe.pin_placement.tcl"

[[rebuilt]]
committed = "release/2.3/pollux_pfe.pins"
built = "$layout/handoff/pollux_pfe.pins"

[[rebuilt]]
committed = "release/2.3/pollux_pfe.lef"
built = "$layout/handoff/pollux_pfe.lef"

[[rebuilt]]
committed = "release/2.3/pollux_pfe.*.lib"
built = "$layout/handoff/pollux_pfe.*.lib"
