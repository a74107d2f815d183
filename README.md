# Pollux-PFE

Pollux-PFE is the page-fault queue and resume engine of one 200 Gb/s port of an RDMA NIC. It takes one fault
record per cycle, coalesces faults on one page in a 24-entry fault table, writes a 32-byte descriptor per new
fault to the host's event ring over AXI, holds the packets of the faulting flows in a 32 KB buffer, and after
the driver's doorbell requests retransmits or RNR NAKs and replays the held packets in order. It is one flat
ASAP7 block with ten SRAMs and a 1.1 GHz core clock, released as four parts that share the RTL: the block
`pollux_pfe`, its 1.2 GHz grade `pollux_pfe_1200` in the same outline, the compact derivative
`pollux_pfe_compact` in 80 % of the die, and the compact derivative at 1.2 GHz `pollux_pfe_compact_1200`.

<img src="runs/layout.png" width="400" alt="Layout of the 1.1 GHz block (run 20): SRAMs, cells by unit, pins by edge, the M7 tracks kept for the top">

## Targets of the 1.1 GHz block

Figures are from run 20's sign-off report (rows `pollux_pfe` of `runs/signoff.csv`) and the project's checks
on that layout, release 1.1. Power and drop are estimates, because the SRAM views are typical only.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +50.6 ps | 20 |
| Hold, 8 ps uncertainty, every corner and mode | slack >= 0, goal +10 ps | +11.9 ps (FF) | 20 |
| Register port, scan shift | 4.0 ns, 100 MHz | met; shift setup +4.5 ns | 20 |
| Port budgets (flt 320, rx/rpl 365, sch/rsp 410, axi/db 455 ps, reg 2.0 ns) | met | met; port skew at most 22 ps | 20 |
| Static IR drop per rail | < 3 % | VDD 1.77 %, VSS 2.28 % | 20 |
| SLVT share of instances | <= 35 % | 2.4 % | 20 |
| Floorplan | 1.6:1, 48 % start | 1.599, 48.20 % | 20 |
| Outline, frozen with the RTL | die <= 47,429 um2 | 47,428 um2 (172.922 x 274.275 um) | 20 |
| Signal layers, M7 for the top | M1 to M7, a third of M7 free | M2 to M7; 1,082 of 2,702 M7 tracks free | 20 |
| Replay latency | <= 5 cycles | 2 | bench, 20 |
| Coalescing | table hit in one cycle | one cycle, back-to-back hits coalesce | bench `coalesce`, 20 |
| Intake, records and beats per cycle | 1.0 | 1.000, 1.000 | bench `workload`, 20 |
| Port mismatches against the model | 0 | 0 | bench, 20 |
| Size | about 50,000 instances | 58,149 placed, 49,122 synthesized (FT_ENTRIES = 24) | 20 |
| Withdrawn `fakeram7_256x256` | in no netlist, DEF, LEF list or GDS | none | 20 |

The block is about 15 % over the planned 50,000 instances at the smallest table that the specification
allows; it is neither padded nor cut ([runs/sizing.rst](runs/sizing.rst)).

## Parts

| Part | Clock | Die, um | Setup, SS | Hold, FF | Drop VDD / VSS | SLVT | Power | Release |
|---|---|---|---|---|---|---|---|---|
| `pollux_pfe` | 909 ps | 172.922 x 274.275 | +50.6 ps | +11.9 ps | 1.77 / 2.28 % | 2.4 % | 89.2 mW | [1.1](runs/release-1.1.rst), run 20 |
| `pollux_pfe_1200` | 833 ps | 172.922 x 274.275 | +29.0 ps | +11.5 ps | 1.87 / 2.38 % | 2.7 % | 97.4 mW | [1.6](runs/release-1.6.rst), run 45 |
| `pollux_pfe_compact` | 909 ps | 154.66 x 244.84 | +42.0 ps | +11.5 ps | 1.59 / 2.51 % | 5.2 % | 89.1 mW | [1.3](runs/release-1.3.rst), run 25 |
| `pollux_pfe_compact_1200` | 833 ps | 154.66 x 244.84 | +28.9 ps | +11.76 ps | 2.05 / 2.59 % | 3.3 % | 97.8 mW | [1.5](runs/release-1.5.rst), run 41 |

Each figure is from the sign-off report of the run named, and `runs/signoff.csv` holds the recorded ones.
Every part's release run gave SIGNOFF PASS with every release bar, and each release record has the part's
targets, what changed and what closed. Release 1.5 replaced release 1.4's layout of the compact part at
1.2 GHz with a new clock tree and a Vt swap after routing: port-register skew 17.9 ps (was 31.0), cells'
leakage at SS 1.14 mW (was 1.85), the same pins and pin order. Release 1.6 gave the 1.2 GHz grade the same
Vt swap as an ECO on release 1.2's routed layout, which it keeps: cells' leakage at SS 1.06 mW (was 1.41),
SLVT 2.7 % (was 11.7 %), setup +29.0 ps (was +46.1). Release 1.4's layout is rebuilt from commit 1be3904 and
release 1.2's from commit 9b06d27 (`make signoff-compact-1200` and `make signoff-1200` there). Run 46 rebuilt
all four layouts from a clean checkout of 2eec07b to their manifests (`release/*/layout.sha256`) and signed
each off with the figures above ([runs/run46.rst](runs/run46.rst)); release 1.5's figures are run 41's layout
(commit 23bf630) and release 1.6's run 45's (commit 2eec07b), the same DEFs. The integration notes give power by cell class ([doc/integration.rst](doc/integration.rst), *Power*);
most of it is SRAM power that rests on placeholder views.

## Building

You need the installed synthesis, place-and-route, simulation and equivalence tools
([tools/README.rst](tools/README.rst)), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, and
the `signoff` command, which is the project's sign-off. `build/` is scratch; link it to a folder under
`/var/cache` to keep results across checkouts.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/pollux_pfe.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | Every testbench run in the simulator and in Verilator |
| `make signoff` | Release 1.1 from the sources to GDS, the hold ECO, the manifest check, the views, the full sign-off run and the project's checks: 31 minutes after the layout, beside another sign-off (run 42) |
| `make signoff-1200`, `signoff-compact`, `signoff-compact-1200` | The same for each other part, with the released layout that its frozen check starts from: 40, 37 and 34 minutes after the layouts, two side by side (run 42); two sign-off runs take up to about 40 GB, so run no third beside them |
| `make handoff`, `handoff-1200`, `handoff-compact`, `handoff-compact-1200` | The views for the top (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, pin order, scan chains) |
| `make record`, `power-classes`, `drc-samples`, `drc-windows` | Figures into `runs/signoff.csv`, power by class, two more DRC samples and the windows read (suffixes as above) |
| `PART=compact`, `SPEED_GRADE=1200` | Any other target (`synth`, `place`, `tree`, `grt`, `swap`, `eco`, `equiv`, ...) for one part; any other pair stops |
| `make model` | The Murphi models of the protocol (outside CI; needs `rumur`) |

From a clean checkout the four layouts, with both Vt swaps and every ECO, take 31 minutes side by side, four
threads each (run 46). CI
(`.ci/run`) runs `make test`, `make test-1200`, the flow of three parts through placement with early sign-off
and the project's checks, and the equivalence of the 1.1 GHz block's placed netlist with the RTL
(`make ci-flow ci-compact ci-compact-1200`); it passed on a clean clone of e981c8d in 21 minutes 15 seconds,
beside a sign-off run; the later commits change documents only.

The documents: [the plan](doc/plan.rst), [the interface](doc/interface.rst),
[the integration notes](doc/integration.rst), [verification](doc/verification.rst),
[the design review](doc/design_review.rst), [the protocol models](doc/protocol_models.rst) and
[the runs](runs/README.rst).

## Open

- The compact part at 1.2 GHz misses one target of its respin: its clock-tree buffers take 6.06 mW at TT
  against 5.84 mW (release 1.4: 6.38). The tree builder's leaf slew aim bounds it, not the clock wire: a 48 ps
  aim, derived from sign-off's 60 ps clock-pin limit, read about 5.74 mW on the same placement, an estimate
  ([runs/run43.rst](runs/run43.rst)). A respin with it, which also needs a longer reach for the SRAM clock
  step, is not done.
- The derivatives' rows run over the plan's budget of about 55 %: channel 2 of the compact derivative at
  60.0 %, channels 1 to 3 of the compact part at 1.2 GHz at 56.2 to 56.8 % (runs 25 and 32).
- SLVT shares of the 1.1 GHz block (2.4 %) and the compact derivative (5.2 %) are readings: only the two
  1.2 GHz parts have the Vt swap after routing.
- The SRAM clock step of releases 1.1 to 1.3 takes the net above the nearest leaf's parent wherever its
  driver stands, and those parts keep it so that their layouts rebuild. On the tree's estimates one SRAM of
  the 1.2 GHz grade is clocked 3.4 ps after the registers around it (`make tree`); its sign-off passes. The
  compact part at 1.2 GHz clocks its SRAMs 34 to 160 ps ahead of their neighbours under the new rule, which
  does not bound the depth of the net that it picks.
- Hold margins are readings of each layout on sign-off's extraction, not bounds (thinnest +11.5 ps).
- SRAM figures are estimates: typical-only views, empty cells in the GDS, and sign-off adds the configured
  SRAM power on top of the views' own, so power and drop carry more SRAM power than the specification's figures.
- The compact part at 1.2 GHz reads VSS 2.59 %, 0.41 points under the limit.
- DRC reads a sample: three samples read 204 and 201 of the 504 windows of the 1.1 GHz block and the grade,
  172 of the compact derivative's 400 (run 37) and 178 of the 400 of release 1.5's layout (run 42); the other
  1,053 windows are unread.
- Sign-off's `rtl` check leaves 847 to 958 of 51,048 compare points to random runs; the project's
  equivalence run proves each placed netlist equal to the RTL.
- One mutant survives (bit 27 of a counter, about 134 million cycles away).
