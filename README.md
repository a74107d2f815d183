# Pollux-PFE

Pollux-PFE is the on-demand-paging page-fault queue and resume engine of one 200 Gb/s port of an RDMA NIC.
It takes one fault record per cycle, coalesces faults on one page in a 24-entry fault table, writes a 32-byte
descriptor per new fault to the host's event ring over AXI, holds the packets of the faulting flows in a 32 KB
buffer of linked cells, and after the driver's doorbell sends retransmit or RNR NAK requests and replays the held
packets in order. It is built for ASAP7 at 1.1 GHz as one flat block, `pollux_pfe`, with ten SRAM macros.

![floorplan of run 20: SRAMs, cells by unit, pins by edge, M7 tracks kept for the top](runs/layout.png)

## Status: release 1.1

This README describes release 1.1, the layout of run 20: release 1.0's layout with 437 hold buffers added by
an ECO on its routed database, so that the block keeps at least +10 ps of hold slack at every corner in both
modes. `make signoff` from a clean checkout of commit 2f7a384 rebuilt release 1.0 by the unchanged flow (its
DEF the same, byte for byte, as the release's), ran the ECO on it and gave **SIGNOFF PASS** on the ECO layout
(30 checks passed, 4 not applicable), with the frozen check passing (no port, pin, pin order, outline, clock
tree, logic or placement of release 1.0 changed) and the new hold goal met; every project check passed.
The release run, `signoff run signoff/pollux_pfe.toml --release` on the same layout from commit 5a126d1,
gave **SIGNOFF PASS** with every release bar (30 checks passed, 4 not applicable; its `frozen` check passed and
its `record` check found the figures within 2 % of run 20's). Later commits add the ECO report, run records
and documents only. Figures below are from run 20's sign-off report (`runs/signoff.csv`, written by `make record` on that
layout) unless a row says otherwise; the run table is in [runs/README.rst](runs/README.rst), the record of
the run in [runs/run20.rst](runs/run20.rst), and the release record in
[runs/release-1.1.rst](runs/release-1.1.rst). Release 1.0 is described in
[runs/release-1.0.rst](runs/release-1.0.rst) and [runs/run19.rst](runs/run19.rst).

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

### What changed from release 1.0

- A scripted ECO stage (`make eco`, in `build/eco`) starts from release 1.0's routed database, times it on
  sign-off's own extraction at the three corners, pads the 422 hold ends under 12 ps at FF (172 of them under
  the 10 ps goal) with 437 hold buffers in free sites beside their loads, with every cell of release 1.0
  locked, routes only the touched nets again, and refills the rows. The cells by class, where they stand,
  and the nets that were routed again are in the run record; `make eco-report` prints them.
- Hold slack at FF went from +4.5 ps to +11.9 ps, at TT from +9.4 to +19.0 ps, and at SS from +22.1 to
  +32.7 ps; setup at SS from +52.4 to +50.6 ps. Cell area grew by 25.4 um2, power by 0.02 mW.
- The sign-off configuration judges the ECO layout with a `[frozen]` table whose start is release 1.0's
  layout, and a goal of 10 ps on the hold figure. `make signoff` compares the figures with
  `runs/signoff.csv`; `make record` writes them.
- The views for the top are built from the ECO layout into `build/eco/handoff`. Pin order, scan chains and
  the abstract's pins are unchanged; what moved is listed in [doc/integration.rst](doc/integration.rst),
  *Changes from release 1.0*.

### Closed in this release

- The hold margin inside the block: at least +10 ps at every corner in both modes, judged by sign-off's
  goal (run 20).

### Open

- One mutant survives: bit 27 of a 32-bit counter stuck at zero. Reaching it takes about 134 million cycles,
  beyond the bench's 40-second budget, so it has no test. The mutants bar passes.
- The hold margin is this layout's reading on sign-off's extraction, not a bound: the ECO padded to 12 ps on
  estimated wires of its new nets, and flat timing at the top can read a few ps worse.
- Sign-off's DRC reads a sample of the die: 101 of its 504 windows in each run. On the ECO layout, run 20's
  sample (the release run drew the same) and two more seeds passed, 204 distinct windows holding 350 of the
  437 new cells; the windows that no sample drew were not read.
- The SRAMs have typical-only timing and power views and no layout in the kit, so every figure that rests
  on them is an estimate, and their cells in the GDS are empty.
- The pin order and the Liberty models are not committed, so no `[[rebuilt]]` entry compares them with a
  rebuild.
- Sign-off's `rtl` check (RTL against the synthesized netlist) leaves 847 of its 51,048 compare points
  undecided within its effort (833 registers, most of them bytes and next-cell pointers of the receive rows,
  and 14 SRAM write-data inputs) and covers them by 64 random runs of 20,000 cycles, with no difference; the
  check passes with that note, as it did for release 1.0. The project's equivalence run (`make equiv`, in CI)
  gives the placed netlist equivalent to the RTL with a checked certificate (scan enable held at 0; seen again
  in CI on commit 5a126d1), and sign-off's `equiv` check proves the final
  netlist equal to the synthesized one.

## Hand-off

`make handoff` builds the views for the top from the ECO layout into `build/eco/handoff`: GDS, abstract LEF (the M7 tracks kept
for the top free, the block's own M7 metal exact), Liberty at the slow, typical and fast corners (each in a
session of its own), the netlist with the SPEF that sign-off timed, the SDC of both modes, the pin order and
the scan chains. `make handoff-readings` reads them back. [doc/integration.rst](doc/integration.rst) is the
guide for the team that places the block.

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
| `make signoff` | Release 1.0's flow to GDS, the hold ECO on its routed database, the full sign-off run of the ECO layout, the hand-off views, the risk-path report and the project's own checks: 34 minutes 27 seconds from a clean checkout of 2f7a384 (run 20), with the flow and the ECO at 4 threads and sign-off at 8 |
| `make record` | The layout's figures into `runs/signoff.csv`, after a passing sign-off run: 27 minutes 13 seconds at 8 threads (run 20) |
| `make eco` | The ECO stage alone, on release 1.0's layout: 5 minutes 41 seconds at 4 threads (run 20) |
| `make eco-report` | What the ECO changed, and the hold ends under the margin by path class in a sign-off run |
| `make handoff` | The views for the top, from the ECO layout and the last sign-off run's parasitics: 1 minute 32 seconds at 4 threads on the run 20 layout |
| `make layout-pictures` | The two pictures in `runs/` |
| `make model` | The Murphi models (outside CI; needs the `rumur` package) |

CI (`.ci/run`) runs `make test` and `make ci-flow`; it passed on a clean clone of 5a126d1 with an empty HOME and
a bare environment (13 minutes 34 seconds, beside the release run). `build/` is a scratch folder; make it a link to a folder
under `/var/cache` if you want results to survive a new checkout.
