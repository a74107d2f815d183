Release 1.2
===========

Release 1.2 holds the 1.1 GHz block, unchanged from release 1.1, and the 1.2 GHz grade ``pollux_pfe_1200``.

The 1.1 GHz block
-----------------

Its layout and views are release 1.1's. Run 23 rebuilt it from a clean checkout of commit 8dadddd: both
final DEFs matched the manifest in ``release/1.1/layout.sha256``, sign-off passed with ``rebuilt`` (6 of 6
committed views equal to those rebuilt) and ``record`` (20 of 20 figures), and run 24 checked the manifest
again from commit e8d96db. The only change to its views is the abstract LEF's first line (the views' banner
in place of the writer's stamp). No release run was repeated for it; release 1.1's release run stands.

The 1.2 GHz grade
-----------------

The grade is the layout of runs 22 and 24 (the same DEF, sha256 ``cbc93d000107...``), signed off at 833 ps.
The release run judged it from commit 1cc0352, whose tree holds the grade's figures of run 22
(``runs/signoff.csv``) and no flow change after run 24's commit::

   signoff run signoff/pollux_pfe_1200.toml --release --out build/grade1200/signoff/release -j 6

   PASS  frozen       4 of 4 items passed, 188 s
   PASS  slack        39 of 39 items passed, 747 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run (``"release": true``); it took 35 minutes 59 seconds at six jobs,
beside another run. The signoff/pending list is empty, so nothing was excused (G4). Every check passed as in
run 24: the frozen check found no change of ports, pins, pin order or outline against release 1.1's layout
(``build/eco/final.def``, sha256 ``7cf3bcf70ee8...``, the manifest's), setup kept +46.1 ps at SS and hold
+11.5 ps at FF against the goal of +10 ps, and the record check found all 20 figures within 2 % of run 22's.
The four checks that do not apply: no view of the grade is listed under ``[[rebuilt]]``, the kit has no
antenna rules, the block has no hardened partition, and no project-specific fault is listed.

The run's notes are those of the 1.1 GHz block's release: the ``rtl`` check leaves 888 of 51,048 compare
points to random runs (the project's equivalence run proves the grade's placed netlist equal to the RTL), the
deck ran on 101 of the 504 windows, the SRAMs are black boxes with typical-only views, and one mutant (bit 27
of a counter) survives within the bars.

Targets of the grade
--------------------

The grade's figures against its limits, from run 22's sign-off report unless a row names another source (run
24 rebuilt the same DEF):

.. list-table::
   :header-rows: 1

   * - Target (grade's limits)
     - Required
     - Measured
     - Source
   * - Core clock, setup at SS 0.63 V 100 C, 5 % OCV, 27 ps uncertainty
     - 833 ps, slack >= 0
     - +46.1 ps (TT +148.7, FF +202.3)
     - run 22 sign-off; run 24 the same DEF
   * - Hold, 8 ps uncertainty, every corner and mode
     - slack >= +10 ps (goal)
     - +11.5 ps (FF), +17.9 ps (TT), +20.4 ps (SS)
     - run 22 sign-off goal
   * - Register port clock, scan shift
     - 4.0 ns, 100 MHz
     - met; shift setup +4.6 ns
     - run 22 sign-off
   * - Port budgets (flt 295, rx/rpl 335, sch/rsp 377, axi/db 418 ps: 35.3, 40.2, 45.2, 50.1 % of 833 ps; reg 2.0 ns)
     - as stated
     - met, sdc check 21 of 21; port skew at most 19.0 ps
     - run 22 sign-off
   * - Static IR drop per rail, SRAMs at 4.4 and 2.2 mW
     - < 3 %
     - VDD 1.88 %, VSS 2.39 %
     - run 22 sign-off (estimate)
   * - SLVT share of instances
     - <= 35 %
     - 11.7 % (6,853 of 58,815)
     - run 22 project check
   * - Outline, pins, pin order
     - release 1.1's
     - frozen check 4 of 4, 0 changes; die 47,428 um2
     - run 22 and run 24 sign-off
   * - Starting utilization
     - measured, outline fixed
     - 48.31 % (release 1.1: 48.20 %)
     - run 22 project check
   * - M7 tracks for the top
     - a third free
     - 1,024 of 2,702 (37.9 %), all 901 kept tracks free
     - run 22 project check
   * - Replay latency, intake, records, mismatches
     - <= 5, 1.0, 1.0, 0
     - 2, 1.000, 1.000, 0 (bench at 833 ps)
     - run 22 sign-off goals
   * - Size
     - about 50,000 instances
     - 58,815 placed (49,542 synthesized)
     - run 22

Power on the workload is 97.5 mW (an estimate), 8.2 mW above the 1.1 GHz block, 6.3 mW of it in the SRAMs.
The grade's placed netlist is equivalent to the RTL in the project's equivalence run (``make SPEED_GRADE=1200
equiv``, with a checked certificate), and sign-off's ``rtl`` check leaves 888 of 51,048 compare points to
random runs, as for the 1.1 GHz block. DRC read 101 of the 504 windows in each run; run 22's draw and two more
(``--seed 2`` and ``--seed 3``, run 24) read 201 distinct windows, and the other 303 were not read by the deck
(run 37).

Views
-----

``make handoff-1200`` builds the grade's views into ``build/grade1200/eco/handoff`` (1 minute 23 seconds at
four threads on run 24's layout). ``make handoff-readings-1200`` read them back (run 22's views, whose Liberty
models equal run 24's byte for byte):

* the pin order and pin placement files are byte for byte release 1.1's, and the abstract's 1,513 pins are
  the same; every one of the 901 kept M7 tracks is free, and 1,024 of 2,702 tracks are free in all;
* the models' ``clk_core`` mean register arrival is 297.2, 226.3 and 184.7 ps at the slow, typical and fast
  corners (release 1.1: 291.4, 220.0, 178.4), and their minimum period at the slow corner is 787.3 ps;
* against the grade's budgets every interface keeps margin at the slow corner (least: ``sch_`` inputs
  69.8 ps, ``axi_`` outputs 96.6 ps), and every port keeps at least 18.3 ps of hold at the fast corner
  (``scan_in[7]``).

*Pollux-PFE integration*, section *1.2 GHz grade*, gives the figures per interface and corner for the top.
