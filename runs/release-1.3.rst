Release 1.3
===========

Release 1.3 holds the 1.1 GHz block and the 1.2 GHz grade, both unchanged, and the compact derivative
``pollux_pfe_compact``.

The 1.1 GHz block
-----------------

Its layout and views are release 1.1's. Run 27 rebuilt it from a clean checkout of commit c8c5d04: both final
DEFs matched ``release/1.1/layout.sha256``, and sign-off passed with ``rebuilt`` (6 of 6), ``record`` (20 of
20) and the same static drop with its feed points now in its own sign-off file. No release run was repeated
for it; release 1.1's stands.

The 1.2 GHz grade
-----------------

Its layout and views are release 1.2's, now pinned in ``release/1.2``. Run 28 rebuilt it against
``release/1.2/layout.sha256`` (both DEFs OK), and sign-off passed with ``rebuilt`` judging release 1.2's
committed views for the first time (6 of 6) and ``record`` (20 of 20). No release run was repeated for it;
release 1.2's stands.

The compact derivative
----------------------

The derivative is the layout of runs 25 and 29 (the same DEF, sha256 ``e3aea8719cae...``, pinned with its
start in ``release/1.3/layout.sha256``). The release run judged it in run 29's clean checkout of commit
2e9ac04, whose tree holds the derivative's figures of run 25 (``runs/signoff.csv``)::

   signoff run signoff/pollux_pfe_compact.toml --release --out build/compact/signoff/release -j 8

   PASS  frozen       2 of 2 items passed, 159 s
   PASS  slack        39 of 39 items passed, 309 s
   PASS  ir           2 of 2 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1370 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run (``"release": true``); it took 26 minutes 12 seconds at eight
jobs, beside run 30's flow. The pending list is empty, so nothing was excused. The frozen check found no
change of ports or pin order against release 1.1's layout (``build/eco/final.def``, the manifest's), setup
kept +42.0 ps at SS and hold +11.5 ps at FF against the goal of +10 ps, the die-area goal read 37,867 um2
against at most 37,943, the drop 1.59 % (VDD) and 2.51 % (VSS) against 3 %, and the record check found all
20 figures within 2 % of run 25's. The four checks that do not apply: no view of the derivative is listed
under ``[[rebuilt]]`` (its views are released for the first time), the kit has no antenna rules, the block
has no hardened partition, and no project-specific fault is listed.

The run's notes: the ``rtl`` check leaves 896 of 51,048 compare points to 20,000 random cycles (the
project's equivalence run, ``make PART=compact equiv``, proves the derivative's placed netlist equal to the
RTL with a checked certificate), the deck ran on 80 of the die's 400 windows, the SRAMs are black boxes with
typical-only views so power, drop and their paths are estimates, and one mutant (bit 27 of a counter)
survives within the bars.

Targets of the derivative
-------------------------

The derivative's figures against its limits, from run 25's sign-off report unless a row names another source
(run 29 rebuilt the same DEF):

.. list-table::
   :header-rows: 1

   * - Target (derivative's limits)
     - Required
     - Measured
     - Source
   * - Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty
     - 909 ps, slack >= 0
     - +42.0 ps (TT +183.9, FF +234.7)
     - run 25 sign-off; run 29 the same DEF
   * - Hold, 8 ps uncertainty, every corner and mode
     - slack >= +10 ps (goal)
     - +11.5 ps (FF), +18.2 ps (TT), +29.1 ps (SS)
     - run 25 sign-off goal
   * - Register port clock, scan shift
     - 4.0 ns, 100 MHz
     - met; shift setup +4.5 ns
     - run 25 sign-off
   * - Port budgets (flt 320, rx/rpl 365, sch/rsp 410, axi/db 455 ps; reg 2.0 ns)
     - as stated
     - met, sdc check 21 of 21; port skew at most 16.3 ps
     - run 25 sign-off
   * - Die (the top's slot)
     - at most 37,943 um2 (goal), 1.6:1
     - 37,867 um2 (154.66 x 244.84 um), core aspect ratio 1.597
     - run 25 sign-off goal, project check
   * - Starting utilization
     - measured and reported
     - 60.67 % (release 1.1: 48.20 %)
     - run 25 project check
   * - Row budget by region (design plan)
     - about 55 % or less at the end
     - 49.5 to 53.8 %, but channel 2 at 60.0 %
     - run 25 (``make PART=compact regions``)
   * - Ports, pin order
     - release 1.1's
     - frozen check 2 of 2, 0 changes
     - run 25 sign-off
   * - Static IR drop per rail, own feed points
     - < 3 %
     - VDD 1.59 %, VSS 2.51 %
     - run 25 sign-off (estimate)
   * - SLVT share of instances
     - <= 35 %
     - 5.2 % (3,023 of 58,510)
     - run 25 project check
   * - M7 tracks for the top
     - a third free
     - 893 of 2,417 (36.9 %), all 806 kept tracks free
     - run 25 project check
   * - Global routing
     - no overflow
     - 0; 270 gcell edges over the adjusted capacity
     - run 25
   * - Replay latency, intake, records, mismatches
     - <= 5, 1.0, 1.0, 0
     - 2, 1.000, 1.000, 0
     - run 25 sign-off goals
   * - Size
     - about 50,000 instances
     - 58,510 placed (49,122 synthesized, release 1.1's netlist)
     - run 25

Power on the workload is 89.1 mW (an estimate), the 1.1 GHz block's less 0.2 mW. The derivative's floorplan
(design plan, *Compact derivative*) has the hold buffer's four columns with 16 um channels, the QP-state SRAM
standing on the third column, the descriptor SRAM in the north-east corner, pins placed by script from release
1.1's pin order, and a bump array of the same pitch (5 by 7) on its die. A second floorplan (run 26, 17 um
channels and a placement density of 0.52) evened the regions but crowded M6 fourteen times as much and was not
taken. DRC read 80 of the die's 400 windows in each run; run 34's draw and two more (``--seed 2`` and
``--seed 3``) read 172 distinct windows, and the other 228 were not read by the deck (run 37).

Views
-----

``make handoff-compact`` rebuilt the views into ``build/compact/eco/handoff`` in 1 minute 55 seconds at four
threads on run 29's layout (with the release-1.1 manifest check that it runs first). ``make
handoff-readings-compact`` read them back:

* the pin order on each edge equals release 1.1's committed order (1,511 pins); the abstract is 154.66 x
  244.84 um with the pins on the west (648, M4), north (634, M5), east (132, M4) and south (97, M5) edges;
* the supply pins are 28 VDD and 27 VSS M9 straps, 1.6 um wide at a 5.4 um pitch, over the full core height;
* every one of the 806 kept M7 tracks is free, and 893 of 2,417 tracks are free in all;
* the models' ``clk_core`` mean register arrival is 292.6, 222.4 and 181.9 ps at the slow, typical and fast
  corners (the 1.1 GHz block: 291.4, 220.0, 178.4), and their minimum period at the slow corner is 867.3 ps;
* against the budgets every interface keeps margin at the slow corner (least: ``sch_`` inputs 88.2 ps,
  ``axi_`` outputs 124.6 ps), and every port keeps at least 21.9 ps of hold at the fast corner (``reg_``
  inputs).

*Pollux-PFE integration*, section *Compact derivative*, gives the figures per interface and corner for the
top.
