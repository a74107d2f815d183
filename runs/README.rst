Layout runs
===========

=== ========== ======= ======================= ======== ========== ========= =========================== ====== ==========
Run Date       Commit  Stage reached           WNS (ps) TNS (ps)   Hold (ps) Overflow                    DRC    Area (um2)
=== ========== ======= ======================= ======== ========== ========= =========================== ====== ==========
1   2026-12-23 92b5e59 clock tree              -251.6   -151,721.3 -30.7     not reached                 -      23,652
2   2026-12-23 92b5e59 clock tree              +15.7    0          +5.2      not reached                 -      23,652
3   2026-12-23 92b5e59 clock tree, stopped     -        -          -         not reached                 -      23,674
4   2026-12-23 92b5e59 global route            +38.5    0          +6.6      0 (17 edges over adjusted)  -      24,250
5   2026-12-23 92b5e59 detailed route, stopped +38.5    0          +6.6      0                           12     24,250
6   2026-12-23 92b5e59 GDS                     +68.0    0          -2.5      0 (2 edges over adjusted)   0      24,182
7   2026-12-23 92b5e59 GDS and views           +48.6    0          +9.8      0 (6 edges over adjusted)   0      24,189
8   2026-12-23 92b5e59 sign-off                +34.3    0          +8.1      0 (1 edge over adjusted)    0 (42) 24,323
9   2026-12-23 92b5e59 sign-off                +44.9    0          +9.4      0                           0 (22) 25,144
10  2026-12-24 92b5e59 GDS and project checks  +34.5    0          +5.4      0                           0 (18) 24,602
11  2026-12-24 84c25f3 GDS, drop               +34.4    0          +7.4      0 (192 edges over adjusted) 0      25,115
12  2026-12-24 84c25f3 GDS, drop and deck      +50.7    0          +10.0     0 (121 edges over adjusted) 0 (0)  25,236
13  2026-12-24 84c25f3 GDS, power stopped      +37.7    0          +9.0      0 (209 edges over adjusted) 0      24,717
14  2026-12-24 84c25f3 GDS, power stopped      +32.3    0          +9.1      0 (133 edges over adjusted) 0      25,206
15  2026-12-24 221bf0a sign-off                +40.0    0          +10.0     0 (77 edges over adjusted)  0 (0)  24,613
16  2026-12-24 39e33ac sign-off                +45.3    0          +9.5      not read                    0 (0)  -
17  2026-12-24 fcf8234 sign-off (clean)        +63.2    0          +7.5      0 (124 edges over adjusted) 0 (0)  24,635
18  2026-12-24 5f404c0 GDS, rebuilds A to F    +42.7    0          +3.5      0 (8 to 24 edges over adj.) 0      24,240
19  2026-12-24 9d6b607 sign-off (clean)        +52.4    0          +4.5      0 (2,096 edges over adj.)   0 (0)  24,457
20  2026-12-24 2f7a384 sign-off (clean), ECO   +50.6    0          +11.9     ECO: incremental            0 (0)  24,483
21  2026-12-24 71cee86 timing of run 20 at 833 -16.9    -186.1     +11.9     not run (run 20's layout)   -      24,483
22  2026-12-24 71cee86 sign-off, grade, ECO    +46.1    0          +11.5     0 (88 edges over adj.)      0 (0)  24,475
23  2026-12-24 8dadddd sign-off (clean)        +50.6    0          +11.9     0 (2,096 edges over adj.)   0 (0)  24,483
24  2026-12-24 e8d96db sign-off (clean), grade +46.1    0          +11.5     0 (88 edges over adj.)      0 (0)  24,475
25  2026-12-24 dff48b8 sign-off, compact, ECO  +42.0    0          +11.5     0 (270 edges over adj.)     0 (0)  24,422
26  2026-12-24 dff48b8 global route, compact   +28.2    0          +3.5      0 (3,701 edges over adj.)   -      24,383
27  2026-12-24 c8c5d04 sign-off (clean)        +50.6    0          +11.9     0 (2,096 edges over adj.)   0 (0)  24,483
28  2026-12-25 2e9ac04 sign-off (clean), grade +46.1    0          +11.5     0 (88 edges over adj.)      0 (0)  24,475
29  2026-12-25 2e9ac04 clean sign-off, compact +42.0    0          +11.5     0 (270 edges over adj.)     0 (0)  24,422
30  2026-12-25 50bed96 clean sign-off, compact +42.0    0          +11.5     0 (270 edges over adj.)     0 (0)  24,422
31  2026-12-25 a58bdfa timing of run 30 at 833 -34.0    -1,091.9   +11.5     not run (run 30's layout)   -      24,422
32  2026-12-25 290ae91 sign-off, ECO, c-1200   +40.3    0          +12.0     0 (2,134 edges over adj.)   0 (0)  24,689
33  2026-12-25 36eec83 clean sign-off, c-1200  +40.3    0          +12.0     0 (2,134 edges over adj.)   0 (0)  24,689
34  2026-12-25 78fbac9 sign-off, compact       +42.0    0          +11.5     0 (270 edges over adj.)     0 (0)  24,422
35  2026-12-25 5382c83 record run, c-1200      +40.3    0          +12.0     0 (2,134 edges over adj.)   0 (0)  24,689
36  2026-12-25 3b099fb clean sign-off          +50.6    0          +11.9     0 (2,096 edges over adj.)   0 (0)  24,483
36  2026-12-25 3b099fb clean sign-off, grade   +46.1    0          +11.5     0 (88 edges over adj.)      0 (0)  24,475
36  2026-12-25 3b099fb clean sign-off, compact +42.0    0          +11.5     0 (270 edges over adj.)     0 (0)  24,422
36  2026-12-25 3b099fb clean sign-off, c-1200  +40.3    0          +12.0     0 (2,134 edges over adj.)   0 (0)  24,689
37  2026-12-25 3b1b169 DRC samples, four parts -        -          -         not run (released layouts)  0 (0)  -
38  2026-12-25 a40b7fa clean sign-off          +50.6    0          +11.9     0 (2,096 edges over adj.)   0 (0)  24,483
38  2026-12-25 a40b7fa clean sign-off, grade   +46.1    0          +11.5     0 (88 edges over adj.)      0 (0)  24,475
38  2026-12-25 a40b7fa clean sign-off, compact +42.0    0          +11.5     0 (270 edges over adj.)     0 (0)  24,422
38  2026-12-25 a40b7fa clean sign-off, c-1200  +40.3    0          +12.0     0 (2,134 edges over adj.)   0 (0)  24,689
39  2026-12-25 1be3904 tree step only, c-1200  -        -          -         not run (tree step only)    -      -
40  2026-12-25 23bf630 GDS, timing, c-1200     +46.7    0          +5.5      0 (1,687 edges over adj.)   0      24,595
41  2026-12-25 23bf630 swap, ECO, record       +28.9    0          +11.8     0 (1,687 edges over adj.)   0      24,622
42  2026-12-25 2e5f453 clean sign-off          +50.6    0          +11.9     0 (2,096 edges over adj.)   0 (0)  24,483
42  2026-12-25 2e5f453 clean sign-off, grade   +46.1    0          +11.5     0 (88 edges over adj.)      0 (0)  24,475
42  2026-12-25 2e5f453 clean sign-off, compact +42.0    0          +11.5     0 (270 edges over adj.)     0 (0)  24,422
42  2026-12-25 2e5f453 clean sign-off, c-1200  +28.9    0          +11.8     0 (1,687 edges over adj.)   0 (0)  24,622
43  2026-12-25 9b06d27 tree step only, c-1200  -        -          -         not run (tree step only)    -      -
44  2026-12-25 b653a03 swap, grade             +25.4    0          +4.3      0 (88 edges over adj.)      0      24,447
45  2026-12-25 2eec07b ECO and record, grade   +29.0    0          +11.5     0 (88 edges over adj.)      0 (0)  24,475
46  2026-12-25 2eec07b clean sign-off          +50.6    0          +11.9     0 (2,096 edges over adj.)   0 (0)  24,483
46  2026-12-25 2eec07b clean sign-off, grade   +29.0    0          +11.5     0 (88 edges over adj.)      0 (0)  24,475
46  2026-12-25 2eec07b clean sign-off, compact +42.0    0          +11.5     0 (270 edges over adj.)     0 (0)  24,422
46  2026-12-25 2eec07b clean sign-off, c-1200  +28.9    0          +11.8     0 (1,687 edges over adj.)   0 (0)  24,622
47  2026-12-26 6540566 pins moved, stopped     -        -          -         -                           -      -
47  2026-12-26 6540566 CTS stopped, c-1200     -        -          -         not reached                 -      -
47  2026-12-26 e825c42 GDS, ECO                +33.8    0          +11.1     0 (77 edges over adj.)      0      24,390
47  2026-12-26 e825c42 GDS, swap, ECO, grade   +21.0    0          +10.8     0 (11 edges over adj.)      0      24,517
47  2026-12-26 e825c42 GDS, ECO, compact       +38.3    0          +9.1      0 (573 edges over adj.)     0      24,455
47  2026-12-26 e825c42 GDS, swap, ECO, c-1200  +25.0    0          +8.6      0 (149 edges over adj.)     0      24,715
48  2026-12-26 795c9fb sign-off, FAIL          +42.0    0          +11.8     run 47's layout             0 (0)  24,390
48  2026-12-26 795c9fb sign-off, grade, FAIL   +32.4    0          +11.5     run 47's layout             -      24,517
48  2026-12-26 4f02f4a record only, compact    +45.4    0          +12.0     run 47's layout             -      24,455
48  2026-12-26 4f02f4a record, probe, c-1200   +30.6    0          +11.0     run 47's layout             -      24,715
49  2026-12-26 c51df56 sign-off, PASS          +42.0    0          +11.8     run 47's layout             0 (0)  24,390
49  2026-12-26 c51df56 sign-off, grade, PASS   +32.4    0          +11.5     run 47's layout             0 (0)  24,517
49  2026-12-26 c51df56 sign-off, compact, PASS +45.4    0          +12.0     run 47's layout             0 (0)  24,455
49  2026-12-26 c51df56 sign-off, c-1200, PASS  +30.6    0          +11.0     run 47's layout             0 (0)  24,715
=== ========== ======= ======================= ======== ========== ========= =========================== ====== ==========

DRC counts the router's violations, with sign-off's deck markers in classes beyond a stock block's in
parentheses where it ran.

Records: run 1 (reset constraint, hold margin), run 2 (scan paths and hold buffers, with runs 3 and
4), run 5 (shorts between the hold-buffer halves), run 6 (hold after routing), run 8 (the first
whole sign-off), run 9 (the second), run 11 (the power grid for the static drop, with runs 12 to 14)
run 15 (the sign-off of the frozen RTL), run 16 (its rebuild), run 17 (the first ``make signoff`` from a
clean checkout), run 18 (port and hold buffers), run 19 (the sign-off of the current RTL, release 1.0), run 20 (the hold-margin
ECO on release 1.0's routed database, release 1.1), run 21 (release 1.1 timed at the 1.2 GHz grade's 833 ps),
run 22 (the grade's first layout), run 23 (release 1.1 rebuilt against its manifest), run 24 (the grade
from a clean checkout, release 1.2), run 25 (the compact derivative's first floorplan), run 26 (its second,
judged at global routing), run 27 (release 1.1 rebuilt with its feed points in its own file), run 28 (the
grade rebuilt against release 1.2's manifest), run 29 (the derivative from a clean checkout, release 1.3) and
run 30 (the same in one go, with release 1.3's manifest), runs 31 to 35 (the compact derivative at 1.2 GHz), run 36 (the four released parts rebuilt after the file titles), run 37 (three DRC samples of each part) run 38 (the four parts rebuilt after the tree builder's options moved), run 39 (why the compact part's tree at 1.2 GHz had ten-sink leaves), run 40 (its first routed trial with the new tree), run 41 (the Vt swap, the hold ECO and the record run on it), run 42 (the four parts rebuilt with release 1.5), run 43 (a leaf slew aim for that part's tree), run 44 (the first Vt swap on the 1.2 GHz grade's routed layout), run 45 (the grade's hold ECO after the swap and its record run) and run 46 (the four parts rebuilt with release 1.6). Run 2's area and run 1's are those after placement, since
the tree step reports none. From run 11 on, the area is the final report's design area (cells and
SRAMs, without fill), and the overflow is that at the end of global routing.

Runs 1 to 7 used the RTL of the commit. Runs 8 to 14 used the RTL of the work tree at the time, which
kept changing between them (run 14 reused run 12's netlist). Run 10 is the rebuild that ``make
signoff`` started after run 9's sign-off, once the RTL had changed again; the project checks ran on it,
and its deck markers were counted later, in a check of its own. Run 15 is the layout of the commit
that froze the RTL for layout.

Run 20's row is the ECO layout: its start is run 19's layout rebuilt bit for bit, the ECO's routing was
incremental (875 nets; the start's global routing had 2,096 edges over the adjusted capacity, no overflow),
and the area is the ECO's final report.

Runs 21 to 24 concern the 1.2 GHz grade, ``pollux_pfe_1200``, whose slacks are at 833 ps. Run 21 timed run
20's layout with the grade's constraints and built nothing. Runs 22 and 24 are the grade's layout, the same
DEF in both; their area is the final report's after the grade's own hold ECO. Run 23 is release 1.1 again,
the same layout as run 20.

The pictures show the final layout of run 20. ``layout.png`` has the die with the ten SRAMs outlined and
named, the standard cells shaded by unit, the pins by edge and the M7 tracks kept for the top (one in 20
drawn). ``layout_routed.png`` has the signal wires on M3, M4 and M7. Both are generated by ``make
layout-pictures`` (``scripts/layout_pictures.py``) and committed as generated files.
``layout_1200.png`` and ``layout_1200_routed.png`` show the grade's layout of run 22 in the same way, from
``make layout-pictures-1200``.

Runs 25 to 30 concern the compact derivative, ``pollux_pfe_compact`` (die 154.66 x 244.84 um), but for 27
and 28. Run 25's area is the final report's after the derivative's hold ECO; run 26 was not routed, and its
slacks and area are those at global routing (hold before any ECO). Runs 27 and 28 are release 1.1's and
release 1.2's layouts again; runs 29 and 30 are run 25's layout again.

Runs 31 to 35 concern the compact derivative at 1.2 GHz, ``pollux_pfe_compact_1200`` (``c-1200`` in the
table; slacks at 833 ps), but for 34. Run 31 timed run 30's layout with the part's constraints and built
nothing. Runs 32, 33 and 35 are the part's one layout (the same DEF, pinned in ``release/1.4/layout.sha256``);
their area is the final report's after the part's hold ECO, and their overflow that at the end of global
routing's first pass. Run 33 failed only ``record`` (six figures not yet recorded); run 35 is the whole record
run. Run 34 is release 1.3's compact derivative again, the same layout as runs 25, 29 and 30.
``layout_compact_1200.png`` and ``layout_compact_1200_routed.png`` show the part's layout of run 32, from
``make layout-pictures-compact-1200``.

Run 36 rebuilt the four released layouts from a clean checkout after the flow files' opening comments changed,
and signed each off again; every DEF matched its manifest, so its rows repeat the released figures. Run 37
drew two more DRC samples of each released layout and counted the windows that three samples read; its DRC
column is the deck's markers in those samples. Run 38 rebuilt and signed off the four parts again after the
tree builder's own options moved into ``tools/``; every DEF matched its manifest once more.

Runs 39 to 41 concern release 1.5 of the compact part at 1.2 GHz. Run 39 ran the tree step alone on release
1.4's placement with one setting changed at a time and built nothing else. Run 40 is the part's first layout
with the new tree, read before the swap and the hold ECO (its hold is before the ECO, its area the flow's final
report's). Run 41 is the same layout after the swap and the ECO; its slacks are its record run's, its area the
ECO's final report's. Run 42 rebuilt all four parts from a clean checkout and signed each off; the released
parts' rows repeat their released figures, and the compact part's row is run 41's layout again.
``layout_compact_1200_release15.png`` and ``layout_compact_1200_release15_routed.png`` show release 1.5's layout
of the part.

Runs 43 to 46 concern release 1.6. Run 43 ran the compact part's tree stage at 1.2 GHz alone with a leaf slew
aim, in scratch copies, and built nothing else. Run 44 is the swap stage on release 1.2's routed layout of the
1.2 GHz grade; its slacks are the flow's extraction before the hold ECO (setup at SS, hold at FF), its area the
swap's final report's. Run 45 is the same layout after the ECO; its slacks are its record run's, its area the
ECO's final report's. Run 46 rebuilt all four parts from a clean checkout and signed each off; every row repeats
its part's released figures. ``layout_1200_release16_vt.png`` shows release 1.6's cells by Vt, the swapped cells
apart; its floorplan and routing pictures are release 1.2's, ``layout_1200.png`` and
``layout_1200_routed.png``, byte for byte.

Runs 47 and 48 concern release 2, whose RTL repairs three faults of release 1's. Run 47 laid the four parts
out anew: the first attempt moved the 1.1 GHz block's pins and stopped the compact part at 1.2 GHz at its SRAM
clock step, and the rows after those two give the flow's own extraction of the final DEFs. Run 48 is sign-off's
judgement of those layouts (record runs of every part, whole runs of the 1.1 GHz block and the grade). The
pictures ``layout_release21.png`` to ``layout_release24.png``, with ``_routed`` and, for the two 1.2 GHz parts,
``_vt`` versions, show release 2's layouts.

Run 49 found the cause of run 48's failing gate simulations in the bench's reading of the time, answered the
grade's surviving mutant with a new test, and gave each of release 2's four layouts a whole sign-off run and a
release run; the layouts are run 47's, so their pictures are those above.

