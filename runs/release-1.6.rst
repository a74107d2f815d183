Release 1.6
===========

Release 1.6 holds the 1.1 GHz block, the compact derivative and the compact derivative at 1.2 GHz as
releases 1.1, 1.3 and 1.5 left them, and a leakage respin of the 1.2 GHz grade, ``pollux_pfe_1200``. The
grade keeps release 1.2's routed layout, and an ECO on it returns most SLVT cells to LVT before the same hold
ECO as before (design plan, *Leakage recovery (release 1.6)*).

The other parts
---------------

Run 46 rebuilt the 1.1 GHz block, the compact derivative and the compact derivative at 1.2 GHz from a clean
checkout of 2eec07b. Every DEF matched ``release/1.1``, ``release/1.3`` and ``release/1.5``
(``layout.sha256``), and each part's sign-off target passed with the released figures. Their release runs
stand.

The 1.2 GHz grade
-----------------

The grade's flow through routing and GDS is release 1.2's: its final DEF (``ebc94d83...``) matches the first
line of release 1.2's manifest, so the placement, clock tree, wiring and SRAM clocks are release 1.2's. The swap
stage then returned 5,256 of the 6,853 SLVT cells to LVT of the same footprint (``97abd078...``), and the hold
ECO added the same 476 buffers as in release 1.2 (``ae016746...``). ``release/1.6/layout.sha256`` pins the
three DEFs, and ``make signoff-1200`` checks the flow's DEF against release 1.2's manifest as well.

Run 46's ``make signoff-1200`` from the clean checkout rebuilt release 1.1's layout to its manifest, then the
grade to its three DEFs (and the flow's DEF to release 1.2's first line), built the views and passed every
check. The release run then judged the same build, beside run 46's ``make signoff``::

   signoff run signoff/pollux_pfe_1200.toml --release --out build/grade1200/signoff/release -j 8

   PASS  rebuilt      6 of 6 items passed, 9 s
   PASS  frozen       7 of 7 items passed, 394 s
   PASS  slack        39 of 39 items passed, 602 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe_1200: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run (``"release": true``, no check left out); it took 49 minutes at
eight jobs. The pending list is empty, so nothing was excused. The frozen check compared the final layout with
release 1.2's flow DEF (``build/grade1200/flow/final.def``, rebuilt to the first line of release 1.2's
manifest): no change of ports, pins, pin order, outline, clock tree, logic or placement, with 476 cells added,
5,256 resized and none moved, which the goals bound. The drop-in property against release 1.1 rests on release
1.2's release run, which compared this same start with release 1.1's layout, and on the flow's pin check at
the floorplan and placement stages. Setup kept +29.0 ps at SS (the worst end ``rpl_tready`` to
``u_replay.entry_data_q[0][36]``), hold +11.54 ps at FF against the goal of +10 ps, the power 97.38 mW
against the goal of at most 97.47 mW; ``rebuilt`` found release 1.6's views equal to the rebuilt ones, and
``record`` found all 20 figures as run 45 wrote them. The three checks that do not apply: the kit has no
antenna rules, the block has no hardened partition, and no project-specific fault is listed.

The run's notes: the ``rtl`` check leaves 888 of 51,048 compare points to 64 random runs of 20,000 cycles; the
deck ran on 101 of the die's 504 windows; the SRAMs are black boxes with typical-only views, so power, drop
and their paths are estimates; one mutant (bit 27 of a counter) survives within the bars.

Targets of the grade
--------------------

The grade's figures against its limits and the respin's targets, from run 46's sign-off report unless a row
names another source (run 45 and the release run judged the same DEF):

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty
     - 833 ps, slack >= 0; about +25 to +30 ps expected after the swap
     - +29.0 ps (TT +140.2, FF +197.8); release 1.2: +46.1 ps
     - run 46 sign-off
   * - Hold, 8 ps uncertainty, every corner and mode
     - slack >= +10 ps (goal)
     - +11.54 ps (FF), +17.9 ps (TT), +20.4 ps (SS)
     - run 46 sign-off goal
   * - Register port clock, scan shift
     - 4.0 ns, 100 MHz
     - met; shift setup +4.53 ns
     - run 46 sign-off
   * - Port budgets (flt 295, rx/rpl 335, sch/rsp 377, axi/db 418 ps; reg 2.0 ns)
     - as stated
     - met, sdc check 21 of 21; port-register skew 19.0 ps
     - run 46 sign-off
   * - Cells' leakage at SS, without the SRAMs
     - at most 1.15 mW; about 1.07 mW expected from the first swap
     - 1.06 mW (release 1.2: 1.41)
     - run 45 (``make power-classes``)
   * - SLVT share of instances
     - <= 35 %, reported
     - 2.7 % (1,597 of 58,815; release 1.2: 11.7 %)
     - run 46 project check
   * - Flow's final DEF
     - release 1.2's, ``ebc94d83...``
     - the same (``make signoff-1200``)
     - run 46
   * - Ports, pins, pin order, outline, placement, clock tree, logic
     - release 1.2's flow DEF; no cell moved; resized cells the swaps plus the ECO's
     - frozen check 7 of 7, 0 changes; 476 added, 5,256 resized (5,256 Vt swaps, 0 sizes), 0 moved
     - run 46 sign-off, goals
   * - Static IR drop per rail, release 1.1's feed points, SRAMs at 4.4 and 2.2 mW
     - < 3 %
     - VDD 1.87 %, VSS 2.38 % (release 1.2: 1.88 / 2.39 %)
     - run 46 sign-off (estimate)
   * - Power, workload at TT
     - below release 1.2's 97.48 mW; about 97.3 mW expected
     - 97.38 mW (estimate)
     - run 46 sign-off goal
   * - Die, signal layers, M7 tracks for the top
     - release 1.1's
     - 47,428 um2; 1,024 of 2,702 M7 tracks free, all 901 kept tracks free
     - run 46 sign-off, run 45 views
   * - Replay latency, intake, records, mismatches
     - <= 5, 1.0, 1.0, 0
     - 2, 1.000, 1.000, 0 (bench at 833 ps)
     - run 46 sign-off goals

Every target is met. The cells' leakage came out 0.09 mW under its target because the swap returned 76.7 % of
the SLVT cells, between the 60 % that the target needed and release 1.5's 82 %; 337 SLVT cells stayed in the
cones of the hold ends that the ECO pads, and 1,260 were undone under the 25 ps setup margin.

How the grade was reached
-------------------------

Run 44 ran the swap first on release 1.2's routed database, with the hold list read as the ECO reads hold
(scan enable free, under 15 ps). On the flow's extraction the cells' leakage at SS fell from 1.408 to 1.059
mW, from which the plan stated the expected 1.07 mW before the ECO. Run 45 ran the hold ECO on the swapped layout
(the same 461 ends under its margin and the same 476 buffers as release 1.2's ECO, 471 of the 475 padded ends
in the swap's list) and a whole record run, which renewed the grade's row of ``runs/signoff.csv`` (setup
+29.0 ps against release 1.2's +46.1 ps, which ``record`` would have failed, and power 97.38 mW). Run 46
rebuilt the four parts from a clean checkout and signed each off.

Changes from release 1.5
------------------------

- ``make swap`` runs for the 1.2 GHz grade too (``VT_SWAP_MARGIN`` by part and grade in ``flow/eco.mk``), and
  its hold list for the grade is read with scan enable free under 15 ps (``SWAP_HOLD_SCAN``,
  ``SWAP_HOLD_MARGIN``); the compact part at 1.2 GHz keeps its list settings and rebuilt to release 1.5's
  manifest.
- The grade's sign-off configuration freezes ports, pins, pin order, outline, placement, clock tree and logic
  against release 1.2's flow DEF, with goals for no cell moved, resized cells equal to the 5,256 swaps, and
  power below 97.48 mW.
- ``make eco-report`` counts the swap's and the ECO's changes against the flow's DEF, with Vt swaps apart from
  resizes, and the padded ends that the swap's hold list held.
- ``make layout-pictures`` also draws the cells by Vt, the swapped cells apart.
- Release 1.6's manifest and views are in ``release/1.6``, which the grade's manifest check and
  ``[[rebuilt]]`` read. ``release/1.2`` stays as released; release 1.2's layout is rebuilt from commit 9b06d27.

Closed in this release
----------------------

- The 1.2 GHz grade's SLVT share is no longer only what repair chose: 2.7 %, with the cells' leakage at SS
  down from 1.41 to 1.06 mW.
- The grade's frozen check now covers placement, clock tree and logic.
- The review findings F1 to F5 (*Pollux-PFE design review*).

Open
----

- The compact part at 1.2 GHz still misses its tree power target (6.06 mW against 5.84 mW). Run 43 found that
  the builder's leaf slew aim, not the clock wire, bounds it: a 48 ps aim read about 5.74 mW on the same
  placement, an estimate. A respin with it is a later job.
- The grade's input margins at ``rx_``, ``rpl_``, ``sch_`` and ``rsp_`` fell 14 to 31 ps with the swap; each
  keeps more than 55 ps (*Pollux-PFE integration*, *1.2 GHz grade*).
- DRC is sampled. The swap changes the cells' implant layers, so release 1.2's earlier samples do not stand
  for this layout; run 45, run 46 and the release run drew the same 101 of its 504 windows, and no further
  draw was run.

Views
-----

``release/1.6`` holds the pin placement, pin order, abstract and three Liberty models from ``make
handoff-1200`` (run 45), each with the banner of that target; run 46 rebuilt them equal (``rebuilt`` 6 of 6).
The pin placement, pin order and abstract are byte for byte release 1.2's; the Liberty models differ in
timing. ``make handoff-readings-1200`` on run 45's views: 1,511 pins in release 1.1's order; 31 VDD and 31
VSS M9 straps; 1,024 of 2,702 M7 tracks free from edge to edge, all 901 kept tracks free; ``clk_core`` mean
register arrival 297.2 ps (SS), 226.3 ps (TT), 184.7 ps (FF), as in release 1.2. *Pollux-PFE integration*,
section *1.2 GHz grade*, has the margins per interface. Picture: ``runs/layout_1200_release16_vt.png`` (cells
by Vt, ``make layout-pictures-1200``); the floorplan and routing pictures are release 1.2's.
