# Pollux-PFE

Pollux-PFE is the on-demand-paging page-fault queue and resume engine of one 200 Gb/s port of an RDMA NIC.
It takes one fault record per cycle, coalesces faults on one page in a 24-entry fault table, writes a 32-byte
descriptor per new fault to the host's event ring over AXI, holds the packets of the faulting flows in a 32 KB
buffer of linked cells, and after the driver's doorbell sends retransmit or RNR NAK requests and replays the held
packets in order. It is built for ASAP7 at 1.1 GHz as one flat block, `pollux_pfe`, with ten SRAM macros,
as a 1.2 GHz grade of the same block, `pollux_pfe_1200`, which drops into the same place in the top, as a
compact derivative, `pollux_pfe_compact`, the same 1.1 GHz block in 80 % of the die, for a NIC that carries
two of them, and as the compact derivative at 1.2 GHz, `pollux_pfe_compact_1200`, which drops into the compact
derivative's place.

![floorplan of run 20: SRAMs, cells by unit, pins by edge, M7 tracks kept for the top](runs/layout.png)

![floorplan of the compact derivative, runs 25 and 29 (the same layout): SRAMs, cells by unit, pins by edge, M7 tracks kept for the top](runs/layout_compact.png)

![floorplan of the compact derivative at 1.2 GHz, runs 32 and 33 (the same layout): SRAMs, cells by unit, pins by edge, M7 tracks kept for the top](runs/layout_compact_1200.png)

## Status: release 1.4

Release 1.4 holds four parts; the first three are those of release 1.3, unchanged:

- **The 1.1 GHz block, unchanged from release 1.1**: the layout of run 20. Its rebuild matches release 1.1's
  manifest (`release/1.1/layout.sha256`); `make signoff` from a clean checkout of c8c5d04 (run 27) gave
  **SIGNOFF PASS** with `frozen`, `record` (20 of 20) and `rebuilt` (6 of 6). Its release run (release 1.1)
  stands.
- **The 1.2 GHz grade, `pollux_pfe_1200`, unchanged from release 1.2**: the layout of runs 22 and 24. Its pin
  script's error message changed in this release, which reran its flow from the floorplan: both DEFs again
  matched release 1.2's manifest (`release/1.2/layout.sha256`). Run 28's **SIGNOFF PASS** and release 1.2's
  release run stand.
- **The compact derivative, `pollux_pfe_compact`, unchanged from release 1.3**: the layout of runs 25, 29 and
  30. Its views (pin placement, pin order, abstract, three Liberty models) are now committed in `release/1.3`
  and compared by its sign-off's `rebuilt` check, and its feed points moved into a file that both compact
  configurations include. Run 34 (`make signoff-compact`, 28 minutes 23 seconds) rebuilt both DEFs to release
  1.3's manifest and gave **SIGNOFF PASS** (31 checks passed, 3 not applicable) with `rebuilt` (6 of 6),
  `record` (20 of 20) and the same drop (VDD 1.59 %, VSS 2.51 %).
- **The compact derivative at 1.2 GHz, `pollux_pfe_compact_1200`**: the same RTL and testbench at the 1.2 GHz
  grade's clock and budgets (833 ps, the grade's design file and constraint values) in release 1.3's compact
  outline, with its pins placed from release 1.3's committed pin placement, its supply pins, feed points and
  M7 keep-out, and its own configuration (`signoff/pollux_pfe_compact_1200.toml`). Run 31 timed release 1.3's
  compact layout at 833 ps (ten classes within 76 ps at 909 ps, worst -34.0 ps on the counters, the QP-state
  SRAM inputs -6.1 ps), and the plan kept the compact's floorplan with the grade's netlist and LVT/SLVT repair.
  Run 32, the first layout (the flow files of commit 290ae91), routed with no overflow and no violation and passed every sign-off check but the
  first run's `record`, at +40.3 ps of setup and +11.96 ps of hold. Run 33, `make signoff-compact-1200` from a
  clean checkout of 36eec83, rebuilt release 1.3 to its manifest and the part to the same DEFs (release 1.4's
  manifest, `release/1.4/layout.sha256`) and passed every check but `record`: six testbench and synthesis
  figures were not yet in `runs/signoff.csv`, since run 32's record came from the timing-and-layout record
  target (now fixed, 5382c83). Run 35 wrote the part's whole record with a `--record` run on the same layout
  (SIGNOFF PASS, 30 checks passed).
  The release run, `signoff run signoff/pollux_pfe_compact_1200.toml --release` in run 33's checkout brought
  to f1462dd, gave **SIGNOFF PASS** with every release bar (31 checks passed, 3 not applicable, no pending
  row): `frozen` 4 of 4 against release 1.3's compact layout, the hold goal (+11.96 ps), the die-area goal,
  `rebuilt` 6 of 6 on release 1.4's committed views and `record` 20 of 20
  ([runs/release-1.4.rst](runs/release-1.4.rst)).

Figures of the 1.1 GHz block below are from run 20's sign-off report (`runs/signoff.csv`, rows `pollux_pfe`,
written by `make record` on that layout; runs 23 and 27 gave the same figures) unless a row says otherwise,
those of the grade from run 22's (rows `pollux_pfe_1200`; runs 24 and 28 rebuilt the same DEF and compared
their figures with them), and those of the derivative from run 25's `--record` run (rows
`pollux_pfe_compact`; run 29 rebuilt the same DEF and compared its figures with them), and those of the
derivative at 1.2 GHz from run 32's sign-off report and run 35's `--record` run on the same layout (rows
`pollux_pfe_compact_1200`). The run table is in
[runs/README.rst](runs/README.rst); the records are [runs/run20.rst](runs/run20.rst) and
[runs/release-1.1.rst](runs/release-1.1.rst) for the 1.1 GHz layout, [runs/run21.rst](runs/run21.rst) to
[runs/run24.rst](runs/run24.rst) and [runs/release-1.2.rst](runs/release-1.2.rst) for the grade,
[runs/run25.rst](runs/run25.rst), [runs/run26.rst](runs/run26.rst) and [runs/run29.rst](runs/run29.rst) for
the derivative, [runs/run27.rst](runs/run27.rst) and [runs/run28.rst](runs/run28.rst) for the released parts'
rebuilds, [runs/release-1.3.rst](runs/release-1.3.rst) for release 1.3, [runs/run31.rst](runs/run31.rst) to
[runs/run35.rst](runs/run35.rst) for the derivative at 1.2 GHz and [runs/release-1.4.rst](runs/release-1.4.rst)
for this release.

### 1.1 GHz block

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +50.6 ps | run 20 sign-off, every mode and corner |
| Hold, 8 ps uncertainty, every corner and mode | slack >= +10 ps (design plan, *Timing margins*) | +11.9 ps (FF), +19.0 ps (TT), +32.7 ps (SS) | run 20 sign-off goal |
| Register port clock, asynchronous | 4.0 ns | met (in the slack above) | run 20 sign-off |
| Scan shift, both clocks | 100 MHz | setup +4.5 ns, hold +11.9 ps | run 20 sign-off, shift mode |
| Port budgets (flt 320, rx/rpl 365, sch/rsp 410, axi/db 455 ps, reg 2.0 ns) | as stated | met, sdc check 21 of 21; port skew at most 22 ps | run 20 sign-off |
| Static IR drop per rail | < 3 % | VDD 1.77 %, VSS 2.28 % | run 20 sign-off (estimate: typical-only SRAM views) |
| SLVT share of instances | <= 35 % | 2.4 % | run 20 project check |
| Floorplan | 1.6:1, 48 % start | 1.599, 48.20 % at the floorplan | run 20 project check |
| Outline, frozen with the RTL | die <= 47,429 um2 | 47,428 um2 (172.922 x 274.275 um) | run 20 sign-off goal |
| Signal layers, M7 share | M1 to M7, a third of M7 free | M2 to M7; 1,082 of 2,702 M7 tracks (40.0 %) free edge to edge | run 20 project check |
| Pin edges, macro orientation | as planned | met | run 20 project floorplan check |
| Replay latency | <= 5 cycles | 2 | bench, every run (sign-off goal) |
| Coalescing | table hit in one cycle | F1, one cycle; back-to-back hits coalesce | bench `coalesce` |
| Intake, records | 1.0 per cycle | 1.000, 1.000 | bench `workload`, Verilator and the simulator |
| Port mismatches against the model | 0 | 0 in all 12 runs, in Verilator and in the simulator | bench, commit 9d6b607 |
| Size | about 50,000 instances | 58,149 placed (49,122 synthesized) at FT_ENTRIES = 24, the lower bound | run 20; [runs/sizing.rst](runs/sizing.rst) |
| Withdrawn shape `fakeram7_256x256` | in no netlist, DEF, LEF list or GDS | none | run 20 project check |

The core is 168.858 x 270.0 um (45,592 um2). The design area after routing is 24,483 um2 (cells and SRAMs,
54 % of the core). Power on the workload is 89.2 mW, an estimate because the SRAMs have typical-only views.
The design is about 15 % over the planned 50,000 instances even at the lowest table size that the
specification allows; it is neither padded nor cut (see the sizing record).

**RTL.** The RTL and `design.json` are as released in 1.0 (commit 9d6b607) and locked; the ECO changes no
function, and sign-off's equivalence, RTL and gate-level checks passed on its netlist.

### 1.2 GHz grade

| Target (grade's limits) | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty | 833 ps, slack >= 0 | +46.1 ps (TT +148.7, FF +202.3) | run 22 sign-off; run 24 the same DEF |
| Hold, 8 ps uncertainty, every corner and mode | slack >= +10 ps (goal) | +11.5 ps (FF), +17.9 ps (TT), +20.4 ps (SS) | run 22 sign-off goal |
| Register port clock, scan shift | 4.0 ns, 100 MHz | met; shift setup +4.6 ns | run 22 sign-off |
| Port budgets (flt 295, rx/rpl 335, sch/rsp 377, axi/db 418 ps: 35.3, 40.2, 45.2, 50.1 % of 833 ps; reg 2.0 ns) | as stated | met, sdc check 21 of 21; port skew at most 19.0 ps | run 22 sign-off |
| Static IR drop per rail, SRAMs at 4.4 and 2.2 mW | < 3 % | VDD 1.88 %, VSS 2.39 % | run 22 sign-off (estimate) |
| SLVT share of instances | <= 35 % | 11.7 % (6,853 of 58,815) | run 22 project check |
| Outline, pins, pin order | release 1.1's | frozen check 4 of 4, 0 changes; die 47,428 um2 | run 22 and run 24 sign-off |
| Starting utilization | measured, outline fixed | 48.31 % (release 1.1: 48.20 %) | run 22 project check |
| M7 tracks for the top | a third free | 1,024 of 2,702 (37.9 %), all 901 kept tracks free | run 22 project check |
| Replay latency, intake, records, mismatches | <= 5, 1.0, 1.0, 0 | 2, 1.000, 1.000, 0 (bench at 833 ps) | run 22 sign-off goals |
| Size | about 50,000 instances | 58,815 placed (49,542 synthesized) | run 22 |

Power on the workload is 97.5 mW (an estimate), 8.2 mW above the 1.1 GHz block, 6.3 of it in the SRAMs.
The grade's placed netlist is equivalent to the RTL in the project's equivalence run (`make SPEED_GRADE=1200
equiv`, with a checked certificate), and sign-off's `rtl` check leaves 888 of 51,048 compare points to random
runs, as for the 1.1 GHz block.

### Compact derivative

| Target (derivative's limits) | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +42.0 ps (TT +183.9, FF +234.7) | run 25 sign-off; run 29 the same DEF |
| Hold, 8 ps uncertainty, every corner and mode | slack >= +10 ps (goal) | +11.5 ps (FF), +18.2 ps (TT), +29.1 ps (SS) | run 25 sign-off goal |
| Register port clock, scan shift | 4.0 ns, 100 MHz | met; shift setup +4.5 ns | run 25 sign-off |
| Port budgets (flt 320, rx/rpl 365, sch/rsp 410, axi/db 455 ps; reg 2.0 ns) | as stated | met, sdc check 21 of 21; port skew at most 16.3 ps | run 25 sign-off |
| Die (the top's slot) | at most 37,943 um2 (goal), 1.6:1 | 37,867 um2 (154.66 x 244.84 um), core aspect ratio 1.597 | run 25 sign-off goal, project check |
| Starting utilization | measured and reported | 60.67 % (release 1.1: 48.20 %) | run 25 project check |
| Row budget by region (design plan) | about 55 % or less at the end | 49.5 to 53.8 %, but channel 2 at 60.0 % | run 25 (`make PART=compact regions`) |
| Ports, pin order | release 1.1's | frozen check 2 of 2, 0 changes | run 25 sign-off |
| Static IR drop per rail, own feed points | < 3 % | VDD 1.59 %, VSS 2.51 % | run 25 sign-off (estimate) |
| SLVT share of instances | <= 35 % | 5.2 % (3,023 of 58,510) | run 25 project check |
| M7 tracks for the top | a third free | 893 of 2,417 (36.9 %), all 806 kept tracks free | run 25 project check |
| Global routing | no overflow | 0; 270 gcell edges over the adjusted capacity | run 25 |
| Replay latency, intake, records, mismatches | <= 5, 1.0, 1.0, 0 | 2, 1.000, 1.000, 0 | run 25 sign-off goals |
| Size | about 50,000 instances | 58,510 placed (49,122 synthesized, release 1.1's netlist) | run 25 |

Power on the workload is 89.1 mW (an estimate), the 1.1 GHz block's less 0.2 mW. The derivative's
floorplan (design plan, *Compact derivative*): the hold buffer's four columns with 16 um channels, the
QP-state SRAM standing on the third column, the descriptor SRAM in the north-east corner, pins placed by
script from release 1.1's pin order, and a bump array of the same pitch (5 by 7) on its die. A second
floorplan (run 26: 17 um channels, placement density 0.52) evened the regions but crowded M6 fourteen times
as much and was not taken.

### Compact derivative at 1.2 GHz

| Target (part's limits) | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty | 833 ps, slack >= 0 | +40.3 ps (TT +150.0, FF +204.7) | run 32 sign-off; run 33 the same DEF |
| Hold, 8 ps uncertainty, every corner and mode | slack >= +10 ps (goal) | +11.96 ps (FF), +17.8 ps (TT), +28.7 ps (SS) | run 32 sign-off goal |
| Register port clock, scan shift | 4.0 ns, 100 MHz | met; shift setup +4.5 ns | run 32 sign-off |
| Port budgets (flt 295, rx/rpl 335, sch/rsp 377, axi/db 418 ps; reg 2.0 ns) | as stated | met, sdc check 21 of 21; port skew at most 31.0 ps (allowance 41.65) | run 32 sign-off |
| Die, pins, pin order, outline | release 1.3's compact | frozen check 4 of 4, 0 changes; die 37,867 um2 (at most 37,943) | run 32 sign-off, goal |
| Starting utilization | measured and reported | 60.81 % (release 1.3: 60.67 %) | run 32 project check |
| Row budget by region (design plan) | about 55 % or less at the end | 48.9 to 53.4 %, but channels 1 to 3 at 56.2 to 56.8 % | run 32 (`make regions-compact-1200`) |
| Static IR drop per rail, the compact die's feed points, SRAMs at 4.4 and 2.2 mW | < 3 % | VDD 2.04 %, VSS 2.62 % | run 32 sign-off (estimate) |
| SLVT share of instances | <= 35 % | 20.6 % (12,754 of 61,815) | run 32 project check |
| M7 tracks for the top | a third free | 927 of 2,417 (38.4 %), all 806 kept tracks free | run 32 project check |
| Global routing | no overflow | 0; 2,134 gcell edges over the adjusted capacity | run 32 |
| Replay latency, intake, records, mismatches | <= 5, 1.0, 1.0, 0 | 2, 1.000, 1.000, 0 (bench at 833 ps) | run 32 sign-off goals |
| Size | about 50,000 instances | 61,815 placed (49,552 synthesized, the grade's netlist) | run 32 |

Power on the workload is 98.5 mW (an estimate), 9.4 mW above the compact derivative at 1.1 GHz. The part
keeps the compact's floorplan; its placed netlist is equivalent to the RTL in the project's equivalence run
(`make PART=compact SPEED_GRADE=1200 equiv`, with a checked certificate, 33 seconds).

### What changed from release 1.3

- The compact derivative at 1.2 GHz: its limits, configuration (`signoff/pollux_pfe_compact_1200.toml`),
  layout settings (`flow/compact1200.mk`, which include the compact's) and build folder
  (`build/compact1200`), chosen by `PART=compact SPEED_GRADE=1200`, with the `-compact-1200` targets.
- Each pair of `PART` and `SPEED_GRADE` has its own configuration and build folder in the Makefile, and any
  other pair stops with an error; every sub-make that builds a released part names both variables (D5).
- Pins of a part at 1.2 GHz come from one committed pin file per part and grade (release 1.1's for the grade,
  release 1.3's for the compact part) through the same pin script, and the floorplan stage and placement
  compare every pin with that file (`flow/check_pins.tcl`, seen failing on a pin one track off) (D4).
- Release 1.3's compact views are committed in `release/1.3` with `[[rebuilt]]` entries; release 1.4's
  manifest and views in `release/1.4`, checked by `make signoff-compact-1200` after release 1.3's manifest.
- The compact die's feed points stand in one file, `signoff/pollux_pfe_compact.feed.toml`, that both compact
  configurations include; release 1.3's `ir` and `record` figures are unchanged (run 34).
- `make record` writes a part's first record from a whole sign-off run.
- CI also runs the compact derivative at 1.2 GHz through placement, its early sign-off and checks.

### Closed in this release

- The compact derivative at 1.2 GHz in release 1.3's outline, pins and supply pins: one layout, on the first
  of the plan's attempts, routes with no overflow and no violation and signs off at 833 ps with the +10 ps
  hold goal and the drop under 3 % (runs 32, 33 and 35, release run).
- Release 1.3's compact views are pinned and compared with each rebuild (run 34).
- The review findings D1 to D5 (*Pollux-PFE design review*).

### Open

- The derivatives' rows run over the plan's row budget of about 55 %: channel 2 of the compact derivative at
  1.1 GHz ends at 60.0 %, and channels 1 to 3 of the part at 1.2 GHz at 56.2 to 56.8 %; both routed with no
  violation, and the floorplan that kept every region within 55.4 % (run 26) crowded M6 fourteen times as
  much.
- No step returns SLVT cells to LVT after routing, so the grade's 11.7 %, the compact derivative's 5.2 % and
  the compact part at 1.2 GHz's 20.6 % are the Vt check's readings, under the 35 % limit, not minima.
- One mutant survives: bit 27 of a 32-bit counter stuck at zero. Reaching it takes about 134 million cycles,
  beyond the bench's 40-second budget, so it has no test. The mutants bar passes.
- The hold margin of every part is a reading of the layout on sign-off's extraction, not a bound: the ECO
  padded to 12 ps on estimated wires of its new nets, and flat timing at the top can read a few ps worse.
  The compact derivative's is the thinnest, +11.5 ps at FF; the part at 1.2 GHz reads +11.96 ps.
- The compact part at 1.2 GHz's VSS drop is 0.38 points under the 3 % limit at the south-west corner, with
  the SRAM power an estimate; the grid change below M8 that the plan keeps ready was not needed and not made.
- Sign-off's DRC reads a sample of the die: 101 of 504 windows of the released outline, 80 of 400 of the
  compact die's, in each run. On the 1.1 GHz layout three samples passed (204 distinct windows) and on the
  grade's three (201); on the compact derivative's three samples of 80 windows passed (runs 25, 29 and 30 and
  the release run drew the same one; two more runs of the DRC check alone with `--seed 2` and `--seed 3`);
  on the part at 1.2 GHz one sample of 80 windows passed in each run (runs 32, 33, 35 and the release run);
  how many distinct windows they hold was not counted; the windows that no sample drew were not read.
- The SRAMs have typical-only timing and power views and no layout in the kit, so every figure that rests
  on them is an estimate, and their cells in the GDS are empty.
- Sign-off's `rtl` check (RTL against the synthesized netlist) leaves compare points undecided within its
  effort and covers them by random runs, with no difference: 847 of 51,048 on the 1.1 GHz block, 888 on the
  grade, 896 on the compact derivative and 877 on the compact part at 1.2 GHz (runs 32 and 33). The check passes with that
  note. The project's equivalence run gives each placed netlist equivalent to the RTL with a checked
  certificate (scan enable held at 0; the 1.1 GHz block in CI, the others by `make SPEED_GRADE=1200 equiv`,
  `make PART=compact equiv` and `make PART=compact SPEED_GRADE=1200 equiv`), and sign-off's `equiv` check
  proves each final netlist equal to its synthesized one.
- The port registers of `clk_core` in the compact part at 1.2 GHz spread 31.0 ps around their mean arrival at
  SS, within sign-off's 41.65 ps allowance but nearly twice release 1.3's 16.3 ps; the cause was not read.

## Hand-off

`make handoff` builds the views for the top from the ECO layout into `build/eco/handoff`: GDS, abstract LEF (the M7 tracks kept
for the top free, the block's own M7 metal exact), Liberty at the slow, typical and fast corners (each in a
session of its own), the netlist with the SPEF that sign-off timed, the SDC of both modes, the pin order and
the scan chains. `make handoff-readings` reads them back. `make handoff-1200` builds the grade's views, under
the same names, into `build/grade1200/eco/handoff`, `make handoff-compact` the derivative's into
`build/compact/eco/handoff`, and `make handoff-compact-1200` the compact derivative at 1.2 GHz's into
`build/compact1200/eco/handoff`; release 1.4's committed views of it are in `release/1.4`. [doc/integration.rst](doc/integration.rst) is the guide
for the team that places the block, with sections on what the grade and the two compact parts change for the top.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The design plan: units, pipelines, memories, clocks and resets, floorplan |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and cycle behaviour, outcomes where requests meet, resets |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | The testbench runs and what each covers |
| [doc/protocol_models.rst](doc/protocol_models.rst) | The Murphi models of the protocol and the fault pipeline |
| [runs/README.rst](runs/README.rst) | The table of layout runs and a record of each run that decided something |
| [doc/integration.rst](doc/integration.rst) | Views, clocks, resets, port budgets, receive-pipeline rules, supply and scan, for the top |
| [tools/README.rst](tools/README.rst) | The synthesis, place-and-route, simulation and equivalence tools, their versions and steps |

## Building

You need the machine's installed tools: the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, and the
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/pollux_pfe.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | Every testbench run in the simulator and in Verilator |
| `make ci-flow` | Synthesis through placement, early sign-off in both modes, equivalence, the floorplan, scan, Vt and withdrawn-macro checks |
| `make ci-compact` | The derivative through placement, its early sign-off and the project's checks with its targets (in CI) |
| `make ci-compact-1200` | The compact derivative at 1.2 GHz through placement (pins compared with release 1.3's at the floorplan and at placement), its early sign-off and the project's checks (in CI) |
| `make test-1200` | The grade's design and testbench checks, the bench at 833 ps (in CI) |
| `make signoff` | Release 1.0's flow to GDS, the hold ECO on its routed database, the release manifest check, the hand-off views, the full sign-off run of the ECO layout, the risk-path report and the project's own checks: 47 minutes 39 seconds from a clean checkout of 8dadddd (run 23), with the flow and the ECO at 4 threads and sign-off at 8, beside another run's sign-off |
| `make signoff-1200` | Release 1.1's layout and the grade's side by side (4 threads each), the manifest check, the grade's views, its full sign-off run and the project's checks: 47 minutes 30 seconds from a clean checkout of e8d96db (run 24), sign-off at 8 jobs |
| `make record`, `make record-1200` | The layout's figures into `runs/signoff.csv`, after a passing sign-off run: 27 minutes 13 seconds at 8 threads (run 20); a part's first record is a whole sign-off run |
| `make eco` | The ECO stage alone: 5 minutes 41 seconds at 4 threads on release 1.0's layout (run 20); 9 minutes 15 seconds for the grade's detailed routing, GDS and ECO together (run 22) |
| `make eco-report`, `make eco-report-1200` | What the ECO changed, and the hold ends under the margin by path class in a sign-off run |
| `make handoff`, `make handoff-1200` | The views for the top, from the ECO layout and the last sign-off run's parasitics: 1 minute 32 seconds at 4 threads on run 20's layout; 1 minute 23 seconds at 4 threads for the grade on run 24's |
| `make signoff-compact` | Release 1.1's layout and the derivative's side by side (4 threads each), release 1.1's manifest check, the derivative's views, its full sign-off run and the project's checks: 49 minutes 23 seconds from a clean checkout of 50bed96 (run 30), the flow and the ECO at 4 threads and sign-off at 8, beside the release run and CI; it also checks release 1.3's manifest |
| `make record-compact`, `make handoff-compact`, `make handoff-readings-compact`, `make eco-report-compact` | The same for the derivative, in `build/compact`; `make handoff-compact` 1 minute 55 seconds at 4 threads on run 29's layout, with release 1.1's manifest check first |
| `make signoff-compact-1200` | Release 1.3's compact layout and the part's side by side (4 threads each), release 1.3's manifest check, then the part's own (release 1.4), its views, its full sign-off run and the project's checks: 52 minutes 9 seconds from a clean checkout of 36eec83 (run 33), sign-off at 8 jobs beside another sign-off run |
| `make record-compact-1200`, `make handoff-compact-1200`, `make handoff-readings-compact-1200`, `make eco-report-compact-1200` | The same for the compact derivative at 1.2 GHz, in `build/compact1200`, with release 1.3's manifest check first |
| `make risk-paths-place-compact-1200`, `make regions-compact-1200`, `make early-compact-1200`, `make checks-compact-1200` | The part through placement: the plan's risk paths, density by region, early sign-off, the project's checks |
| `make layout-pictures`, `make layout-pictures-1200`, `make layout-pictures-compact`, `make layout-pictures-compact-1200` | The pictures in `runs/` |
| `make regions`, `make risk-paths-place` | Density and crowded gcells by floorplan region (`REGION_DEF` picks another stage's DEF), and the plan's risk paths at placement |
| `SPEED_GRADE=1200`, `PART=compact`, both | With any other target (`synth`, `place`, `grt`, `equiv` and so on), the same step for the grade in `build/grade1200`, the derivative in `build/compact` or the derivative at 1.2 GHz in `build/compact1200`; any other pair stops with an error |
| `make model` | The Murphi models (outside CI; needs the `rumur` package) |

CI (`.ci/run`) runs `make test`, `make test-1200`, and `make ci-flow` beside `make ci-compact` and `make
ci-compact-1200`; it passed on a
clean clone of 5382c83 with an empty HOME and a bare environment (13 minutes 55 seconds, beside a sign-off
run). `build/` is a scratch folder; make it a link to a folder
under `/var/cache` if you want results to survive a new checkout.
