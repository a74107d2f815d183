# Pollux-PFE sign-off configuration

include = ["signoff/pollux_pfe.limits.toml", "signoff/pollux_pfe.common.toml"]
design = "design.json"

# The layout is release 1.0's routed database with the hold-margin ECO (flow/eco.mk), which may only add hold
# buffers and change sizes. The start is release 1.0's final DEF, which the unchanged flow rebuilds. The ECO reads
# sign-off's extraction of that start from a run with layout = build/flow.
[vars]
layout = "build/eco"

[files]
synth = "build/flow/synth/pollux_pfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# Hold margin that the block keeps for the top, after the 8 ps of hold uncertainty (design plan, Timing margins)
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Modes, at release 1.1's speed grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PFE_SPEED_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.1's views, committed, against those that make handoff builds from the rebuilt layout
[[rebuilt]]
committed = "release/1.1/pollux_pfe.pin_placement.tcl"
built = "$layout/handoff/pollux_pfe.pin_placement.tcl"

[[rebuilt]]
committed = "release/1.1/pollux_pfe.pins"
built = "$layout/handoff/pollux_pfe.pins"

[[rebuilt]]
committed = "release/1.1/pollux_pfe.lef"
built = "$layout/handoff/pollux_pfe.lef"

[[rebuilt]]
committed = "release/1.1/pollux_pfe.*.lib"
built = "$layout/handoff/pollux_pfe.*.lib"
