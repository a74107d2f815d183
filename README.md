# Pollux-PFE

Pollux-PFE is the page-fault queue and resume engine of one 200 Gb/s port of an RDMA NIC. It takes one fault
record per cycle, coalesces faults on one page in a 24-entry fault table, writes a 32-byte descriptor per new
fault to the host's event ring over AXI, holds the packets of the faulting flows in a 32 KB buffer, and after
the driver's doorbell requests retransmits or RNR NAKs and replays the held packets in order. It is one flat
ASAP7 block with ten SRAMs and a 1.1 GHz core clock, released as four parts that share the RTL: the block
`pollux_pfe`, its 1.2 GHz grade `pollux_pfe_1200` in the same outline, the compact derivative
`pollux_pfe_compact` in 80 % of the die, and the compact derivative at 1.2 GHz `pollux_pfe_compact_1200`.

<img src="runs/layout_release21.png" width="400" alt="Layout of the 1.1 GHz block, release 2.1 (run 47): SRAMs, cells by unit, pins by edge, the M7 tracks kept for the top">

Release 2 repairs three faults of the RTL that the four parts of release 1 shared: a descriptor write answered
with an error lost its fault for good, the descriptor and walk registers loaded SRAM read data in cycles
without a read, and the core reset's asynchronous assertion reached the register handshake. Every part was
laid out anew on the repaired RTL with its release 1 pins, pin order, outline and supply pins (run 47), and
all four are signed off: whole and release runs of sign-off ended SIGNOFF PASS for each (run 49).

## Targets of the 1.1 GHz block

Figures are from run 49's whole sign-off run of release 2.1 (commit c51df56, SIGNOFF PASS) and the project's
checks on that layout; the input margin and the size are run 48's readings of the same layout. Power and drop are estimates, because the SRAM views are
typical only.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +42.0 ps | 49 |
| Hold, 8 ps uncertainty, every corner and mode | slack >= 0, goal +10 ps | +11.8 ps (FF) | 49 |
| Register port, scan shift | 4.0 ns, 100 MHz | met; shift setup +4.5 ns | 49 |
| Port budgets (flt 320, rx/rpl 365, sch/rsp 410, axi/db 455 ps, reg 2.0 ns) | met | met; least input margin 85.8 ps (`sch_`) | 48 |
| Static IR drop per rail | < 3 % | VDD 1.87 %, VSS 2.44 % | 49 |
| SLVT share of instances | <= 35 % | 3.2 % | 49 |
| Floorplan | 1.6:1, 48 % start | 1.599, 48.31 % | 49 |
| Outline, frozen with the RTL | die <= 47,429 um2 | 47,428 um2 (172.922 x 274.275 um) | 49 |
| Signal layers, M7 for the top | M1 to M7, a third of M7 free | M2 to M7; 1,031 of 2,702 M7 tracks free | 49 |
| Replay latency | <= 5 cycles | 2 | bench, 49 |
| Coalescing | table hit in one cycle | one cycle, back-to-back hits coalesce | bench `coalesce`, 49 |
| Intake, records and beats per cycle | 1.0 | 1.000, 1.000 | bench `workload`, 49 |
| Port mismatches against the model | 0 | 0 | bench, 49 |
| Size | about 50,000 instances | 58,033 placed, 49,584 synthesized (FT_ENTRIES = 24) | 48 |
| Withdrawn `fakeram7_256x256` | in no netlist, DEF, LEF list or GDS | none | 49 |

The block is about 16 % over the planned 50,000 instances at the smallest table that the specification
allows; it is neither padded nor cut ([runs/sizing.rst](runs/sizing.rst)).

## Parts

| Part | Clock | Die, um | Setup, SS | Hold, FF | Drop VDD / VSS | SLVT | Power | Release | Sign-off |
|---|---|---|---|---|---|---|---|---|---|
| `pollux_pfe` | 909 ps | 172.922 x 274.275 | +42.0 ps | +11.8 ps | 1.87 / 2.44 % | 3.2 % | 89.9 mW | [2.1](runs/release-2.rst) | PASS, whole and release runs, run 49 |
| `pollux_pfe_1200` | 833 ps | 172.922 x 274.275 | +32.4 ps | +11.5 ps | 1.68 / 2.95 % | 2.6 % | 98.5 mW | [2.2](runs/release-2.rst) | PASS, whole and release runs, run 49 |
| `pollux_pfe_compact` | 909 ps | 154.66 x 244.84 | +45.4 ps | +12.0 ps | 1.69 / 2.13 % | 4.1 % | 90.5 mW | [2.3](runs/release-2.rst) | PASS, whole and release runs, run 49 |
| `pollux_pfe_compact_1200` | 833 ps | 154.66 x 244.84 | +30.6 ps | +11.0 ps | 1.63 / 2.80 % | 3.0 % | 98.3 mW | [2.4](runs/release-2.rst) | PASS, whole and release runs, run 49 |

Release 2 is signed off. Every figure is from run 49's whole sign-off run of the part at commit c51df56
(SLVT from the project's check of the same layout), and each part's release run (`make signoff-release`,
suffixed as below, commit aa41427) ran every check again with the release bars and repeated them value for
value. All eight runs ended SIGNOFF PASS with `signoff/pending` empty, and the project's checks passed on every
layout ([runs/run49.rst](runs/run49.rst)). The layouts of releases 1.1 to
1.6 are rebuilt from commit 280a859, the last before the repairs (`make signoff`, `signoff-1200`,
`signoff-compact`, `signoff-compact-1200` there); their records stay in `runs/`.

## Building

You need the installed synthesis, place-and-route, simulation and equivalence tools
([tools/README.rst](tools/README.rst)), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, and
the `signoff` command, which is the project's sign-off. `build/` is scratch; link it to a folder under
`/var/cache` to keep results across checkouts.

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff run signoff/pollux_pfe.toml --only lock,design,bench,coverage,mutants` |
| `make reset-cone` | Fails on a register kept through a core reset that takes logic from the core reset's asynchronous assertion |
| `make bench` | Every testbench run in the simulator and in Verilator |
| `make signoff` | The 1.1 GHz block from the sources to GDS, the hold ECO, the manifest check (release 2.1), the views, the full sign-off run and the project's checks |
| `make signoff-1200`, `signoff-compact`, `signoff-compact-1200` | The same for each other part, with the layout that its frozen check starts from; two sign-off runs take up to about 40 GB, so run no third beside them |
| `make signoff-release` (and `-1200`, `-compact`, `-compact-1200`) | Sign-off's release run of the part's layout, after its `signoff` target has passed |
| `make handoff`, `handoff-1200`, `handoff-compact`, `handoff-compact-1200` | The views for the top (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, pin order, scan chains) |
| `make record`, `power-classes`, `drc-samples`, `drc-windows` | Figures into `runs/signoff.csv`, power by class, two more DRC samples and the windows read (suffixes as above) |
| `PART=compact`, `SPEED_GRADE=1200` | Any other target (`synth`, `place`, `tree`, `grt`, `swap`, `eco`, `equiv`, ...) for one part; any other pair stops |
| `make model` | The Murphi models of the protocol (outside CI; needs `rumur`) |

The four layouts of release 2, with both Vt swaps and every ECO, took 25 to 27 minutes each side by side at four
threads each in the working build (run 47); sign-off's whole run of one part took 38 to 46 minutes beside
another (run 49). CI (`.ci/run`) runs `make test`, `make reset-cone` (no register kept through a core reset takes logic
from its asynchronous assertion), `make test-1200`, the flow of three parts through placement with early
sign-off and the project's checks, and the equivalence of the 1.1 GHz block's placed netlist with the RTL
(`make ci-flow ci-compact ci-compact-1200`). The whole script passed on a clean clone of commit 95e1ca1 with an
empty home folder in 19 minutes 11 seconds (run 49); the commits after it change documents only.

The documents: [the plan](doc/plan.rst), [the interface](doc/interface.rst),
[the integration notes](doc/integration.rst), [verification](doc/verification.rst),
[the design review](doc/design_review.rst), [the protocol models](doc/protocol_models.rst) and
[the runs](runs/README.rst).

## Open

- The grade's intake goal of one record per cycle is met in sign-off's workload run (1.000 at 833 ps, run
  49), but the workload's host can leave fewer than two free fault entries, and the block then holds records
  back as the interface allows. The simulator's run of the same workload at 833 ps holds 73 records for that
  reason and reads 0.984 ([runs/run49.rst](runs/run49.rst)).
- The grade's goal of power below release 1.2's 97.48 mW is gone with release 1.2's layout, which it
  compared against; release 2.2 reads 98.52 mW, about 0.9 mW of it from the SRAM models' idle outputs
  ([runs/run48.rst](runs/run48.rst)).
- The bench's runs take 52 to 55 s together in sign-off's build (run 49), over the 40 s that it notes keeps
  gatesim and mutants fast.
- The derivatives' rows run over the plan's budget of about 55 % (release 1 figures, runs 25 and 32; not read
  again on release 2's layouts).
- The SRAM clock rules do not bound the depth of the net that they pick: release 2's SRAMs are clocked 8.8 to
  168.8 ps ahead of the registers around them on the trees' estimates; the compact part at 1.2 GHz needed a
  reach of 100 um for its rule (run 47).
- The grade reads VSS 2.95 % and the compact part at 1.2 GHz 2.80 % (run 49), 0.05 and 0.20 points under the
  limit.
- Hold margins are readings of each layout on sign-off's extraction, not bounds (thinnest +11.0 ps).
- SRAM figures are estimates: typical-only views, empty cells in the GDS, and sign-off adds the configured
  SRAM power on top of the views' own.
- DRC reads a sample of windows in each run; no further draws were made on release 2's layouts.
- One mutant survives in each part's run: bit 27 of a counter, about 134 million cycles away (run 49).
- Noticed and left: `flow/eco.mk` still says that the ECO works on release 1.0's database for release 1.1;
  changing it would rebuild every ECO.
