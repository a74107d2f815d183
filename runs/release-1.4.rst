Release 1.4
===========

Release 1.4 holds the three parts of release 1.3, unchanged, and the compact derivative at 1.2 GHz,
``pollux_pfe_compact_1200``.

The parts of release 1.3
------------------------

- The 1.1 GHz block: both DEFs match ``release/1.1/layout.sha256`` (run 34's checkout). Release 1.1's release
  run stands.
- The 1.2 GHz grade: its flow ran again from the floorplan after its pin script's error message changed, and
  both DEFs matched ``release/1.2/layout.sha256`` (run 34's checkout). Release 1.2's release run stands.
- The compact derivative: its views are now committed in ``release/1.3``. Run 34 (``make signoff-compact``)
  rebuilt both DEFs to ``release/1.3/layout.sha256`` and gave SIGNOFF PASS with ``rebuilt`` 6 of 6 and
  ``record`` 20 of 20, the feed points now in ``signoff/pollux_pfe_compact.feed.toml``. Release 1.3's release
  run stands.

The compact derivative at 1.2 GHz
---------------------------------

The part is the layout of runs 32, 33 and 35 (the same DEF, sha256 ``d5eaacac89dd...``, pinned with the
flow's DEF before the hold ECO in ``release/1.4/layout.sha256``). The release run judged it in run 33's clean
checkout, brought to commit f1462dd (which adds only run 35's record rows to run 33's tree; the layout's
stamps stayed current)::

   signoff run signoff/pollux_pfe_compact_1200.toml --release --out build/compact1200/signoff/release -j 8

   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  frozen       4 of 4 items passed, 211 s
   PASS  slack        39 of 39 items passed, 386 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe_compact_1200: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run (``"release": true``, no check left out); it took 33 minutes 33
seconds at eight jobs, alone on the machine for most of it. The pending list is empty, so nothing was
excused. The frozen check found no change of ports, pins, pin order or outline against release 1.3's
compact layout (``build/compact/eco/final.def``, rebuilt to release 1.3's manifest in run 33); setup kept
+40.3 ps at SS at 833 ps (the worst end ``rpl_tready`` into the replay FIFO) and hold +11.96 ps at FF against
the goal of +10 ps; the die-area goal read 37,867 um2 against at most 37,943; the drop read 2.04 % (VDD) and
2.62 % (VSS) against 3 %; ``rebuilt`` found release 1.4's committed pin placement, pin order and abstract
equal to the rebuilt views and no Liberty entry differing; ``record`` found all 20 figures as runs 32 and 35
wrote them. The three checks that do not apply: the kit has no antenna rules, the block has no hardened
partition, and no project-specific fault is listed.

The run's notes: the ``rtl`` check leaves 877 of 51,048 compare points to 20,000 random cycles (the
project's equivalence run, ``make PART=compact SPEED_GRADE=1200 equiv``, proves the placed netlist equal to
the RTL with a checked certificate), the deck ran on 80 of the die's 400 windows, the SRAMs are black boxes
with typical-only views so power, drop and their paths are estimates, and one mutant (bit 27 of a counter)
survives within the bars.

Targets of the part
-------------------

The part's figures against its limits, from run 32's sign-off report unless a row names another source (runs
33 and 35 and the release run judged the same DEF):

.. list-table::
   :header-rows: 1

   * - Target (part's limits)
     - Required
     - Measured
     - Source
   * - Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty
     - 833 ps, slack >= 0
     - +40.3 ps (TT +150.0, FF +204.7)
     - run 32 sign-off; run 33 the same DEF
   * - Hold, 8 ps uncertainty, every corner and mode
     - slack >= +10 ps (goal)
     - +11.96 ps (FF), +17.8 ps (TT), +28.7 ps (SS)
     - run 32 sign-off goal
   * - Register port clock, scan shift
     - 4.0 ns, 100 MHz
     - met; shift setup +4.5 ns
     - run 32 sign-off
   * - Port budgets (flt 295, rx/rpl 335, sch/rsp 377, axi/db 418 ps; reg 2.0 ns)
     - as stated
     - met, sdc check 21 of 21; port skew at most 31.0 ps (allowance 41.65)
     - run 32 sign-off
   * - Die, pins, pin order, outline
     - release 1.3's compact
     - frozen check 4 of 4, 0 changes; die 37,867 um2 (at most 37,943)
     - run 32 sign-off, goal
   * - Starting utilization
     - measured and reported
     - 60.81 % (release 1.3: 60.67 %)
     - run 32 project check
   * - Row budget by region (design plan)
     - about 55 % or less at the end
     - 48.9 to 53.4 %, but channels 1 to 3 at 56.2 to 56.8 %
     - run 32 (``make regions-compact-1200``)
   * - Static IR drop per rail, the compact die's feed points, SRAMs at 4.4 and 2.2 mW
     - < 3 %
     - VDD 2.04 %, VSS 2.62 %
     - run 32 sign-off (estimate)
   * - SLVT share of instances
     - <= 35 %
     - 20.6 % (12,754 of 61,815)
     - run 32 project check
   * - M7 tracks for the top
     - a third free
     - 927 of 2,417 (38.4 %), all 806 kept tracks free
     - run 32 project check
   * - Global routing
     - no overflow
     - 0; 2,134 gcell edges over the adjusted capacity
     - run 32
   * - Replay latency, intake, records, mismatches
     - <= 5, 1.0, 1.0, 0
     - 2, 1.000, 1.000, 0 (bench at 833 ps)
     - run 32 sign-off goals
   * - Size
     - about 50,000 instances
     - 61,815 placed (49,542 synthesized, the grade's netlist)
     - run 32

Power on the workload is 98.5 mW (an estimate), 9.4 mW above the compact derivative at 1.1 GHz. The part keeps
the compact's floorplan, and its placed netlist is equivalent to the RTL in the project's equivalence run
(``make PART=compact SPEED_GRADE=1200 equiv``, with a checked certificate, 33 seconds). DRC read 80 of the die's
400 windows in each run; run 32's draw and two more (``--seed 2`` and ``--seed 3``) read 176 distinct windows,
and the other 224 were not read by the deck (run 37).

How the part was reached
------------------------

Run 31 timed release 1.3's compact layout at 833 ps: 216 ends missed, the worst by 34.0 ps on the counters,
and the QP-state SRAM inputs by 6.1 ps, with ten classes within 76 ps at 909 ps. The plan kept the compact's
floorplan with the grade's netlist and LVT and SLVT repair. Run 32, the first layout (the flow files of commit
290ae91), routed with no overflow and no violation and passed every sign-off check but the first run's
``record``, at +40.3 ps of setup and +11.96 ps of hold. Run 33, ``make signoff-compact-1200`` from a clean
checkout of 36eec83, rebuilt release 1.3 to its manifest and the part to the same DEFs, and passed every check
but ``record``, because six testbench and synthesis figures were not yet recorded (``make record`` now writes a
part's first record from a whole sign-off run). Run 35 wrote the part's whole record on the same layout.

Changes from release 1.3
------------------------

- The compact derivative at 1.2 GHz has its limits, configuration (``signoff/pollux_pfe_compact_1200.toml``),
  layout settings (``flow/compact1200.mk``, which include the compact's) and build folder
  (``build/compact1200``), chosen by ``PART=compact SPEED_GRADE=1200``, with the ``-compact-1200`` targets.
- Each pair of ``PART`` and ``SPEED_GRADE`` has its own configuration and build folder in the Makefile, and any
  other pair stops with an error. Every sub-make that builds a released part names both variables (D5).
- The pins of a part at 1.2 GHz come from one committed pin file per part and grade (release 1.1's for the
  grade, release 1.3's for the compact part) through the same pin script, and the floorplan stage and
  placement compare every pin with that file (``flow/check_pins.tcl``, seen failing on a pin one track off)
  (D4).
- Release 1.3's compact views are committed in ``release/1.3`` with ``[[rebuilt]]`` entries, and release 1.4's
  manifest and views in ``release/1.4``, checked by ``make signoff-compact-1200`` after release 1.3's manifest.
- The compact die's feed points stand in one file, ``signoff/pollux_pfe_compact.feed.toml``, that both compact
  configurations include. Release 1.3's ``ir`` and ``record`` figures are unchanged (run 34).
- CI also runs the compact derivative at 1.2 GHz through placement, its early sign-off and checks.

Closed in this release
----------------------

- The compact derivative at 1.2 GHz in release 1.3's outline, pins and supply pins. One layout, on the first
  of the plan's attempts, routes with no overflow and no violation and signs off at 833 ps with the +10 ps
  hold goal and the drop under 3 % (runs 32, 33 and 35, the release run).
- Release 1.3's compact views are pinned and compared with each rebuild (run 34).
- The review findings D1 to D5 (*Pollux-PFE design review*).

Views
-----

``make handoff-compact-1200`` built the views into ``build/compact1200/eco/handoff`` within run 32's and run
33's sign-off targets; ``release/1.4`` holds the pin placement, pin order, abstract and three Liberty models,
each with the banner of that target. ``make handoff-readings-compact-1200`` on run 32's views: pin order
equal to release 1.1's on every edge (1,511 pins) and, line for line under the banner, to release 1.3's
committed pin placement and pin order; 28 VDD and 27 VSS M9 straps as in release 1.3; 927 of 2,417 M7
tracks free from edge to edge, all 806 kept tracks free; ``clk_core`` mean register arrival 306.3 ps (SS),
232.4 ps (TT), 189.5 ps (FF). *Pollux-PFE integration*, section *Compact derivative at 1.2 GHz*, has the
margins per interface.

Port-register skew of ``clk_core``
----------------------------------

Sign-off reads how far the port registers' clock arrival spreads around the mean arrival of every ``clk_core``
register, and gives the worst corner. On this part that is 31.0 ps at SS: ``u_replay.entry_data_q[1][239]``
arrives at 353.6 ps against a mean of 322.6 ps, within the allowance of 41.65 ps. The compact derivative at
1.1 GHz reads 15.1 ps at SS and 16.3 ps at FF, its worst corner, which is the figure that its record gives.
The arrivals below are sign-off's own, from the timing facts of run 32's sign-off run (SS, functional mode), and
the tree was traced through the final netlist and DEF; timing sign-off's database with its SS parasitics again
gave the same 353.6 ps, 310.2 ps and mean. Buffer names are shortened (``leaf_38`` is
``clkbuf_leaf_38_clk_core``), and the last column counts the tree's buffers from the clock port.

.. list-table::
   :header-rows: 1

   * - Part
     - Register
     - Ports
     - Place (um)
     - Arrival
     - From the mean
     - Branch
   * - compact, 1.1 GHz
     - ``u_rx.psn_q[1]``
     - ``rx_tuser``, ``rx_tvalid``
     - (79.54, 9.18)
     - 292.1 ps
     - -15.1 ps
     - ``1_0_0``, ``2_2__f``, ``leaf_7``, ``4_17__f``, ``leaf_291`` (6)
   * - compact, 1.1 GHz
     - ``u_desc.count[1]``
     - ``flt_ready``
     - (143.21, 119.34)
     - 320.4 ps
     - +13.2 ps
     - ``1_0_0``, ``2_1__f``, ``3_1__f``, ``4_6__f``, ``leaf_154`` (6)
   * - compact, 1.2 GHz
     - ``u_replay.entry_data_q[2][42]``
     - ``rpl_tready``
     - (76.90, 11.88)
     - 310.2 ps
     - -12.4 ps
     - ``1_0_0``, ``2_1__f``, ``4_6_0``, ``5_4__f``, ``6_15__f``, ``leaf_429`` (7)
   * - compact, 1.2 GHz
     - ``u_desc.data_fields[145]``
     - ``axi_wdata``
     - (116.59, 216.00)
     - 332.1 ps
     - +9.5 ps
     - ``2_0__f``, ``4_2_0``, ``5_2__f``, ``leaf_48``, ``leaf_212`` (7), the latest off the branch below
   * - compact, 1.2 GHz
     - ``u_replay.entry_data_q[1][239]``
     - ``rpl_tready``
     - (47.25, 111.78)
     - 353.6 ps
     - +31.0 ps
     - ``1_0_0``, ``2_0__f``, ``leaf_0``, ``leaf_19``, ``leaf_38`` (6)

One branch makes the spread. Forty-three port registers (39 ``u_replay.entry_data_q`` registers behind
``rpl_tready``, ``u_replay.state_q[0]`` and ``[1]`` behind ``rpl_gnt``, and ``u_rx.psn_q[2]`` and
``u_rx.r0_epoch_q[1]`` behind ``rx_tuser`` and ``rx_tvalid``) stand at x 44 to 73 um and y 84 to 113 um and
arrive 25.6 to 31.0 ps after the mean. Their clock runs from ``clkbuf_1_0_0`` at (68.9, 102.9) north to
``clkbuf_2_0__f`` at (68.0, 186.8) and the BUFx8 ``leaf_0`` at (46.8, 188.2), then 101.5 um back south to the
BUFx12 ``leaf_19`` at (69.4, 109.4), which drives the BUFx4 leaves ``leaf_36`` to ``leaf_42``. That path has
six buffers where 5,217 of the part's 5,285 ungated registers have seven, and the long wire stands in for the
missing stage. It is the only leaf-to-leaf wire over 51 um (the compact derivative's longest is 34.6 um).
Without those 43 registers the part's port registers would spread -12.4 to +9.5 ps, tighter than the compact
derivative's. The same registers sit in nearly the same places in the compact derivative, where they arrive
13.7 ps early to 9.2 ps late, so their branch changed and not their places.

The tree builder ran with the same settings (``flow/cts.mk``, unchanged since before both layouts) and the
same clock pin and sinks. The netlist, the placement and the 833 ps constraints changed, and it built a deeper
tree with smaller leaves:

==================================== ======================= =======================
``clk_core`` tree, at the tree stage Compact, 1.1 GHz        Compact, 1.2 GHz
==================================== ======================= =======================
Buffers built, of them leaves        2,010, 1,825            2,368, 2,139
Latency and skew that it reported    301.5 to 334.1, 32.6 ps 322.2 to 358.2, 36.0 ps
Clock wire                           73,642 um               81,188 um
Leaves that drive ungated registers  239, 22 sinks each      548, 10 sinks each
Buffers from the port to a register  6 (4,507), 7 (778)      7 (5,217), 6 (68)
==================================== ======================= =======================

The register density is the same in both (a median of 55 and 53 registers within 5 um), so the small leaves
are the builder's choice on this netlist and placement. The builder passed its tree at 36.0 ps against the
skew bound of 30 ps in ``flow/cts.mk``, because it counts a reserve of its own against the bound.

The flow's own step doubled the branch's lateness. After the tree, ``flow/cts.tcl`` feeds each SRAM from the
net one stage above its nearest leaf. For ``u_hold.u_pair2.u_low.u_macro`` the nearest leaf is ``leaf_43``,
below ``leaf_19``, so the step went up to ``leaf_0``'s net and hung the SRAM's buffer ``clkbuf_sram_6`` at
(81.16, 86.13), 136.5 um from its driver, on the BUFx8 that feeds the detour::

   Clock tree: u_hold.u_pair2.u_low.u_macro joins clknet_leaf_0_clk_core above clkbuf_leaf_43_clk_core, 8.4 um from its pin

On placement estimates the latest register reads +29.5 ps as built and +13.0 ps with that buffer taken off the
net (a reading in memory, nothing written). The step meets its own aim, since the SRAM's clock arrives at
304.3 ps, ahead of its neighbours' leaf at 344.9 ps, but it weighs neither where the chosen net's driver stands
nor the load that it adds to a register branch. That is a fault of the flow, listed as open. The released
layout keeps 10.7 ps of the allowance and stays as it is. A later layout can choose the SRAM's net by the
distance to its driver, and report each port register's offset from the mean after the tree stage, so that an
outlying branch shows before routing. Not read: why the builder chose ten-sink BUFx4 leaves and the ``leaf_0``
grouping, since its internal choices are not reported.

Rebuilds
--------

Runs 36 and 38 rebuilt every part of this release from clean checkouts, after the flow files' opening comments
changed and after the tree builder's own options moved into ``tools/``. Each time both DEFs of every part
matched its manifest, and each part's sign-off target gave SIGNOFF PASS with the same figures, ``rebuilt`` 6 of
6 and ``record`` 20 of 20.
