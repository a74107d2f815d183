# Pollux-PFE

Pollux-PFE is the on-demand-paging page-fault queue and resume engine of one 200 Gb/s port of an RDMA NIC.
It takes one fault record per cycle, coalesces faults on one page in a 24-entry fault table, writes a 32-byte
descriptor per new fault to the host's event ring over AXI, holds the packets of the faulting flows in a 32 KB
buffer of linked cells, and after the driver's doorbell sends retransmit or RNR NAK requests and replays the held
packets in order. It is built for ASAP7 at 1.1 GHz as one flat block, `pollux_pfe`, with ten SRAM macros.

![routed layout](runs/layout.png)

## Status

Run 15 (the layout of commit 598835c, the RTL freeze) is signed off: `signoff run` gave **SIGNOFF PASS**, 28
checks passed and 6 not applicable, with the constraints of commit 7a71dd0. Run 16 is the same RTL rebuilt from
the clock tree on by `make` after that constraint change; its sign-off is listed under *Open*. Figures below
are from run 15's sign-off report unless a row says otherwise; the run table is in
[runs/README.rst](runs/README.rst).

| Target (specification) | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +46.4 ps | run 15 sign-off, every mode and corner |
| Hold, 8 ps uncertainty, SS and FF | slack >= 0 | +10.0 ps | run 15 sign-off |
| Register port clock, asynchronous | 4.0 ns | met (in the slack above) | run 15 sign-off |
| Scan shift, both clocks | 100 MHz | setup +4.5 ns, hold met | run 9 flow report; run 15 sign-off slack |
| Port budgets (flt 320, rx/rpl 365, sch/rsp 410, axi/db 455 ps, reg 2.0 ns) | as stated | met, sdc check 21 of 21 | run 15 sign-off |
| Static IR drop per rail | < 3 % | VDD 1.73 %, VSS 2.04 % | run 15 sign-off (estimate: typical-only SRAM views) |
| SLVT share of instances | <= 35 % | 8.6 % | run 16 project check |
| Floorplan | 1.6:1, 48 % start | 1.598, 48.1 % at the floorplan | run 16 project check |
| Signal layers, M7 share | M1 to M7, a third of M7 free | M2 to M7; 1,049 of 2,700 M7 tracks (38.9 %) free edge to edge | run 16 project check |
| Pin edges, macro orientation | as planned | met | project floorplan check, runs 10 and 16 |
| Replay latency | <= 5 cycles | 2 | bench, every run |
| Coalescing | table hit in one cycle | F1, one cycle; back-to-back hits coalesce | bench `coalesce` |
| Intake, records | 1.0 per cycle | 1.000, 1.000 | bench `workload` (Verilator) |
| Port mismatches against the model | 0 | 0 in all 12 runs in Verilator; see *Open* for the simulator | bench |
| Size | about 50,000 instances | 61,270 placed (48,484 synthesized) at FT_ENTRIES = 24, the lower bound | run 15; [runs/sizing.rst](runs/sizing.rst) |
| Withdrawn shape `fakeram7_256x256` | in no netlist, DEF, LEF list or GDS | none | project check |

The die is 172.9 x 274.3 um (47,428 um2), the core 168.9 x 270.0 um (45,592 um2), with 53.99 % of the core in
cells, taps and macros after routing (48 % at the floorplan). Power on the workload is 90.0 mW, an estimate
because the SRAMs have typical-only views.

**RTL freeze.** The RTL is frozen at commit 598835c (`rtl/` unchanged since). The outline above is frozen with
it and does not grow.

### Open

- Run 16, the rebuild of the frozen RTL from the clock tree on with the current constraints, fails sign-off's
  `electrical:port_buffers`: `axi_awaddr[38]` and `axi_awaddr[54]` reach logic with no buffer. The cause is not
  read yet; run 15 of the same RTL passed. It stands in `signoff/pending`.
- The simulator's `workload` run (not Verilator's, which sign-off uses) mismatches the model from cycle 23,552:
  `rpl_req` rises one cycle late. The cause is an RTL fault: when every cell is in use, the cell candidate loses
  its position (`pfe_rx_intake`), so after two cells are freed in one cycle the design takes a different cell
  from the one the interface specifies, and a later replay read meets a receive write. The fault table's
  candidate has the same fault when the table fills. A one-line fix of each passes all 24 runs in both
  simulators, but it is not in the frozen RTL: it goes in as an ECO with its own sign-off.
- The protocol models leave one case open (design review M3): a late second resume of one diversion can
  release a packet of a new fault early. The epoch also has a stated limit of sixteen resumes while a marker
  waits.
- Two mutants survive (the fault table's open-entry term and bit 27 of a counter); the bars pass, and the
  survivors have no better test yet.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The design plan: units, pipelines, memories, clocks and resets, floorplan |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and cycle behaviour, outcomes where requests meet, resets |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | The testbench runs and what each covers |
| [doc/protocol_models.rst](doc/protocol_models.rst) | The Murphi models of the protocol and the fault pipeline |
| [runs/README.rst](runs/README.rst) | The table of layout runs and a record of each run that decided something |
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
| `make signoff` | The whole flow to GDS, the hand-off views, the full sign-off run and the project's own checks |
| `make model` | The Murphi models (outside CI; needs the `rumur` package) |

CI (`.ci/run`) runs `make test` and `make ci-flow`. `build/` is a scratch folder; make it a link to a folder
under `/var/cache` if you want results to survive a new checkout.
