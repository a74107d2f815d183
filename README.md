# Pollux-PFE

Pollux-PFE is the on-demand-paging page-fault queue and resume engine of one 200 Gb/s port of an RDMA NIC.
It takes one fault record per cycle, coalesces faults on one page in a 24-entry fault table, writes a 32-byte
descriptor per new fault to the host's event ring over AXI, holds the packets of the faulting flows in a 32 KB
buffer of linked cells, and after the driver's doorbell sends retransmit or RNR NAK requests and replays the held
packets in order. It is built for ASAP7 at 1.1 GHz as one flat block, `pollux_pfe`, with ten SRAM macros.

![floorplan of run 19: SRAMs, cells by unit, pins by edge, M7 tracks kept for the top](runs/layout.png)

## Status: release 1.0

This README describes release 1.0, the layout of run 19: `make signoff` from a clean checkout of commit
9d6b607 gave **SIGNOFF PASS** (28 checks passed, 6 not applicable) and every project check passed. The release
run, `signoff run signoff/pollux_pfe.toml --release` on the same layout, gave **SIGNOFF PASS** with every release bar (29 checks
passed, 5 not applicable; its `record` check found the figures within 2 % of run 19's). Later commits change
documents, run records, the risk-path report and CI's defaults only; CI passed on a clean clone of them. Figures below are from run 19's sign-off report
(`runs/signoff.csv`) unless a row says otherwise; the run table is in [runs/README.rst](runs/README.rst), and
the record of the run in [runs/run19.rst](runs/run19.rst), and the release record in
[runs/release-1.0.rst](runs/release-1.0.rst).

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +52.4 ps | run 19 sign-off, every mode and corner |
| Hold, 8 ps uncertainty, SS and FF | slack >= 0 | +4.5 ps (FF), +22.1 ps (SS) | run 19 sign-off |
| Register port clock, asynchronous | 4.0 ns | met (in the slack above) | run 19 sign-off |
| Scan shift, both clocks | 100 MHz | setup +4.5 ns, hold +4.5 ps | run 19 sign-off, shift mode |
| Port budgets (flt 320, rx/rpl 365, sch/rsp 410, axi/db 455 ps, reg 2.0 ns) | as stated | met, sdc check 21 of 21; port skew at most 22 ps | run 19 sign-off |
| Static IR drop per rail | < 3 % | VDD 1.77 %, VSS 2.28 % | run 19 sign-off (estimate: typical-only SRAM views) |
| SLVT share of instances | <= 35 % | 2.4 % | run 19 project check |
| Floorplan | 1.6:1, 48 % start | 1.599, 48.20 % at the floorplan | run 19 project check |
| Outline, frozen with the RTL | die <= 47,429 um2 | 47,428 um2 (172.922 x 274.275 um) | run 19 sign-off goal |
| Signal layers, M7 share | M1 to M7, a third of M7 free | M2 to M7; 1,082 of 2,702 M7 tracks (40.0 %) free edge to edge | run 19 project check |
| Pin edges, macro orientation | as planned | met | run 19 project floorplan check |
| Replay latency | <= 5 cycles | 2 | bench, every run (sign-off goal) |
| Coalescing | table hit in one cycle | F1, one cycle; back-to-back hits coalesce | bench `coalesce` |
| Intake, records | 1.0 per cycle | 1.000, 1.000 | bench `workload`, Verilator and the simulator |
| Port mismatches against the model | 0 | 0 in all 12 runs, in Verilator and in the simulator | bench, commit 9d6b607 |
| Size | about 50,000 instances | 57,712 placed (49,122 synthesized) at FT_ENTRIES = 24, the lower bound | run 19; [runs/sizing.rst](runs/sizing.rst) |
| Withdrawn shape `fakeram7_256x256` | in no netlist, DEF, LEF list or GDS | none | run 19 project check |

The core is 168.858 x 270.0 um (45,592 um2). The design area after routing is 24,457 um2 (cells and SRAMs,
54 % of the core). Power on the workload is 89.2 mW, an estimate because the SRAMs have typical-only views.
The design is about 15 % over the planned 50,000 instances even at the lowest table size that the
specification allows; it is neither padded nor cut (see the sizing record).

**RTL.** The RTL was frozen for layout at commit 598835c. Two faults found afterwards were fixed in the RTL,
each with a failing test first: the allocation candidates that lost their position (ffdbb30) and the late
second resume of one diversion, design review case M3 (9d6b607, with the record epoch added to the
interface). The outline frozen with the RTL did not grow: the flow now gives it as fixed die and core areas.

### Closed in this release

- Both RTL faults above, with directed runs that fail on the frozen RTL and pass now, in both simulators
  ([doc/verification.rst](doc/verification.rst)). The protocol models pass with late resumes allowed.
- The epoch wrap is a stated requirement on the receive pipeline, with a run at the limit (`epoch_limit`).
- Port buffers: every port keeps its buffer from placement on (run 18).
- Hold buffers: 6,051 in run 17, 1,278 in run 19 (run 18 gives the causes by path class).

### Open

- One mutant survives: bit 27 of a 32-bit counter stuck at zero. Reaching it takes about 134 million cycles,
  beyond the bench's 40-second budget, so it has no test. The mutants bar passes.
- Hold margins inside the block are small (+4.5 ps at FF). Flat timing at the top reads hold a few ps worse
  than the block alone, so the top should time the block flat.
- Sign-off's DRC reads a sample of the die: three samples of 101 of its 504 windows (run 19's, and two
  more seeds on the release layout) passed; the windows that none drew were not read.
- The SRAMs have typical-only timing and power views and no layout in the kit, so every figure that rests
  on them is an estimate, and their cells in the GDS are empty.

## Hand-off

`make handoff` builds the views for the top into `build/flow/handoff`: GDS, abstract LEF (the M7 tracks kept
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
| `make signoff` | The whole flow to GDS, the full sign-off run, the hand-off views, the risk-path report and the project's own checks: 32 minutes 24 seconds from a clean checkout of 9d6b607 (run 19, before the risk-path report joined the target), with the flow at 4 threads and sign-off at 8 |
| `make handoff` | The views for the top, from the final layout and the last sign-off run's parasitics: 1 minute 10 seconds at 4 threads on the run 19 layout |
| `make layout-pictures` | The two pictures in `runs/` |
| `make model` | The Murphi models (outside CI; needs the `rumur` package) |

CI (`.ci/run`) runs `make test` and `make ci-flow`. `build/` is a scratch folder; make it a link to a folder
under `/var/cache` if you want results to survive a new checkout.
