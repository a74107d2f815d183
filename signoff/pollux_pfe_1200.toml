# Pollux-PFE sign-off configuration, 1.2 GHz speed grade

include = ["signoff/pollux_pfe_1200.limits.toml", "signoff/pollux_pfe.common.toml"]
design = "designs/pollux_pfe_1200.json"

# The grade is built by its own flow in its own folder (make signoff-1200), with the 1.1 GHz block's floorplan and
# release 1.1's pins. Its routed database gets a Vt swap for leakage, then the same hold-margin ECO as the block.
[vars]
layout = "build/grade1200/eco"

[files]
synth = "build/grade1200/flow/synth/pollux_pfe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The swap and the ECO start from the flow's routed layout, its final DEF. They may only change cells' Vt and size
# and add hold buffers. The grade stays a drop-in for the 1.1 GHz block, with the same ports, pins, pin order and
# outline: the flow places its pins from release 1.1's committed pin placement, its pin check holds them at the
# floorplan and placement stages, and the views of both parts carry the same pin placement.
[frozen]
start = "build/grade1200/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# The swap and the ECO as stages (design plan, grade leakage recovery): no cell moved, and the resized cells
# exactly the swap's 7,783 Vt swaps, since the hold ECO resizes none. Release 1.6's goal of power below release
# 1.2's 97.48 mW compared two builds of one layout on the SRAM models of that time; release 2.2 is a new layout,
# and its SRAM models put a new word on every idle output, so that figure is no bound for it.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
min = 7783
max = 7783

# Supply feed points of the 1.1 GHz block's die, which the grade keeps: the bumps of a flip-chip array over the block, 6 by
# 8 at 31.2 um across and 34.4 um along, with VDD and VSS alternating as on a checkerboard, so that each rail has a
# bump every 2,000 um2 or so and no point of the core is more than 42 um from a bump of either rail. Each bump lands
# as a 16 um pad on the M9 straps below it, which are the block's supply pins, and feeds them at points 2 um apart
# along every strap of its net under the pad. scripts/bump_sources.py writes the list from the final DEF.
[power]
sources.VDD = [
  ["M9", 11.452, 9.737], ["M9", 11.452, 11.737], ["M9", 11.452, 13.737], ["M9", 11.452, 15.737], ["M9", 11.452, 17.737], ["M9", 11.452, 19.737],
  ["M9", 11.452, 21.737], ["M9", 11.452, 23.737], ["M9", 6.052, 9.737], ["M9", 6.052, 11.737], ["M9", 6.052, 13.737], ["M9", 6.052, 15.737],
  ["M9", 6.052, 17.737], ["M9", 6.052, 19.737], ["M9", 6.052, 21.737], ["M9", 6.052, 23.737], ["M9", 76.252, 9.737], ["M9", 76.252, 11.737],
  ["M9", 76.252, 13.737], ["M9", 76.252, 15.737], ["M9", 76.252, 17.737], ["M9", 76.252, 19.737], ["M9", 76.252, 21.737], ["M9", 76.252, 23.737],
  ["M9", 70.852, 9.737], ["M9", 70.852, 11.737], ["M9", 70.852, 13.737], ["M9", 70.852, 15.737], ["M9", 70.852, 17.737], ["M9", 70.852, 19.737],
  ["M9", 70.852, 21.737], ["M9", 70.852, 23.737], ["M9", 65.452, 9.737], ["M9", 65.452, 11.737], ["M9", 65.452, 13.737], ["M9", 65.452, 15.737],
  ["M9", 65.452, 17.737], ["M9", 65.452, 19.737], ["M9", 65.452, 21.737], ["M9", 65.452, 23.737], ["M9", 141.052, 9.737], ["M9", 141.052, 11.737],
  ["M9", 141.052, 13.737], ["M9", 141.052, 15.737], ["M9", 141.052, 17.737], ["M9", 141.052, 19.737], ["M9", 141.052, 21.737], ["M9", 141.052, 23.737],
  ["M9", 135.652, 9.737], ["M9", 135.652, 11.737], ["M9", 135.652, 13.737], ["M9", 135.652, 15.737], ["M9", 135.652, 17.737], ["M9", 135.652, 19.737],
  ["M9", 135.652, 21.737], ["M9", 135.652, 23.737], ["M9", 130.252, 9.737], ["M9", 130.252, 11.737], ["M9", 130.252, 13.737], ["M9", 130.252, 15.737],
  ["M9", 130.252, 17.737], ["M9", 130.252, 19.737], ["M9", 130.252, 21.737], ["M9", 130.252, 23.737], ["M9", 43.852, 44.137], ["M9", 43.852, 46.137],
  ["M9", 43.852, 48.137], ["M9", 43.852, 50.137], ["M9", 43.852, 52.137], ["M9", 43.852, 54.137], ["M9", 43.852, 56.137], ["M9", 43.852, 58.137],
  ["M9", 38.452, 44.137], ["M9", 38.452, 46.137], ["M9", 38.452, 48.137], ["M9", 38.452, 50.137], ["M9", 38.452, 52.137], ["M9", 38.452, 54.137],
  ["M9", 38.452, 56.137], ["M9", 38.452, 58.137], ["M9", 33.052, 44.137], ["M9", 33.052, 46.137], ["M9", 33.052, 48.137], ["M9", 33.052, 50.137],
  ["M9", 33.052, 52.137], ["M9", 33.052, 54.137], ["M9", 33.052, 56.137], ["M9", 33.052, 58.137], ["M9", 108.652, 44.137], ["M9", 108.652, 46.137],
  ["M9", 108.652, 48.137], ["M9", 108.652, 50.137], ["M9", 108.652, 52.137], ["M9", 108.652, 54.137], ["M9", 108.652, 56.137], ["M9", 108.652, 58.137],
  ["M9", 103.252, 44.137], ["M9", 103.252, 46.137], ["M9", 103.252, 48.137], ["M9", 103.252, 50.137], ["M9", 103.252, 52.137], ["M9", 103.252, 54.137],
  ["M9", 103.252, 56.137], ["M9", 103.252, 58.137], ["M9", 97.852, 44.137], ["M9", 97.852, 46.137], ["M9", 97.852, 48.137], ["M9", 97.852, 50.137],
  ["M9", 97.852, 52.137], ["M9", 97.852, 54.137], ["M9", 97.852, 56.137], ["M9", 97.852, 58.137], ["M9", 168.052, 44.137], ["M9", 168.052, 46.137],
  ["M9", 168.052, 48.137], ["M9", 168.052, 50.137], ["M9", 168.052, 52.137], ["M9", 168.052, 54.137], ["M9", 168.052, 56.137], ["M9", 168.052, 58.137],
  ["M9", 162.652, 44.137], ["M9", 162.652, 46.137], ["M9", 162.652, 48.137], ["M9", 162.652, 50.137], ["M9", 162.652, 52.137], ["M9", 162.652, 54.137],
  ["M9", 162.652, 56.137], ["M9", 162.652, 58.137], ["M9", 157.252, 44.137], ["M9", 157.252, 46.137], ["M9", 157.252, 48.137], ["M9", 157.252, 50.137],
  ["M9", 157.252, 52.137], ["M9", 157.252, 54.137], ["M9", 157.252, 56.137], ["M9", 157.252, 58.137], ["M9", 11.452, 78.537], ["M9", 11.452, 80.537],
  ["M9", 11.452, 82.537], ["M9", 11.452, 84.537], ["M9", 11.452, 86.537], ["M9", 11.452, 88.537], ["M9", 11.452, 90.537], ["M9", 11.452, 92.537],
  ["M9", 6.052, 78.537], ["M9", 6.052, 80.537], ["M9", 6.052, 82.537], ["M9", 6.052, 84.537], ["M9", 6.052, 86.537], ["M9", 6.052, 88.537],
  ["M9", 6.052, 90.537], ["M9", 6.052, 92.537], ["M9", 76.252, 78.537], ["M9", 76.252, 80.537], ["M9", 76.252, 82.537], ["M9", 76.252, 84.537],
  ["M9", 76.252, 86.537], ["M9", 76.252, 88.537], ["M9", 76.252, 90.537], ["M9", 76.252, 92.537], ["M9", 70.852, 78.537], ["M9", 70.852, 80.537],
  ["M9", 70.852, 82.537], ["M9", 70.852, 84.537], ["M9", 70.852, 86.537], ["M9", 70.852, 88.537], ["M9", 70.852, 90.537], ["M9", 70.852, 92.537],
  ["M9", 65.452, 78.537], ["M9", 65.452, 80.537], ["M9", 65.452, 82.537], ["M9", 65.452, 84.537], ["M9", 65.452, 86.537], ["M9", 65.452, 88.537],
  ["M9", 65.452, 90.537], ["M9", 65.452, 92.537], ["M9", 141.052, 78.537], ["M9", 141.052, 80.537], ["M9", 141.052, 82.537], ["M9", 141.052, 84.537],
  ["M9", 141.052, 86.537], ["M9", 141.052, 88.537], ["M9", 141.052, 90.537], ["M9", 141.052, 92.537], ["M9", 135.652, 78.537], ["M9", 135.652, 80.537],
  ["M9", 135.652, 82.537], ["M9", 135.652, 84.537], ["M9", 135.652, 86.537], ["M9", 135.652, 88.537], ["M9", 135.652, 90.537], ["M9", 135.652, 92.537],
  ["M9", 130.252, 78.537], ["M9", 130.252, 80.537], ["M9", 130.252, 82.537], ["M9", 130.252, 84.537], ["M9", 130.252, 86.537], ["M9", 130.252, 88.537],
  ["M9", 130.252, 90.537], ["M9", 130.252, 92.537], ["M9", 43.852, 112.937], ["M9", 43.852, 114.937], ["M9", 43.852, 116.937], ["M9", 43.852, 118.937],
  ["M9", 43.852, 120.937], ["M9", 43.852, 122.937], ["M9", 43.852, 124.937], ["M9", 43.852, 126.937], ["M9", 38.452, 112.937], ["M9", 38.452, 114.937],
  ["M9", 38.452, 116.937], ["M9", 38.452, 118.937], ["M9", 38.452, 120.937], ["M9", 38.452, 122.937], ["M9", 38.452, 124.937], ["M9", 38.452, 126.937],
  ["M9", 33.052, 112.937], ["M9", 33.052, 114.937], ["M9", 33.052, 116.937], ["M9", 33.052, 118.937], ["M9", 33.052, 120.937], ["M9", 33.052, 122.937],
  ["M9", 33.052, 124.937], ["M9", 33.052, 126.937], ["M9", 108.652, 112.937], ["M9", 108.652, 114.937], ["M9", 108.652, 116.937], ["M9", 108.652, 118.937],
  ["M9", 108.652, 120.937], ["M9", 108.652, 122.937], ["M9", 108.652, 124.937], ["M9", 108.652, 126.937], ["M9", 103.252, 112.937], ["M9", 103.252, 114.937],
  ["M9", 103.252, 116.937], ["M9", 103.252, 118.937], ["M9", 103.252, 120.937], ["M9", 103.252, 122.937], ["M9", 103.252, 124.937], ["M9", 103.252, 126.937],
  ["M9", 97.852, 112.937], ["M9", 97.852, 114.937], ["M9", 97.852, 116.937], ["M9", 97.852, 118.937], ["M9", 97.852, 120.937], ["M9", 97.852, 122.937],
  ["M9", 97.852, 124.937], ["M9", 97.852, 126.937], ["M9", 168.052, 112.937], ["M9", 168.052, 114.937], ["M9", 168.052, 116.937], ["M9", 168.052, 118.937],
  ["M9", 168.052, 120.937], ["M9", 168.052, 122.937], ["M9", 168.052, 124.937], ["M9", 168.052, 126.937], ["M9", 162.652, 112.937], ["M9", 162.652, 114.937],
  ["M9", 162.652, 116.937], ["M9", 162.652, 118.937], ["M9", 162.652, 120.937], ["M9", 162.652, 122.937], ["M9", 162.652, 124.937], ["M9", 162.652, 126.937],
  ["M9", 157.252, 112.937], ["M9", 157.252, 114.937], ["M9", 157.252, 116.937], ["M9", 157.252, 118.937], ["M9", 157.252, 120.937], ["M9", 157.252, 122.937],
  ["M9", 157.252, 124.937], ["M9", 157.252, 126.937], ["M9", 11.452, 147.337], ["M9", 11.452, 149.337], ["M9", 11.452, 151.337], ["M9", 11.452, 153.337],
  ["M9", 11.452, 155.337], ["M9", 11.452, 157.337], ["M9", 11.452, 159.337], ["M9", 11.452, 161.337], ["M9", 6.052, 147.337], ["M9", 6.052, 149.337],
  ["M9", 6.052, 151.337], ["M9", 6.052, 153.337], ["M9", 6.052, 155.337], ["M9", 6.052, 157.337], ["M9", 6.052, 159.337], ["M9", 6.052, 161.337],
  ["M9", 76.252, 147.337], ["M9", 76.252, 149.337], ["M9", 76.252, 151.337], ["M9", 76.252, 153.337], ["M9", 76.252, 155.337], ["M9", 76.252, 157.337],
  ["M9", 76.252, 159.337], ["M9", 76.252, 161.337], ["M9", 70.852, 147.337], ["M9", 70.852, 149.337], ["M9", 70.852, 151.337], ["M9", 70.852, 153.337],
  ["M9", 70.852, 155.337], ["M9", 70.852, 157.337], ["M9", 70.852, 159.337], ["M9", 70.852, 161.337], ["M9", 65.452, 147.337], ["M9", 65.452, 149.337],
  ["M9", 65.452, 151.337], ["M9", 65.452, 153.337], ["M9", 65.452, 155.337], ["M9", 65.452, 157.337], ["M9", 65.452, 159.337], ["M9", 65.452, 161.337],
  ["M9", 141.052, 147.337], ["M9", 141.052, 149.337], ["M9", 141.052, 151.337], ["M9", 141.052, 153.337], ["M9", 141.052, 155.337], ["M9", 141.052, 157.337],
  ["M9", 141.052, 159.337], ["M9", 141.052, 161.337], ["M9", 135.652, 147.337], ["M9", 135.652, 149.337], ["M9", 135.652, 151.337], ["M9", 135.652, 153.337],
  ["M9", 135.652, 155.337], ["M9", 135.652, 157.337], ["M9", 135.652, 159.337], ["M9", 135.652, 161.337], ["M9", 130.252, 147.337], ["M9", 130.252, 149.337],
  ["M9", 130.252, 151.337], ["M9", 130.252, 153.337], ["M9", 130.252, 155.337], ["M9", 130.252, 157.337], ["M9", 130.252, 159.337], ["M9", 130.252, 161.337],
  ["M9", 43.852, 181.738], ["M9", 43.852, 183.738], ["M9", 43.852, 185.738], ["M9", 43.852, 187.738], ["M9", 43.852, 189.738], ["M9", 43.852, 191.738],
  ["M9", 43.852, 193.738], ["M9", 43.852, 195.738], ["M9", 38.452, 181.738], ["M9", 38.452, 183.738], ["M9", 38.452, 185.738], ["M9", 38.452, 187.738],
  ["M9", 38.452, 189.738], ["M9", 38.452, 191.738], ["M9", 38.452, 193.738], ["M9", 38.452, 195.738], ["M9", 33.052, 181.738], ["M9", 33.052, 183.738],
  ["M9", 33.052, 185.738], ["M9", 33.052, 187.738], ["M9", 33.052, 189.738], ["M9", 33.052, 191.738], ["M9", 33.052, 193.738], ["M9", 33.052, 195.738],
  ["M9", 108.652, 181.738], ["M9", 108.652, 183.738], ["M9", 108.652, 185.738], ["M9", 108.652, 187.738], ["M9", 108.652, 189.738], ["M9", 108.652, 191.738],
  ["M9", 108.652, 193.738], ["M9", 108.652, 195.738], ["M9", 103.252, 181.738], ["M9", 103.252, 183.738], ["M9", 103.252, 185.738], ["M9", 103.252, 187.738],
  ["M9", 103.252, 189.738], ["M9", 103.252, 191.738], ["M9", 103.252, 193.738], ["M9", 103.252, 195.738], ["M9", 97.852, 181.738], ["M9", 97.852, 183.738],
  ["M9", 97.852, 185.738], ["M9", 97.852, 187.738], ["M9", 97.852, 189.738], ["M9", 97.852, 191.738], ["M9", 97.852, 193.738], ["M9", 97.852, 195.738],
  ["M9", 168.052, 181.738], ["M9", 168.052, 183.738], ["M9", 168.052, 185.738], ["M9", 168.052, 187.738], ["M9", 168.052, 189.738], ["M9", 168.052, 191.738],
  ["M9", 168.052, 193.738], ["M9", 168.052, 195.738], ["M9", 162.652, 181.738], ["M9", 162.652, 183.738], ["M9", 162.652, 185.738], ["M9", 162.652, 187.738],
  ["M9", 162.652, 189.738], ["M9", 162.652, 191.738], ["M9", 162.652, 193.738], ["M9", 162.652, 195.738], ["M9", 157.252, 181.738], ["M9", 157.252, 183.738],
  ["M9", 157.252, 185.738], ["M9", 157.252, 187.738], ["M9", 157.252, 189.738], ["M9", 157.252, 191.738], ["M9", 157.252, 193.738], ["M9", 157.252, 195.738],
  ["M9", 11.452, 216.137], ["M9", 11.452, 218.137], ["M9", 11.452, 220.137], ["M9", 11.452, 222.137], ["M9", 11.452, 224.137], ["M9", 11.452, 226.137],
  ["M9", 11.452, 228.137], ["M9", 11.452, 230.137], ["M9", 6.052, 216.137], ["M9", 6.052, 218.137], ["M9", 6.052, 220.137], ["M9", 6.052, 222.137],
  ["M9", 6.052, 224.137], ["M9", 6.052, 226.137], ["M9", 6.052, 228.137], ["M9", 6.052, 230.137], ["M9", 76.252, 216.137], ["M9", 76.252, 218.137],
  ["M9", 76.252, 220.137], ["M9", 76.252, 222.137], ["M9", 76.252, 224.137], ["M9", 76.252, 226.137], ["M9", 76.252, 228.137], ["M9", 76.252, 230.137],
  ["M9", 70.852, 216.137], ["M9", 70.852, 218.137], ["M9", 70.852, 220.137], ["M9", 70.852, 222.137], ["M9", 70.852, 224.137], ["M9", 70.852, 226.137],
  ["M9", 70.852, 228.137], ["M9", 70.852, 230.137], ["M9", 65.452, 216.137], ["M9", 65.452, 218.137], ["M9", 65.452, 220.137], ["M9", 65.452, 222.137],
  ["M9", 65.452, 224.137], ["M9", 65.452, 226.137], ["M9", 65.452, 228.137], ["M9", 65.452, 230.137], ["M9", 141.052, 216.137], ["M9", 141.052, 218.137],
  ["M9", 141.052, 220.137], ["M9", 141.052, 222.137], ["M9", 141.052, 224.137], ["M9", 141.052, 226.137], ["M9", 141.052, 228.137], ["M9", 141.052, 230.137],
  ["M9", 135.652, 216.137], ["M9", 135.652, 218.137], ["M9", 135.652, 220.137], ["M9", 135.652, 222.137], ["M9", 135.652, 224.137], ["M9", 135.652, 226.137],
  ["M9", 135.652, 228.137], ["M9", 135.652, 230.137], ["M9", 130.252, 216.137], ["M9", 130.252, 218.137], ["M9", 130.252, 220.137], ["M9", 130.252, 222.137],
  ["M9", 130.252, 224.137], ["M9", 130.252, 226.137], ["M9", 130.252, 228.137], ["M9", 130.252, 230.137], ["M9", 43.852, 250.537], ["M9", 43.852, 252.537],
  ["M9", 43.852, 254.537], ["M9", 43.852, 256.537], ["M9", 43.852, 258.537], ["M9", 43.852, 260.537], ["M9", 43.852, 262.537], ["M9", 43.852, 264.537],
  ["M9", 38.452, 250.537], ["M9", 38.452, 252.537], ["M9", 38.452, 254.537], ["M9", 38.452, 256.537], ["M9", 38.452, 258.537], ["M9", 38.452, 260.537],
  ["M9", 38.452, 262.537], ["M9", 38.452, 264.537], ["M9", 33.052, 250.537], ["M9", 33.052, 252.537], ["M9", 33.052, 254.537], ["M9", 33.052, 256.537],
  ["M9", 33.052, 258.537], ["M9", 33.052, 260.537], ["M9", 33.052, 262.537], ["M9", 33.052, 264.537], ["M9", 108.652, 250.537], ["M9", 108.652, 252.537],
  ["M9", 108.652, 254.537], ["M9", 108.652, 256.537], ["M9", 108.652, 258.537], ["M9", 108.652, 260.537], ["M9", 108.652, 262.537], ["M9", 108.652, 264.537],
  ["M9", 103.252, 250.537], ["M9", 103.252, 252.537], ["M9", 103.252, 254.537], ["M9", 103.252, 256.537], ["M9", 103.252, 258.537], ["M9", 103.252, 260.537],
  ["M9", 103.252, 262.537], ["M9", 103.252, 264.537], ["M9", 97.852, 250.537], ["M9", 97.852, 252.537], ["M9", 97.852, 254.537], ["M9", 97.852, 256.537],
  ["M9", 97.852, 258.537], ["M9", 97.852, 260.537], ["M9", 97.852, 262.537], ["M9", 97.852, 264.537], ["M9", 168.052, 250.537], ["M9", 168.052, 252.537],
  ["M9", 168.052, 254.537], ["M9", 168.052, 256.537], ["M9", 168.052, 258.537], ["M9", 168.052, 260.537], ["M9", 168.052, 262.537], ["M9", 168.052, 264.537],
  ["M9", 162.652, 250.537], ["M9", 162.652, 252.537], ["M9", 162.652, 254.537], ["M9", 162.652, 256.537], ["M9", 162.652, 258.537], ["M9", 162.652, 260.537],
  ["M9", 162.652, 262.537], ["M9", 162.652, 264.537], ["M9", 157.252, 250.537], ["M9", 157.252, 252.537], ["M9", 157.252, 254.537], ["M9", 157.252, 256.537],
  ["M9", 157.252, 258.537], ["M9", 157.252, 260.537], ["M9", 157.252, 262.537], ["M9", 157.252, 264.537],
]
sources.VSS = [
  ["M9", 46.552, 9.737], ["M9", 46.552, 11.737], ["M9", 46.552, 13.737], ["M9", 46.552, 15.737], ["M9", 46.552, 17.737], ["M9", 46.552, 19.737],
  ["M9", 46.552, 21.737], ["M9", 46.552, 23.737], ["M9", 41.152, 9.737], ["M9", 41.152, 11.737], ["M9", 41.152, 13.737], ["M9", 41.152, 15.737],
  ["M9", 41.152, 17.737], ["M9", 41.152, 19.737], ["M9", 41.152, 21.737], ["M9", 41.152, 23.737], ["M9", 35.752, 9.737], ["M9", 35.752, 11.737],
  ["M9", 35.752, 13.737], ["M9", 35.752, 15.737], ["M9", 35.752, 17.737], ["M9", 35.752, 19.737], ["M9", 35.752, 21.737], ["M9", 35.752, 23.737],
  ["M9", 105.952, 9.737], ["M9", 105.952, 11.737], ["M9", 105.952, 13.737], ["M9", 105.952, 15.737], ["M9", 105.952, 17.737], ["M9", 105.952, 19.737],
  ["M9", 105.952, 21.737], ["M9", 105.952, 23.737], ["M9", 100.552, 9.737], ["M9", 100.552, 11.737], ["M9", 100.552, 13.737], ["M9", 100.552, 15.737],
  ["M9", 100.552, 17.737], ["M9", 100.552, 19.737], ["M9", 100.552, 21.737], ["M9", 100.552, 23.737], ["M9", 95.152, 9.737], ["M9", 95.152, 11.737],
  ["M9", 95.152, 13.737], ["M9", 95.152, 15.737], ["M9", 95.152, 17.737], ["M9", 95.152, 19.737], ["M9", 95.152, 21.737], ["M9", 95.152, 23.737],
  ["M9", 170.752, 9.737], ["M9", 170.752, 11.737], ["M9", 170.752, 13.737], ["M9", 170.752, 15.737], ["M9", 170.752, 17.737], ["M9", 170.752, 19.737],
  ["M9", 170.752, 21.737], ["M9", 170.752, 23.737], ["M9", 165.352, 9.737], ["M9", 165.352, 11.737], ["M9", 165.352, 13.737], ["M9", 165.352, 15.737],
  ["M9", 165.352, 17.737], ["M9", 165.352, 19.737], ["M9", 165.352, 21.737], ["M9", 165.352, 23.737], ["M9", 159.952, 9.737], ["M9", 159.952, 11.737],
  ["M9", 159.952, 13.737], ["M9", 159.952, 15.737], ["M9", 159.952, 17.737], ["M9", 159.952, 19.737], ["M9", 159.952, 21.737], ["M9", 159.952, 23.737],
  ["M9", 14.152, 44.137], ["M9", 14.152, 46.137], ["M9", 14.152, 48.137], ["M9", 14.152, 50.137], ["M9", 14.152, 52.137], ["M9", 14.152, 54.137],
  ["M9", 14.152, 56.137], ["M9", 14.152, 58.137], ["M9", 8.752, 44.137], ["M9", 8.752, 46.137], ["M9", 8.752, 48.137], ["M9", 8.752, 50.137],
  ["M9", 8.752, 52.137], ["M9", 8.752, 54.137], ["M9", 8.752, 56.137], ["M9", 8.752, 58.137], ["M9", 73.552, 44.137], ["M9", 73.552, 46.137],
  ["M9", 73.552, 48.137], ["M9", 73.552, 50.137], ["M9", 73.552, 52.137], ["M9", 73.552, 54.137], ["M9", 73.552, 56.137], ["M9", 73.552, 58.137],
  ["M9", 68.152, 44.137], ["M9", 68.152, 46.137], ["M9", 68.152, 48.137], ["M9", 68.152, 50.137], ["M9", 68.152, 52.137], ["M9", 68.152, 54.137],
  ["M9", 68.152, 56.137], ["M9", 68.152, 58.137], ["M9", 138.352, 44.137], ["M9", 138.352, 46.137], ["M9", 138.352, 48.137], ["M9", 138.352, 50.137],
  ["M9", 138.352, 52.137], ["M9", 138.352, 54.137], ["M9", 138.352, 56.137], ["M9", 138.352, 58.137], ["M9", 132.952, 44.137], ["M9", 132.952, 46.137],
  ["M9", 132.952, 48.137], ["M9", 132.952, 50.137], ["M9", 132.952, 52.137], ["M9", 132.952, 54.137], ["M9", 132.952, 56.137], ["M9", 132.952, 58.137],
  ["M9", 127.552, 44.137], ["M9", 127.552, 46.137], ["M9", 127.552, 48.137], ["M9", 127.552, 50.137], ["M9", 127.552, 52.137], ["M9", 127.552, 54.137],
  ["M9", 127.552, 56.137], ["M9", 127.552, 58.137], ["M9", 46.552, 78.537], ["M9", 46.552, 80.537], ["M9", 46.552, 82.537], ["M9", 46.552, 84.537],
  ["M9", 46.552, 86.537], ["M9", 46.552, 88.537], ["M9", 46.552, 90.537], ["M9", 46.552, 92.537], ["M9", 41.152, 78.537], ["M9", 41.152, 80.537],
  ["M9", 41.152, 82.537], ["M9", 41.152, 84.537], ["M9", 41.152, 86.537], ["M9", 41.152, 88.537], ["M9", 41.152, 90.537], ["M9", 41.152, 92.537],
  ["M9", 35.752, 78.537], ["M9", 35.752, 80.537], ["M9", 35.752, 82.537], ["M9", 35.752, 84.537], ["M9", 35.752, 86.537], ["M9", 35.752, 88.537],
  ["M9", 35.752, 90.537], ["M9", 35.752, 92.537], ["M9", 105.952, 78.537], ["M9", 105.952, 80.537], ["M9", 105.952, 82.537], ["M9", 105.952, 84.537],
  ["M9", 105.952, 86.537], ["M9", 105.952, 88.537], ["M9", 105.952, 90.537], ["M9", 105.952, 92.537], ["M9", 100.552, 78.537], ["M9", 100.552, 80.537],
  ["M9", 100.552, 82.537], ["M9", 100.552, 84.537], ["M9", 100.552, 86.537], ["M9", 100.552, 88.537], ["M9", 100.552, 90.537], ["M9", 100.552, 92.537],
  ["M9", 95.152, 78.537], ["M9", 95.152, 80.537], ["M9", 95.152, 82.537], ["M9", 95.152, 84.537], ["M9", 95.152, 86.537], ["M9", 95.152, 88.537],
  ["M9", 95.152, 90.537], ["M9", 95.152, 92.537], ["M9", 170.752, 78.537], ["M9", 170.752, 80.537], ["M9", 170.752, 82.537], ["M9", 170.752, 84.537],
  ["M9", 170.752, 86.537], ["M9", 170.752, 88.537], ["M9", 170.752, 90.537], ["M9", 170.752, 92.537], ["M9", 165.352, 78.537], ["M9", 165.352, 80.537],
  ["M9", 165.352, 82.537], ["M9", 165.352, 84.537], ["M9", 165.352, 86.537], ["M9", 165.352, 88.537], ["M9", 165.352, 90.537], ["M9", 165.352, 92.537],
  ["M9", 159.952, 78.537], ["M9", 159.952, 80.537], ["M9", 159.952, 82.537], ["M9", 159.952, 84.537], ["M9", 159.952, 86.537], ["M9", 159.952, 88.537],
  ["M9", 159.952, 90.537], ["M9", 159.952, 92.537], ["M9", 14.152, 112.937], ["M9", 14.152, 114.937], ["M9", 14.152, 116.937], ["M9", 14.152, 118.937],
  ["M9", 14.152, 120.937], ["M9", 14.152, 122.937], ["M9", 14.152, 124.937], ["M9", 14.152, 126.937], ["M9", 8.752, 112.937], ["M9", 8.752, 114.937],
  ["M9", 8.752, 116.937], ["M9", 8.752, 118.937], ["M9", 8.752, 120.937], ["M9", 8.752, 122.937], ["M9", 8.752, 124.937], ["M9", 8.752, 126.937],
  ["M9", 73.552, 112.937], ["M9", 73.552, 114.937], ["M9", 73.552, 116.937], ["M9", 73.552, 118.937], ["M9", 73.552, 120.937], ["M9", 73.552, 122.937],
  ["M9", 73.552, 124.937], ["M9", 73.552, 126.937], ["M9", 68.152, 112.937], ["M9", 68.152, 114.937], ["M9", 68.152, 116.937], ["M9", 68.152, 118.937],
  ["M9", 68.152, 120.937], ["M9", 68.152, 122.937], ["M9", 68.152, 124.937], ["M9", 68.152, 126.937], ["M9", 138.352, 112.937], ["M9", 138.352, 114.937],
  ["M9", 138.352, 116.937], ["M9", 138.352, 118.937], ["M9", 138.352, 120.937], ["M9", 138.352, 122.937], ["M9", 138.352, 124.937], ["M9", 138.352, 126.937],
  ["M9", 132.952, 112.937], ["M9", 132.952, 114.937], ["M9", 132.952, 116.937], ["M9", 132.952, 118.937], ["M9", 132.952, 120.937], ["M9", 132.952, 122.937],
  ["M9", 132.952, 124.937], ["M9", 132.952, 126.937], ["M9", 127.552, 112.937], ["M9", 127.552, 114.937], ["M9", 127.552, 116.937], ["M9", 127.552, 118.937],
  ["M9", 127.552, 120.937], ["M9", 127.552, 122.937], ["M9", 127.552, 124.937], ["M9", 127.552, 126.937], ["M9", 46.552, 147.337], ["M9", 46.552, 149.337],
  ["M9", 46.552, 151.337], ["M9", 46.552, 153.337], ["M9", 46.552, 155.337], ["M9", 46.552, 157.337], ["M9", 46.552, 159.337], ["M9", 46.552, 161.337],
  ["M9", 41.152, 147.337], ["M9", 41.152, 149.337], ["M9", 41.152, 151.337], ["M9", 41.152, 153.337], ["M9", 41.152, 155.337], ["M9", 41.152, 157.337],
  ["M9", 41.152, 159.337], ["M9", 41.152, 161.337], ["M9", 35.752, 147.337], ["M9", 35.752, 149.337], ["M9", 35.752, 151.337], ["M9", 35.752, 153.337],
  ["M9", 35.752, 155.337], ["M9", 35.752, 157.337], ["M9", 35.752, 159.337], ["M9", 35.752, 161.337], ["M9", 105.952, 147.337], ["M9", 105.952, 149.337],
  ["M9", 105.952, 151.337], ["M9", 105.952, 153.337], ["M9", 105.952, 155.337], ["M9", 105.952, 157.337], ["M9", 105.952, 159.337], ["M9", 105.952, 161.337],
  ["M9", 100.552, 147.337], ["M9", 100.552, 149.337], ["M9", 100.552, 151.337], ["M9", 100.552, 153.337], ["M9", 100.552, 155.337], ["M9", 100.552, 157.337],
  ["M9", 100.552, 159.337], ["M9", 100.552, 161.337], ["M9", 95.152, 147.337], ["M9", 95.152, 149.337], ["M9", 95.152, 151.337], ["M9", 95.152, 153.337],
  ["M9", 95.152, 155.337], ["M9", 95.152, 157.337], ["M9", 95.152, 159.337], ["M9", 95.152, 161.337], ["M9", 170.752, 147.337], ["M9", 170.752, 149.337],
  ["M9", 170.752, 151.337], ["M9", 170.752, 153.337], ["M9", 170.752, 155.337], ["M9", 170.752, 157.337], ["M9", 170.752, 159.337], ["M9", 170.752, 161.337],
  ["M9", 165.352, 147.337], ["M9", 165.352, 149.337], ["M9", 165.352, 151.337], ["M9", 165.352, 153.337], ["M9", 165.352, 155.337], ["M9", 165.352, 157.337],
  ["M9", 165.352, 159.337], ["M9", 165.352, 161.337], ["M9", 159.952, 147.337], ["M9", 159.952, 149.337], ["M9", 159.952, 151.337], ["M9", 159.952, 153.337],
  ["M9", 159.952, 155.337], ["M9", 159.952, 157.337], ["M9", 159.952, 159.337], ["M9", 159.952, 161.337], ["M9", 14.152, 181.738], ["M9", 14.152, 183.738],
  ["M9", 14.152, 185.738], ["M9", 14.152, 187.738], ["M9", 14.152, 189.738], ["M9", 14.152, 191.738], ["M9", 14.152, 193.738], ["M9", 14.152, 195.738],
  ["M9", 8.752, 181.738], ["M9", 8.752, 183.738], ["M9", 8.752, 185.738], ["M9", 8.752, 187.738], ["M9", 8.752, 189.738], ["M9", 8.752, 191.738],
  ["M9", 8.752, 193.738], ["M9", 8.752, 195.738], ["M9", 73.552, 181.738], ["M9", 73.552, 183.738], ["M9", 73.552, 185.738], ["M9", 73.552, 187.738],
  ["M9", 73.552, 189.738], ["M9", 73.552, 191.738], ["M9", 73.552, 193.738], ["M9", 73.552, 195.738], ["M9", 68.152, 181.738], ["M9", 68.152, 183.738],
  ["M9", 68.152, 185.738], ["M9", 68.152, 187.738], ["M9", 68.152, 189.738], ["M9", 68.152, 191.738], ["M9", 68.152, 193.738], ["M9", 68.152, 195.738],
  ["M9", 138.352, 181.738], ["M9", 138.352, 183.738], ["M9", 138.352, 185.738], ["M9", 138.352, 187.738], ["M9", 138.352, 189.738], ["M9", 138.352, 191.738],
  ["M9", 138.352, 193.738], ["M9", 138.352, 195.738], ["M9", 132.952, 181.738], ["M9", 132.952, 183.738], ["M9", 132.952, 185.738], ["M9", 132.952, 187.738],
  ["M9", 132.952, 189.738], ["M9", 132.952, 191.738], ["M9", 132.952, 193.738], ["M9", 132.952, 195.738], ["M9", 127.552, 181.738], ["M9", 127.552, 183.738],
  ["M9", 127.552, 185.738], ["M9", 127.552, 187.738], ["M9", 127.552, 189.738], ["M9", 127.552, 191.738], ["M9", 127.552, 193.738], ["M9", 127.552, 195.738],
  ["M9", 46.552, 216.137], ["M9", 46.552, 218.137], ["M9", 46.552, 220.137], ["M9", 46.552, 222.137], ["M9", 46.552, 224.137], ["M9", 46.552, 226.137],
  ["M9", 46.552, 228.137], ["M9", 46.552, 230.137], ["M9", 41.152, 216.137], ["M9", 41.152, 218.137], ["M9", 41.152, 220.137], ["M9", 41.152, 222.137],
  ["M9", 41.152, 224.137], ["M9", 41.152, 226.137], ["M9", 41.152, 228.137], ["M9", 41.152, 230.137], ["M9", 35.752, 216.137], ["M9", 35.752, 218.137],
  ["M9", 35.752, 220.137], ["M9", 35.752, 222.137], ["M9", 35.752, 224.137], ["M9", 35.752, 226.137], ["M9", 35.752, 228.137], ["M9", 35.752, 230.137],
  ["M9", 105.952, 216.137], ["M9", 105.952, 218.137], ["M9", 105.952, 220.137], ["M9", 105.952, 222.137], ["M9", 105.952, 224.137], ["M9", 105.952, 226.137],
  ["M9", 105.952, 228.137], ["M9", 105.952, 230.137], ["M9", 100.552, 216.137], ["M9", 100.552, 218.137], ["M9", 100.552, 220.137], ["M9", 100.552, 222.137],
  ["M9", 100.552, 224.137], ["M9", 100.552, 226.137], ["M9", 100.552, 228.137], ["M9", 100.552, 230.137], ["M9", 95.152, 216.137], ["M9", 95.152, 218.137],
  ["M9", 95.152, 220.137], ["M9", 95.152, 222.137], ["M9", 95.152, 224.137], ["M9", 95.152, 226.137], ["M9", 95.152, 228.137], ["M9", 95.152, 230.137],
  ["M9", 170.752, 216.137], ["M9", 170.752, 218.137], ["M9", 170.752, 220.137], ["M9", 170.752, 222.137], ["M9", 170.752, 224.137], ["M9", 170.752, 226.137],
  ["M9", 170.752, 228.137], ["M9", 170.752, 230.137], ["M9", 165.352, 216.137], ["M9", 165.352, 218.137], ["M9", 165.352, 220.137], ["M9", 165.352, 222.137],
  ["M9", 165.352, 224.137], ["M9", 165.352, 226.137], ["M9", 165.352, 228.137], ["M9", 165.352, 230.137], ["M9", 159.952, 216.137], ["M9", 159.952, 218.137],
  ["M9", 159.952, 220.137], ["M9", 159.952, 222.137], ["M9", 159.952, 224.137], ["M9", 159.952, 226.137], ["M9", 159.952, 228.137], ["M9", 159.952, 230.137],
  ["M9", 14.152, 250.537], ["M9", 14.152, 252.537], ["M9", 14.152, 254.537], ["M9", 14.152, 256.537], ["M9", 14.152, 258.537], ["M9", 14.152, 260.537],
  ["M9", 14.152, 262.537], ["M9", 14.152, 264.537], ["M9", 8.752, 250.537], ["M9", 8.752, 252.537], ["M9", 8.752, 254.537], ["M9", 8.752, 256.537],
  ["M9", 8.752, 258.537], ["M9", 8.752, 260.537], ["M9", 8.752, 262.537], ["M9", 8.752, 264.537], ["M9", 73.552, 250.537], ["M9", 73.552, 252.537],
  ["M9", 73.552, 254.537], ["M9", 73.552, 256.537], ["M9", 73.552, 258.537], ["M9", 73.552, 260.537], ["M9", 73.552, 262.537], ["M9", 73.552, 264.537],
  ["M9", 68.152, 250.537], ["M9", 68.152, 252.537], ["M9", 68.152, 254.537], ["M9", 68.152, 256.537], ["M9", 68.152, 258.537], ["M9", 68.152, 260.537],
  ["M9", 68.152, 262.537], ["M9", 68.152, 264.537], ["M9", 138.352, 250.537], ["M9", 138.352, 252.537], ["M9", 138.352, 254.537], ["M9", 138.352, 256.537],
  ["M9", 138.352, 258.537], ["M9", 138.352, 260.537], ["M9", 138.352, 262.537], ["M9", 138.352, 264.537], ["M9", 132.952, 250.537], ["M9", 132.952, 252.537],
  ["M9", 132.952, 254.537], ["M9", 132.952, 256.537], ["M9", 132.952, 258.537], ["M9", 132.952, 260.537], ["M9", 132.952, 262.537], ["M9", 132.952, 264.537],
  ["M9", 127.552, 250.537], ["M9", 127.552, 252.537], ["M9", 127.552, 254.537], ["M9", 127.552, 256.537], ["M9", 127.552, 258.537], ["M9", 127.552, 260.537],
  ["M9", 127.552, 262.537], ["M9", 127.552, 264.537],
]

# Modes, at the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PFE_SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 2.2's views of the grade, committed, against those that make handoff-1200 builds from the rebuilt layout
[[rebuilt]]
committed = "release/2.2/pollux_pfe.pin_placement.tcl"
built = "$layout/handoff/pollux_pfe.pin_placement.tcl"

[[rebuilt]]
committed = "release/2.2/pollux_pfe.pins"
built = "$layout/handoff/pollux_pfe.pins"

[[rebuilt]]
committed = "release/2.2/pollux_pfe.lef"
built = "$layout/handoff/pollux_pfe.lef"

[[rebuilt]]
committed = "release/2.2/pollux_pfe.*.lib"
built = "$layout/handoff/pollux_pfe.*.lib"
