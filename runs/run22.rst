Run 22: the 1.2 GHz grade, first layout
=======================================

Run 22 is the grade's flow and sign-off from commit 71cee86 (with release 1.1's pin placement as committed in
8dadddd), in the working checkout: ``make SPEED_GRADE=1200`` through the ECO, ``make SPEED_GRADE=1200
handoff``, then ``signoff run signoff/pollux_pfe_1200.toml --record`` at six jobs, beside run 23's sign-off.
It is release 1.1's flow at 833 ps, as the plan's *Speed grade: 1.2 GHz* states: nothing was changed for a
class of run 21, because the stages met each of them on the way. The flow took 13 minutes at four threads
(synthesis 18 s, floorplan and placement 1 min 9 s, tree and global routing 2 min 34 s, detailed routing,
GDS and the ECO 9 min 15 s), sign-off 37 minutes::

   PASS  frozen       4 of 4 items passed, 187 s
   PASS  slack        39 of 39 items passed, 726 s
   PASS  ir           2 of 2 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 2054 s
   PASS  sdc          21 of 21 items passed, 2110 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pollux_pfe_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the layout with release 1.1's, which run 23 rebuilt and checked against its
manifest: ``ports``, ``pins``, ``pin_order`` and ``outline`` each had 0 changes. The goal lines::

   goals hold_slack_ns | 0.011541 (at least 0.01)
   goals die_area_um2 | 47428 (at most 47429)
   slack setup/func/SS | 0.046083 ns (at least 0), u_rx.candidate_q[2]$_SDFFE_PP0P_/QN to u_rx.candidate_q[0]$_SDFFE_PP0P_/D

The project's checks passed on the layout (``make SPEED_GRADE=1200 risk-paths final-checks scan-shift
reset-x``): floorplan, withdrawn SRAM, Vt mix (SLVT on 11.7 % of 58,815 instances), the scan shift through
all eight chains, and no unknown output after reset.

Stages
------

With ideal clocks after placement the grade had +25.3 ps at SS (release 1.1's flow at 909 ps: +30.7 ps).
At global routing it had +26.4 ps with no overflow and 88 gcell edges over the adjusted capacity, against
2,096 in run 19; the crowded M6 band of run 19 (x = 20 to 80 um, y = 40 to 140 um) held 42 of the 64 crowded
gcells, carrying the replay FIFO, SRAM read data and the receive rows, as before but far fewer. Detailed
routing ended with no violation, and the flow's own extraction gave +36.6 ps at SS before the ECO.

The hold ECO (G3) padded 476 ends under 12 ps at FF with HB1xp67 cells: 314 shift hops between clock
leaves, 123 functional inputs, 20 register paths, 18 SRAM inputs and one scan input; none was resized or
moved, and no new cell's net touches a crowded gcell (``make eco-report-1200``). Sign-off read the layout
before the ECO (``--only slack`` on the flow's final DEF) and after it:

============================== ======================= =======================
Figure (sign-off, SS unless    Before the ECO          After the ECO (run 22)
stated)
============================== ======================= =======================
Hold, FF / TT / SS             +3.7 / +9.8 / +18.3 ps  +11.5 / +17.9 / +20.4 ps
Setup, worst                   +46.1 ps                +46.1 ps
Setup, ``sch_`` inputs         +47.8 ps                +48.1 ps
Setup, ``rx_`` inputs          +56.3 ps                +56.6 ps
Setup, ``axi_``/``db_`` inputs +94.1 ps                +94.4 ps
Setup, ``flt_`` inputs         +325.8 ps               +304.8 ps
============================== ======================= =======================

The padded inputs lost setup only on ``flt_``, by 21 ps out of 326, so no padded port came near its budget.

Release 1.1 against the grade
-----------------------------

Release 1.1's figures are those of run 23 (its rebuild from a clean checkout, the same layout as run 20),
the grade's those of run 22. Slacks are in ps, and the class rows give each class's worst setup endpoint
at SS.

======================================== ======================== ========================
Figure                                   Release 1.1 (909 ps)     Grade (833 ps)
======================================== ======================== ========================
Setup, func SS / TT / FF                 +50.6 / +173.6 / +232.1  +46.1 / +148.7 / +202.3
Setup, shift SS                          +4,537 ps                +4,559 ps
Hold, FF / TT / SS (both modes)          +11.9 / +19.0 / +32.7    +11.5 / +17.9 / +20.4
Class: ``u_regs`` counters               +59.1                    +59.2
Class: ``u_fault`` compare               +65.1                    +72.4
Class: ``u_replay`` to ``u_slots`` gates +67.6                    +62.1
Class: ``u_rx`` candidate search         +69.1                    +46.1
Class: ``u_desc`` to ``u_regs``          +70.4                    +59.1
Class: core reset to ``u_desc``          +73.7                    +220.8
Class: register-port crossing bound      +75.8                    +83.4
Class: ``sch_``/``rsp_`` inputs          +50.6                    +48.1
Class: ``rx_``/``rpl_`` inputs           +81.5                    +56.6
Class: SRAM inputs (``u_hold``)          +102.6                   +126.7
SLVT / LVT share of instances            2.4 / 97.6 %             11.7 / 88.3 %
Placed instances                         58,149                   58,815
Synthesized cells                        49,122                   49,542
Cell area                                10,733.8 um2             10,726.0 um2
Starting utilization                     48.20 %                  48.31 %
Power (TT, workload)                     89.25 mW                 97.48 mW
Static drop, VDD                         1.77 % at (136.1, 250.8) 1.88 % at (136.1, 249.8)
Static drop, VSS                         2.28 % at (8.9, 2.7)     2.39 % at (9.1, 2.7)
Wire length                              693,398 um               705,079 um
``clk_core`` latency (mean, SS)          308.0 ps                 313.6 ps
Clock skew / port-register skew (SS)     45.2 / 22.1 ps           51.8 / 19.0 ps
M7 tracks free edge to edge              1,082 of 2,702 (40.0 %)  1,024 of 2,702 (37.9 %)
Frozen check                             7 of 7 (release 1.0)     4 of 4 (release 1.1)
======================================== ======================== ========================

Every class of run 21 closed with more than 46 ps. The netlist synthesized at 833 ps and repaired with both
Vt flavours put SLVT on 6,853 instances, most of them at placement (14.5 % there), where release 1.1's flow
used 13.1 % and its repair after the tree returned most to LVT. No step swaps SLVT back to LVT after routing,
so part of the 11.7 % may no longer be needed with +46 ps at SS; the share is the Vt check's reading and not
a minimum. Power grew by 8.2 mW, 6.3 of it in the SRAMs (the clock) and 1.9 in the cells; the static drop
grew by 0.11 points on each rail, the worst VDD point again beside the descriptor SRAM. The M7 tracks kept
for the top are all free (901 of 901); the grade uses 58 more of the others than release 1.1.

Unchecked
---------

Sign-off's DRC read 101 of the die's 504 windows. The SRAM figures (power, drop, timing) are estimates, as
for release 1.1. The run's ``record`` check had nothing to compare; its figures are now in
``runs/signoff.csv``, and run 24 compares with them.

The pictures ``runs/layout_1200.png`` and ``runs/layout_1200_routed.png`` show this layout (``make
layout-pictures-1200``): the slot table now sits over the third and fourth hold-buffer columns and the
receive rows along the west channels and over the first columns, where release 1.1 had the slot table
across the middle.
