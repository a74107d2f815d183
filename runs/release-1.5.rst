Release 1.5
===========

Release 1.5 holds the three parts of release 1.3, unchanged, and a new layout of the compact derivative at
1.2 GHz, ``pollux_pfe_compact_1200``, with the same RTL, netlist, outline, pins, pin order, supply pins, M7
keep-out, feed points, SRAM places and limits as release 1.4. It has a new clock tree and returns most SLVT
cells to LVT after routing (design plan, *Respin for clock tree and leakage*).

The parts of release 1.3
------------------------

Run 42 rebuilt the 1.1 GHz block, the 1.2 GHz grade and the compact derivative from a clean checkout of
2e5f453. Every DEF matched ``release/1.1``, ``release/1.2`` and ``release/1.3`` (``layout.sha256``), and each
part's sign-off target passed with the released figures. Their release runs stand.

The compact derivative at 1.2 GHz
---------------------------------

The part is the layout of runs 41 and 42 (the flow's DEF ``5f669933...``, the swap's ``5b4403a0...`` and the
hold ECO's ``598ead52...``, pinned in ``release/1.5/layout.sha256``). Run 42's ``make signoff-compact-1200``
from the clean checkout rebuilt release 1.3's compact layout to its manifest first, then the part to its three
DEFs, built the views and passed every check::

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  frozen       4 of 4 items passed, 229 s
   PASS  slack        39 of 39 items passed, 341 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1284 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe_compact_1200: 31 passed; not applicable: antenna, levels, faults

The release run judged the same build, alone on it but for CI and two DRC draws beside it (a first attempt,
started beside two other sign-off runs, was killed when the machine ran out of memory; run 42)::

   signoff run signoff/pollux_pfe_compact_1200.toml --release --out build/compact1200/signoff/release -j 8

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  frozen       4 of 4 items passed, 174 s
   PASS  slack        39 of 39 items passed, 270 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 1331 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe_compact_1200: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run (``"release": true``, no check left out); it took 27 minutes 5
seconds at eight jobs. The pending list is empty, so nothing was excused. The frozen check found no change of
ports, pins, pin order or outline against release 1.3's compact layout (``build/compact/eco/final.def``,
rebuilt to release 1.3's manifest in run 42); setup kept +28.9 ps at SS at 833 ps (the worst end
``u_replay.cell_q[5]``) and hold +11.76 ps at FF against the goal of +10 ps; the die-area goal read 37,867 um2
against at most 37,943; the drop read 2.05 % (VDD) and 2.59 % (VSS) against 3 %; ``rebuilt`` found release
1.5's committed pin placement, pin order and abstract equal to the rebuilt views and no Liberty entry
differing; ``record`` found all 20 figures as run 41 wrote them. The part's row of ``runs/signoff.csv`` was
first written by run 41's record run of the timing and layout groups on this layout. A whole record run on
run 42's build afterwards (``make PART=compact SPEED_GRADE=1200 record RECORD_ONLY=``, which runs every check with
``--record``: SIGNOFF PASS with 30 checks passed, 23 minutes 26 seconds) wrote the same row, value for value. The three checks that do not apply: the kit has no antenna rules, the
block has no hardened partition, and no project-specific fault is listed.

Targets of the part
-------------------

The part's figures against its limits and the respin's targets, from run 42's sign-off report unless a row
names another source (run 41 and the release run judged the same DEF):

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty
     - 833 ps, slack >= 0; about +25 to +30 ps expected after the swap
     - +28.9 ps (TT +148.4, FF +210.0)
     - run 42 sign-off
   * - Hold, 8 ps uncertainty, every corner and mode
     - slack >= +10 ps (goal)
     - +11.76 ps (FF), +17.1 ps (TT), +25.4 ps (SS)
     - run 42 sign-off goal
   * - Register port clock, scan shift
     - 4.0 ns, 100 MHz
     - met; shift setup +4.53 ns
     - run 42 sign-off
   * - Port budgets (flt 295, rx/rpl 335, sch/rsp 377, axi/db 418 ps; reg 2.0 ns)
     - as stated
     - met, sdc check 21 of 21
     - run 42 sign-off
   * - Port-register skew of ``clk_core``
     - at most 20 ps at every corner (allowance 41.65 ps)
     - 17.9 ps (SS), 15.7 ps (TT), 14.8 ps (FF); release 1.4: 31.0 ps
     - run 42 sign-off
   * - Clock-tree buffers, workload at TT
     - at most 5.84 mW
     - 6.06 mW (release 1.4: 6.38); not met, see below
     - run 41 (``make power-classes``), the same total in run 42
   * - Cells' leakage at SS, without the SRAMs
     - at most 1.41 mW
     - 1.14 mW (release 1.4: 1.85)
     - run 41 (``make power-classes``)
   * - SLVT share of instances
     - <= 35 %, reported; about 11 % expected
     - 3.3 % (2,010 of 60,413; release 1.4: 20.6 %)
     - run 42 project check
   * - Die, pins, pin order, outline
     - release 1.3's compact
     - frozen check 4 of 4, 0 changes; die 37,867 um2 (at most 37,943)
     - run 42 sign-off, goal
   * - Static IR drop per rail, the compact die's feed points, SRAMs at 4.4 and 2.2 mW
     - < 3 %; about 2.60 % VSS expected
     - VDD 2.05 %, VSS 2.59 %
     - run 42 sign-off (estimate)
   * - Power, workload at TT
     - below release 1.4's 98.51 mW; about 97.9 mW expected
     - 97.83 mW (estimate)
     - run 42 sign-off
   * - M7 tracks for the top
     - a third free
     - 926 of 2,417 (38.3 %), all 806 kept tracks free
     - run 41 views
   * - Global routing
     - no overflow
     - 0; 1,687 gcell edges over the adjusted capacity (release 1.4: 2,134)
     - runs 40 and 42
   * - Replay latency, intake, records, mismatches
     - <= 5, 1.0, 1.0, 0
     - 2, 1.000, 1.000, 0 (bench at 833 ps)
     - run 42 sign-off goals

The clock tree's buffers miss their target by 0.22 mW. Run 39 read the cause of release 1.4's tree (the
builder drove the register block's dense leaves with BUFx4, which meets the leaves' slew aim at about ten
sinks) and took BUFx4 off this part's buffer list; the same placement then gives leaves of about 20 sinks and
2,058 buffers. The rest of the gap to the compact derivative is clock wire (79,536 against 73,642 um), which
follows the part's register placement that the respin keeps. Three other trees tried on that placement (BUFx8
or BUFx12 at every sink cluster, a 25 um cluster diameter) took more power on the same estimates, so the
target stays open with the best figure, 6.06 mW. Run 43 later showed that the wire is not the bound: a 48 ps
leaf slew aim kept the same wire with 310 fewer buffers, about 5.74 mW scaled to TT.

The run's notes: the ``rtl`` check leaves 943 register next states and 15 SRAM inputs, 958 of 51,048 compare
points, to 64 random runs of 20,000 cycles (no difference); the deck ran on 80 of the die's 400 windows; the
SRAMs are black boxes with typical-only views, so power, drop and their paths are estimates; one mutant (bit 27
of a counter) survives within the bars.

How the part was reached
------------------------

Run 39 read why release 1.4's tree had ten-sink leaves and chose the buffer list. Run 40 built the part again
with that tree and the SRAM clock rule by driver distance: the placement before the tree came out byte for
byte as release 1.4's, the tree report read every SRAM ahead of its neighbours, and sign-off's timing of the
routed layout before the swap read +46.7 ps at SS with 321 ends under +76 ps (run 32: 1,452) and the
port-register skew at 17.9 ps. Run 41 ran the Vt swap (9,456 of 11,466 SLVT cells to LVT, +41.2 to +25.1 ps on
the flow's extraction, 0 cells moved, 0 nets rewired), the hold ECO (471 buffers) and a record run of the
timing and layout groups, which wrote the part's row of ``runs/signoff.csv``; run 42's whole sign-off run and
the release run found all 20 recorded figures.

Changes from release 1.4
------------------------

- The builder's own options are chosen by part and grade (``tools/tools.mk``); every part keeps the released
  string.
- The part's tree has leaves of BUFx8 and BUFx12 alone (``flow/compact1200.mk``).
- The SRAM clock step has a rule by driver distance for this part (``SRAM_CLOCK_RULE = driver``, reach 40 um);
  releases 1.1 to 1.3 keep the rule that built them.
- ``make tree`` reports the port registers' and SRAMs' clock arrivals after the tree and stops this part's flow
  on a late SRAM (``flow/report_tree.tcl``, seen failing on ``tests/cases/sram_late_clock.tcl``).
- ``make swap`` returns SLVT cells to LVT on the routed database, before the hold ECO, for this part alone
  (``flow/vt_swap.tcl``); the ECO starts from its layout.
- Release 1.5's manifest and views are in ``release/1.5``, which the part's manifest check and ``[[rebuilt]]``
  read. ``release/1.4`` stays as released; release 1.4's layout is rebuilt from commit 1be3904.

Closed in this release
----------------------

- The port-register skew of the compact part at 1.2 GHz (31.0 to 17.9 ps) and the fault of the flow that
  caused half of it (the SRAM clock step's choice of net), for this part.
- The SLVT share of the part is no longer only what repair chose: 3.3 %, with the cells' leakage at SS down
  from 1.85 to 1.14 mW.
- The review findings E1 to E5 (*Pollux-PFE design review*).

Open
----

- The tree's buffers take 6.06 mW at TT against the 5.84 mW target (above).
- Releases 1.1 to 1.3 keep the SRAM clock rule that built them; on the tree's estimates one SRAM of the
  1.2 GHz grade is clocked 3.4 ps after the registers around it (``make tree``), and its sign-off passes.
- The new rule takes the nearest driver at any depth, so this part's SRAMs are clocked 34 to 160 ps ahead of
  their neighbours; their inputs keep +38.5 ps or more at SS.
- DRC is sampled: run 42's draw and two more (``--seed 2`` and ``--seed 3``, both passing) read 178 of the
  layout's 400 windows; the other 222 were not read by the deck.

Views
-----

``release/1.5`` holds the pin placement, pin order, abstract and three Liberty models from ``make
handoff-compact-1200`` (run 41), each with the banner of that target; run 42 rebuilt them equal (``rebuilt`` 6
of 6). The pin placement and pin order files are line for line release 1.4's. ``make
handoff-readings-compact-1200`` on run 41's views: pin order equal to release 1.1's on every edge (1,511 pins);
28 VDD and 27 VSS M9 straps; 926 of 2,417 M7 tracks free from edge to edge, all 806 kept tracks free;
``clk_core`` mean register arrival 304.2 ps (SS), 230.1 ps (TT), 187.4 ps (FF). *Pollux-PFE integration*,
section *Compact derivative at 1.2 GHz*, has the margins per interface. Pictures:
``runs/layout_compact_1200_release15.png`` and ``runs/layout_compact_1200_release15_routed.png`` (``make
layout-pictures-compact-1200``).
