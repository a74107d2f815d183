Run 18: port buffers and hold buffers
======================================

Run 18 is a series of rebuilds of the RTL of run 16 (commit 5f404c0), from the flow's own stages to GDS, each
with one more change to the flow (rows A to F below). It found why run 16 lost two port buffers and why run 16
carried 6,505 hold buffers, and the flow changes that it kept are in commit a8d1290 and the tool hooks of
commit a80fb2c. The RTL changes after the freeze were not in these layouts; run 19 carries them.

Port buffers kept from placement on
-----------------------------------

Run 16's sign-off failed the port buffer item on two AXI address outputs. The stage DEFs of run 16 show
that the buffers were lost during placement, not after the tree. The stock placement step buffers every port
and then places by timing, and the placer's own repair replaced 28 output buffers by inverter pairs. The setup
repair of the placement hook then rebuilt 153 cones of logic and took out 1,202 buffers::

   [INFO RSZ-0028] Inserted 735 BUFx3_ASAP7_75t_SL output buffers.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 418.781 um^2 (+4.33%)
   [INFO RSZ-0059] Removed 1202 buffers.

For two ports the rebuilt cone took in the last inverter, and an AND3 drove the port from then on:

===================== =================================== ===================================
Port                  After global placement              After placement repair, to the end
===================== =================================== ===================================
``axi_awaddr[38]``    ``rebuffer6063`` (INVx1, SLVT)      ``remap8666`` (AND3x1, SLVT)
``axi_awaddr[54]``    ``rebuffer6079`` (INVx2, SLVT)      ``remap8709`` (AND3x1, SLVT)
===================== =================================== ===================================

The ports are now buffered by a hook ahead of global placement (``flow/port_buffers.tcl``), which the stock
step then leaves alone (``DONT_BUFFER_PORTS``). It buffers every port with BUFx4 (LVT), also the inputs under
case analysis that ``buffer_ports`` leaves out, and sets each buffer and its port net dont_touch, so that no
later repair can remove, resize or bypass it. It stops if a port other than a clock, a tie or an unread input
is left without a buffer of its own. Two scripts had to allow for the kept nets: the chain reorder frees the
buffer of a scan output while it joins the chain's new last flop, and the view writer frees the scan output
nets before it takes those ports off the equivalence netlist (the first run stopped there). The
port loop of the placement repair hook is gone.

``scripts/port_cells.py`` lists the cells behind each port of a DEF and fails on a port that meets logic:

============================== ============================ ============================
Final DEF                      Run 16                       Rebuild
============================== ============================ ============================
ports behind a buffer          1,263                        1,291
ports behind an inverter       25                           0
ports on logic                 3 (``axi_awaddr[38]``,       0
                               ``axi_awaddr[54]``,
                               ``scan_mode``)
tie cells, unread inputs       131, 89                      131, 89
============================== ============================ ============================

``scan_mode`` is held by case analysis in both modes, so sign-off does not ask for its buffer. The rebuild
used the RTL of run 16 (commit 5f404c0) and ran to GDS in ``build/flow_c``, with the hold changes of the
record *Hold buffers by path class* on top (its run F). Sign-off's electrical check of that layout passed
every slew, capacitance and port item, and failed only on the pending row that is now stale::

   port_buffers pass 0 ports meet logic with no buffer or pad between
   pending/port_buffers fail nothing fails under the pending row pollux_pfe:electrical:port_buffers: remove the row

The placed netlist is still equivalent to the RTL (``EQUIVALENT (exit 0)``, with ``scan_en`` held at 0).

Hold buffers by path class
--------------------------

Run 16 ended with 6,505 hold buffers, a tenth of its 61,640 instances. The repair after the tree put in 4,216,
the repair at global routing 1,721 and the repair after detailed routing 544. ``scripts/hold_buffers.py``
sorts the hold buffers of a DEF by the path they pad: it follows each buffer forward through buffers to the
pins it feeds, and back to the register or port that drives it. No hold buffer padded a shift hop within one
clock leaf in any run. The rebuilds below used the RTL of run 16 (commit 5f404c0) and ran to GDS in
``build/flow_c``, each with the change of its row on top of those above it.

Repair that pads met ends
~~~~~~~~~~~~~~~~~~~~~~~~~

The router's hold repair pads ends that meet the margin narrowly as well, unless an option of its own tells it
to pad only the ends that miss (see ``tools/README.rst``). At global routing 145 ends missed (TNS -363 ps), and the repair put in 1,804 buffers.
The same repair, repeated on the same database with the option, put in 253 and reached the same worst hold
(+5.1 ps). The stock repair at global
routing is now skipped and run with that option from a hook in ``tools/``, and the repair after detailed
routing takes it too. The padding after the tree stays, since it carries the
layout through global routing.

Shift hops between clock leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain reorder grouped each chain's flops by leaf and visited the leaves by nearest neighbour, each chain
keeping its own flops. That left 2,858 hops between leaves, many of them between distant branches of the
tree, where the skew and the derates of the clock path that the two flops do not share must be padded. The
reorder now walks
down the tree of each clock domain, each branch in full and the nearest branch first, and cuts the walk into
chains of equal length, so that neighbours mostly share a leaf or a parent. Replayed on the database after
the tree, the old order needed 1,757 buffers for 1,132 ends and the walk 226 for 90. A first try that shared
out whole leaves in strips and preferred leaves clocked earlier still needed 1,184: the derates of the branches
apart outweigh a few ps of latency.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock hung on a buffer beside the nearest leaf buffer, driven from that leaf's input net, and the SRAM
was clocked with its neighbours (157 to 226 ps at the fast corner, the earliest and the latest clock pins of the
design). Its inputs have a 50 ps hold check, 55 ps with the derate. The SRAM buffer now hangs one stage higher.
On the database after the tree this clocked the SRAMs 23 to 39 ps earlier. The worst hold slack of each
SRAM's inputs, between 7 and 25 ps before, rose to between 38 and 69 ps, and the worst setup slack into them
fell from 75.6 to 33.2 ps (``u_qps.u_ram.u_macro/addr_in[7]``, slow corner). The read paths gained 50 to 65 ps.

Port budgets read without wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the padding gone, the final report showed hold at -0.9 ps at the fast corner (``rx_tuser[28]`` to
``u_rx.psn_q[20]``), where the repair after routing had seen +5.6 ps. The input budgets count from the mean
clock arrival through a reference register, which ``at_mean_arrival`` picks when the constraints are read.
Sign-off extracts first and then reads them. On the same database, the reference register's arrival and
that path's slack were:

=================================================== ================= ===========
Session                                             Reference arrival Hold slack
=================================================== ================= ===========
fast corner, constraints then wires (stage report)  174.6 ps          -0.9 ps
fast corner, wires then constraints (sign-off)      179.3 ps          +3.8 ps
both corners, constraints then wires (repair)       183.1 ps          +7.5 ps
both corners, wires then constraints                177.3 ps          +1.7 ps
=================================================== ================= ===========

The stage reports and the repair after routing now read the constraints on extracted or estimated wires, and
take the parasitics again for the output loads. The repair's view is then 2 ps short of sign-off's, on the
safe side. The hook after the tree now estimates before it reads them too, which changed nothing there, since
the stock step had estimated already.

HB delay cells
~~~~~~~~~~~~~~

The layout barred the kit's HB delay cells with every other ``*xp*`` cell, so hold repair padded with BUFx2
and BUFx4 (11 and 16 ps at the fast corner). The layout's list now frees HB1 to HB4 (10 to 29 ps, HB4 at the
area of BUFx4). Synthesis still bars them.

Figures
~~~~~~~

Hold buffers put in by each stage's repair, from its log, and those in the final DEF:

=================================== ========= ======== ========== ============ ========= ==========
Run                                 Placement Tree     Global     Detailed     Final DEF Instances
                                                       routing    routing
=================================== ========= ======== ========== ============ ========= ==========
Run 16                              35        4,216    1,721      544          6,505     61,640
A: port buffers kept                42        4,489    1,804      681          7,016     62,331
B: no padding after the tree        42        4,489    253        117          4,901     60,216
C: chains in the tree's order       42        2,944    209        126          3,321     58,558
D: SRAM clocks one stage up         42        2,150    17         2            2,205     57,446
E: budgets read on wires            42        2,150    17         5            2,208     57,449
F: HB delay cells                   23        1,076    188        5            1,292     56,673
=================================== ========= ======== ========== ============ ========= ==========

Hold buffers in the final DEF by the path they pad:

================================ ======== ======= ======= ======= ======= =======
Path class                       Run 16   A       B       C       D       F
================================ ======== ======= ======= ======= ======= =======
scan input to the first flop     14       25      16      4       3       4
shift hop between clock leaves   3,055    2,725   1,697   151     153     128
SRAM input                       463      935     571     567     87      216
functional input port            1,938    2,112   1,595   1,584   1,547   840
functional register path         1,035    1,219   1,022   1,015   415     104
================================ ======== ======= ======= ======= ======= =======

Worst slack of the final layout in ps, setup and hold, from the stage reports on extracted wires (run 16's
report read the constraints before the wires):

======= ========= =============== =============== ===============
Mode    Run       Slow            Typical         Fast
======= ========= =============== =============== ===============
func    Run 16    +38.4 / +28.0   +150.0 / +15.7  +207.9 / +9.7
func    F         +42.7 / +9.6    +174.4 / +9.1   +230.3 / +5.3
shift   Run 16    +4461.6 / +28.0 +4612.5 / +16.4 +4695.9 / +9.7
shift   F         +4493.9 / +9.6  +4620.1 / +9.1  +4691.4 / +5.3
======= ========= =============== =============== ===============

After the tree, run F read setup +15.0 ps and hold +6.4 ps (func, slow and fast), and at global routing
+31.5 and +4.9 ps. Global routing ended without overflow in every run (8 to 24 gcell edges over the adjusted
capacity, each with free tracks), and detailed routing without violations. The final design area fell from
24,609 to 24,240 um2. On run F the project's final checks passed (floorplan, pin sides, M7 tracks, eight
chains, SLVT on 5.3 % of 56,663 instances), and so did the scan shift through every chain and the reset test.

Sign-off's electrical check ran on run F, and its timing sessions, one a mode and corner on sign-off's own
extraction, read a worst hold slack of +7.6, +10.2 and +3.5 ps at the slow, typical and fast corners in
either mode. The fast corner's worst is an SRAM write input that has no hold buffer
(``u_rx.r0_data_q[71]`` to ``u_hold.u_pair2.u_low.u_macro/wd_in[71]``), 1.8 ps under the stage report's
worst hold at that corner (+5.3 ps).

What is left is mostly the functional input ports. Their budgets take ``-min 0`` from the mean arrival, and
the early derate on the reference register's clock path and the late derate on the capturing register's are
not shared, about 20 ps, on top of the 8 ps uncertainty and the 6 ps hold time. The specification's limits
ask for a ``-min`` of 0 at most, so only cheaper delay cells help there. Clocking the input registers early
was not tried. The whole sign-off was not run on run F, and sign-off's slack check not at all.
