Run 40: the compact part at 1.2 GHz with the new tree, first routed trial
=========================================================================

The part's layout was built again from synthesis in the working build with the tree settings of run 39 (leaves
of BUFx8 and BUFx12) and the SRAM clock rule by driver distance (``SRAM_CLOCK_RULE = driver``), through the GDS
(commit 23bf630's flow; the run started before the tree report's setting and the swap stage were added to the
layout files, which changed no database, and its stamps were renamed to the new hashes). Synthesis, floorplan
and placement came out as release 1.4's: ``place.def`` has the same sha256 as run 38's
(``8143f4c9...``). The run then timed the flow's final layout with sign-off's timing groups (``signoff run
... --only timing,clocks -D layout=build/compact1200/flow``), before the swap and the hold ECO.

Tree and SRAM clocks
--------------------

The tree step built the tree of run 39 (2,058 buffers, 1,855 leaves, 79,536 um of wire, latency 316.7 to
351.9 ps at its own estimate). The SRAM step hung each SRAM's buffer on a net one level above the leaves whose
driver stands 4.4 to 39.3 um from the SRAM's clock pin (release 1.4: 3.0 to 136.5 um from the pin to the
nearest leaf, the driver of ``clkbuf_sram_6``'s net 136.5 um away)::

   Clock tree: u_hold.u_pair2.u_low.u_macro joins clknet_leaf_10_clk_core of clkbuf_leaf_10_clk_core, 10.6 um from its pin, beside clkbuf_leaf_10_clk_core at 10.6 um
   Clock tree: u_hold.u_pair3.u_low.u_macro joins clknet_1_0_0_clk_core of clkbuf_1_0_0_clk_core, 30.2 um from its pin, beside clkbuf_leaf_329_clk_core at 16.3 um

The tree report (``make tree``, SS, placement estimates) read every SRAM ahead of the leaf of the registers
around it, by 33.8 to 160.3 ps, and the port registers within -18.8 and +15.3 ps of the mean arrival of the
16,165 ``clk_core`` registers (release 1.4's tree database, the same script: -13.9 to +18.8 ps, SRAMs 14.1 to
80.6 ps ahead)::

   Tree: 1879 port registers of 16165, offset from the mean -18.8 to +15.3 ps (mean 330.5 ps)
   Tree: u_hold.u_pair3.u_low.u_macro clocked at 163.9 ps, 160.3 ps ahead of clkbuf_leaf_329_clk_core (17 registers at 324.2 ps)

The rule takes the nearest driver whatever its depth, so an SRAM whose nearest candidate is a net high in the
tree (``clknet_1_0_0``) is clocked far ahead. The SRAM's inputs pay that in setup; none of them fell under
+74.6 ps at SS here.

The same report on the released parts' tree databases reads one SRAM of the 1.2 GHz grade (release 1.2,
``u_hold.u_pair3.u_low.u_macro``) 3.4 ps later than the leaf of its neighbours on estimates; the released
parts keep their rule, and the report only lists such an SRAM there. Seen failing once on a bad input:
``tests/cases/sram_late_clock.tcl`` moved ``clkbuf_sram_0`` onto the output of its neighbours' leaf in a copy
of the tree stage's database, which was put into a build folder of its own (``build/tree_case``) with the
part's stamps, and the project's own target then stopped with exit 2 (``make PART=compact SPEED_GRADE=1200
GRADE_BUILD=build/tree_case tree``)::

   Tree: u_desc.u_ram.u_macro clocked at 388.8 ps, -48.9 ps ahead of clkbuf_leaf_283_clk_core (20 registers at 339.9 ps)
   Error: report_tree.tcl, 177 1 SRAM clocked no earlier than the leaf of the registers around it; see build/tree_case/flow/cts.tree.txt

A first quotation of this failure in this record gave the path of a scratch folder outside the checkout; the
lines above are the target's own, from the working build of release 1.6.

Routing
-------

Global routing ended with no overflow and 1,687 gcell edges over the adjusted capacity (run 32: 2,134), and
detailed routing with no violation. On the flow's extraction the final layout read setup +41.2 ps at SS
(release 1.4: +35.7 ps) and hold +6.1 ps at FF before the ECO.

Sign-off's timing of the trial, before the swap and the ECO
-----------------------------------------------------------

All timing groups passed (parasitics, electrical, slack, corners, clocks, constrained, exceptions, sdc)::

   figures: period_ns=0.833 setup_slack_ns=0.046701 hold_slack_ns=0.005467 timed_endpoints=70701 ...
   port_skew/func/SS/clk_core  0.017918 ns (at most 0.04165), u_rx.free_count_q[4]$_SDFFE_PP0P_/CLK at 0.3037, mean 0.3216; 0 of 1885 port registers over
   port_skew/func/FF/clk_core  0.014765 ns (at most 0.04165), ...

Setup at SS by class, every end under +76 ps (``scripts/setup_classes.py``), against run 32 (release 1.4,
after its ECO, as run 38 rebuilt it):

=============================== ============================ ============================
Class                           Run 32 (ends, worst)         Run 40, before the swap
=============================== ============================ ============================
``rx_``/``rpl_`` inputs         437, +40.3 ps                201, +57.8 ps
``sch_``/``rsp_`` inputs        6, +47.1 ps                  1, +64.1 ps
``u_desc`` to ``u_regs``        3, +48.2 ps                  2, +52.2 ps
``u_regs`` counters             3, +48.3 ps                  5, +46.7 ps
``u_replay`` to ``u_slots``     965, +48.8 ps                71, +64.7 ps
``u_desc``                      16, +50.8 ps                 16, +47.8 ps
``u_rx``                        14, +52.9 ps                 17, +57.0 ps
``u_slots`` to ``u_replay``     4, +59.5 ps                  1, +75.2 ps
``u_resume`` to ``u_slots``     1, +69.0 ps                  none under +76 ps
``u_replay``                    3, +74.3 ps                  1, +74.7 ps
``u_rx`` to ``u_slots``         none under +76 ps            4, +73.9 ps
QP-state SRAM inputs            none under +76 ps            2, +74.6 ps
all classes                     1,452 ends, +40.3 ps         321 ends, +46.7 ps
=============================== ============================ ============================

Port-register skew of ``clk_core``: 17.9 ps at SS, 15.7 ps at TT, 14.8 ps at FF (run 32: 31.0 ps at SS). The
receive and replay inputs gained the most, as the late branch is gone. The new tree leaves more slack than
release 1.4's almost everywhere; the counters and ``u_desc`` lost 1.6 and 3.0 ps. Hold at FF before the ECO
is +5.5 ps (run 32's layout before its ECO: +1.6 ps on the ECO's extraction).
