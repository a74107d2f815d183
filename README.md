# Pollux-PFE

Pollux-PFE is the on-demand-paging page-fault queue and resume engine of one 200 Gb/s port of an RDMA NIC.
It takes one fault record per cycle, coalesces faults on one page in a 24-entry fault table, writes a 32-byte
descriptor per new fault to the host's event ring over AXI, holds the packets of the faulting flows in a 32 KB
buffer of linked cells, and after the driver's doorbell sends retransmit or RNR NAK requests and replays the held
packets in order. It is built for ASAP7 at 1.1 GHz as one flat block, `pollux_pfe`, with ten SRAM macros.

![routed layout](runs/layout.png)

STATUS_TABLE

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
