Run 19: sign-off of the current RTL from a clean checkout
==========================================================

Run 19 is ``make signoff`` on a clean clone of commit 9d6b607 with an empty ``build/``: the RTL with the
record epoch (design review M3 and E1 to E4) and both allocation candidates fixed, the flow with the port
buffers kept and the hold changes of run 18, the outline fixed at the frozen die. The flow ran at four
threads and sign-off at eight. The whole command took 32 minutes 24 seconds, of which the flow to GDS took
about 5, and ended with exit status 0. Sign-off passed::

   PASS  electrical   13 of 13 items passed, 291 s
   PASS  slack        39 of 39 items passed, 295 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1390 s
           note: 46142 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1524 s
           note: survivor 99 (control): rtl/pfe_reg_block.sv:129: u_regs.counter[123] stuck at 0 (Yosys's $dff, pin Q, bit 27 of 32)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pollux_pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the run's figures (``--record``). The project's checks that ``make signoff`` runs
after sign-off passed: the hand-off views, the floorplan check (starting utilization 48.20 %, aspect ratio
1.599, 1,082 of 2,702 M7 tracks free from edge to edge, 40.0 %), the withdrawn-SRAM check, the Vt mix (SLVT
on 2.4 % of 57,712 instances), the scan shift through all eight chains and the reset test. The flow is
repeatable: the layout of the same commit built earlier in a separate folder gave the same stage reports to
the tenth of a picosecond.

============================ ================ ================
Figure                       Run 17           Run 19
============================ ================ ================
Setup slack (func, SS)       +63.2 ps         +52.4 ps
Hold slack (worst, FF)       +7.5 ps          +4.5 ps
Static drop, VDD and VSS     1.52 %, 2.17 %   1.77 %, 2.28 %
Die area                     47,428 um2       47,428 um2
Synthesized cells            48,363           49,122
Placed instances             61,165           57,712
Hold buffers in the layout   6,051            1,278
SLVT share                   4.2 %            2.4 %
Power (workload, TT)         89.7 mW          89.2 mW
Design area (final report)   24,635 um2       24,457 um2
============================ ================ ================

The record epoch added 759 synthesized cells (four bits carried from F0 to F3 and the select of the slot's
epoch in F3). The hold changes of run 18 took out 4,773 hold buffers, so the placed design is 3,453
instances smaller than run 17's. The hold buffers of run 19 by the path they pad
(``scripts/hold_buffers.py``): 878 on functional input ports, 223 on SRAM inputs, 130 on shift hops between
clock leaves, 43 on functional register paths, 4 from scan inputs, none within one clock leaf.

Risk paths
----------

The plan names these paths as the block's timing risks. ``make risk-paths`` reports each group's worst setup
slack in the functional mode at SS, on sign-off's parasitics:

=========================================================== ========== ==========================================
Path                                                        Slack      Worst path
=========================================================== ========== ==========================================
Receive write data to pair 0, 1, 2, 3                       +502.0,    ``u_rx.r0_data_q[43]`` to ``wd_in[43]``
                                                            +485.8,    of the pair's low SRAM
                                                            +473.6,
                                                            +432.5 ps
Address and enables (receive and replay) to pair 0 to 3     +116.3,    ``u_replay.cell_q[3]`` to ``ce_in``
                                                            +144.5,
                                                            +130.8,
                                                            +102.5 ps
Read data across the pair select to the replay FIFO         +281.0 ps  ``u_pair0.u_high`` ``rd_out[87]`` to
                                                                       ``u_replay.entry_data_q[0][215]``
F1 tag compare to the F2 hit and entry registers            +196.2 ps  ``u_fault.f0_fields[47]`` to
                                                                       ``u_fault.f2_mask[13]``
F3 listed and epoch select to the QP-state write            +106.1 ps  ``u_qps.f3_slot[1]`` to ``addr_in[3]``
QP-state read data to the walk registers                    +568.7 ps  ``rd_out[1]`` to ``u_qps.walk_index[1]``
Register-port request to the core (one-period bound)        +75.2 ps   ``u_regport.address_q[1]`` to
                                                                       ``u_regs.read_data_q[30]``
Core answer to the register port (one-period bound)         +724.2 ps  ``u_regs.read_data_q[31]`` to
                                                                       ``u_regport.read_data_q[31]``
=========================================================== ========== ==========================================

None of them is the block's worst path, which runs from ``sch_ready`` to ``u_fault.release_pending`` (+52.4
ps). The F3 path to the QP-state memory, which the late-record compare lengthened, keeps 106 ps.

The worst hold path of the whole run is at FF, in either mode: ``u_rx.g_row[89].eop_q`` to the scan input of
``u_rx.g_row[102].eop_q``, a shift hop, at +4.5 ps. The margins are thinner than run 17's (+7.5 ps) because
the repairs no longer pad ends that meet the margin.

Routing
-------

Global routing ended without overflow. At its end 2,096 gcell edges were over the adjusted capacity (they
still had free tracks), 2,038 of them on M6, against 124 in run 17; detailed routing then finished with no
violation, and sign-off's routing and DRC checks passed. Routed usage at the end of global routing and wire
length after detailed routing:

===== ================= ==================
Layer Global-route use  Wire length
===== ================= ==================
M2    12.7 %            74,886 um
M3    26.1 %            149,204 um
M4    26.0 %            126,311 um
M5    20.7 %            119,427 um
M6    33.7 %            149,072 um
M7    8.5 %             74,206 um
===== ================= ==================

M6 carries the long north-south buses that the plan moves off M7, which explains the edges over the
adjusted capacity there. They were not looked into further, since the run routed clean.

Not checked in this run
-----------------------

The surviving mutant (bit 27 of the ``JOINS_SKIPPED`` counter) needs about 134 million cycles to reach, far
beyond the bench's budget, and has no test. The M3 and E-series cases of the design review are covered by the
testbench and the protocol models, not by a run of this layout in a simulator.

The pictures ``layout.png`` (the floorplan by unit) and ``layout_routed.png`` (M3, M4 and M7 signal wires)
show this layout. ``make layout-pictures`` draws them with ``scripts/layout_pictures.py``; the committed
copies are generated files.
