# Pollux-PFE sign-off configuration, 1.2 GHz speed grade

include = ["signoff/pollux_pfe_1200.limits.toml", "signoff/pollux_pfe.common.toml"]
design = "designs/pollux_pfe_1200.json"

# The grade is built by its own flow in its own folder (make signoff-1200), with release 1.1's floorplan and pins,
# and its routed database gets the same hold-margin ECO as release 1.1.
[vars]
layout = "build/grade1200/eco"

[files]
synth = "build/grade1200/flow/synth/pollux_pfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# A drop-in for release 1.1: the same ports, pins, pin order and outline as release 1.1's layout, which make
# signoff-1200 rebuilds and checks against its manifest first
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes, at the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PFE_SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
