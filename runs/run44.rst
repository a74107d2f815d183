Run 44: the first Vt swap on the 1.2 GHz grade's routed layout
================================================================

The swap stage (``make swap`` with ``SPEED_GRADE=1200``) ran on release 1.2's routed database, rebuilt in the
working build from commit 9b06d27 (the grade's flow is unchanged since), with the grade's settings in
``flow/eco.mk``: a setup margin of 25 ps on the flow's extraction, and hold ends listed at FF with scan enable
free under 15 ps. The flow's final DEF matched the first line of release 1.2's manifest::

   build/grade1200/flow/final.def: OK

Hold list
---------

With scan enable free the shift hops count, so the list is longer than it would be in the functional mode
alone. Its 1,562 ends hold 8,572 cells in their cones and on their nets, but only 337 of them are SLVT::

   Hold ends: 1562 under 15 ps with scan enable free, hold WNS +4.3 ps, listed in .../swap/hold_ends.txt (40.1 s)
   Hold ends: 1562 read, 8572 cells in their cones and on their nets (41.5 s)
   Candidates: 6516 of 6853 SLVT cells, kept 337 hold ends, 0 clock network, 0 dont touch, 0 no LVT twin (41.8 s)

Swap
----

::

   Before: setup WNS +36.6 ps, 0 ends under 25 ps, leakage 1.408 mW
   Swap cells: 5256 of 6853 SLVT cells to LVT, 1260 undone, 0 under the margin at their turn, kept 337 hold ends, ...
   Swap share: SLVT on 11.7 % of 58349 cells before, 2.7 % after
   Swap setup: WNS +36.59 -> +25.41 ps, margin 25 ps
   Swap leakage: 1.408 -> 1.059 mW at this corner, standard cells without SRAMs

The swap itself took 89 s, and fill, extraction and the GDS ran again after it as in the flow.

============================== =============== ==============
Flow's extraction              Before the swap After the swap
============================== =============== ==============
Setup WNS at SS                +36.6 ps        +25.4 ps
Cells' leakage at SS, no SRAMs 1.408 mW        1.059 mW
SLVT cells                     6,853 (11.7 %)  1,597 (2.7 %)
============================== =============== ==============

The swap returned 76.7 % of the SLVT cells to LVT, between the 60 % that the 1.15 mW target needs and release
1.5's 82 %. The saving is 66 nW per swap at SS, within the 63 to 68 nW that the plan took. The cells' leakage
at SS is therefore expected at about 1.07 mW in the sign-off run's power table, once the ECO's LVT hold buffers
are added; the plan states that figure ahead of the ECO and the sign-off run.

The share here counts the 58,349 cells with a timing view; the part's tables count 58,815 instances, so the
share there is read again from the sign-off run.
