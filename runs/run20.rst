Run 20: hold-margin ECO on release 1.0
======================================

Release 1.0 signed off with +4.5 ps of hold slack at FF, after the 8 ps of hold uncertainty. The top cannot
pad a path inside the hard block, and timing the block flat can read its hold paths a few picoseconds worse,
so the block now keeps at least +10 ps at every corner in both modes (design plan, *Timing margins*), and
the sign-off configuration holds ``hold_slack_ns`` to 0.010 as a goal. The change is an ECO on the routed
database of release 1.0: no function, floorplan, pin, clock tree or released cell changes.

Run 20 is ``make signoff`` on a clean clone of commit 2f7a384 with an empty ``build/``. It rebuilt release
1.0 by the unchanged flow, ran the ECO on it, and signed off the ECO layout with the ``[frozen]`` table
applied. The whole command took 34 minutes 27 seconds (flow and ECO at four threads, sign-off at eight) and
ended with exit status 0::

   PASS  frozen       7 of 7 items passed, 174 s
   PASS  slack        39 of 39 items passed, 252 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  drc          3 of 3 items passed, 1205 s
   PASS  mutants      2 of 2 items passed, 1362 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rebuilt start is release 1.0 exactly: its ``final.def`` has release 1.0's sha256 (``0ff0f8de8f8f...``),
and its GDS differs from the released one in 1,248 bytes, every one of them inside the date fields of the
library and structure headers. The run compared its figures with ``runs/signoff.csv``, which still held run
19's; every figure was within 2 % (hold: 0.011939 ns against 0.004471, within 0.0182).

Where the margin was missing
----------------------------

``scripts/hold_margin.py`` (``make eco-report HOLD_RUN=<run 19's sign-off folder> HOLD_DEF=build/flow/final.def``)
read the hold slack of every endpoint from run 19's sign-off report
(``timing/MODE/CORNER/sta.tsv``) and classified each endpoint under +10 ps from the release DEF. The two
modes give the same endpoints, since the shift paths are timed in both:

============================== ================ ================ ===================
Class                          FF, each mode    TT, each mode    Near crowded gcells
============================== ================ ================ ===================
Scan-in port to first flop     2, worst +4.8 ps 1, worst +9.4 ps 0
Shift hop within a clock leaf  0                0                0
Shift hop between leaves       134, worst +4.5  0                15
Functional input port          28, worst +6.5   0                0
SRAM input                     8, worst +6.0    0                2
Functional register path       0                0                0
All                            172              1                17
============================== ================ ================ ===================

SS had none (worst +22.1 ps). The last column counts the endpoints within 5 um of a gcell that release 1.0's
global routing left over the adjusted capacity (``--congestion``). The shift hops between leaves are short
paths from a flop behind one clock gate to a flop behind another; on the worst of them the capture branch
arrives 35 ps after the launch branch. That skew comes from the gated branches of the tree, which the ECO keeps,
but padding the data path reaches every one of these endpoints, and no class had a cause beyond the ECO's
reach. The scan-in port ends are the first flop of a chain behind a port budget of half the shift period.

The crowded gcells are those of run 19's M6: after the repairs of global routing, 1,312 gcells held an edge
over the adjusted capacity, all horizontal, in the band x = 20 to 80 um, y = 40 to 140 um, over the hold
buffer's SRAM columns, where M6 carries the horizontal buses over the macros. Of the 172 short endpoints, 17
lie within 5 um of such a gcell.

The ECO
-------

``flow/eco.mk`` starts from the final database of the unchanged flow. It has sign-off extract that layout
(``signoff run --only parasitics`` with ``layout = build/flow``), because the router's own extraction reads
hold better than sign-off's: on the release it gave +5.6 ps at FF where sign-off gave +4.5, and +12.7 at TT
where sign-off gave +9.4. ``flow/eco_hold.tcl`` then loads the three corners, each with its own libraries
and that SPEF, reads the constraints as sign-off does, takes the fillers out, locks every released cell,
holds the tie cells and their nets, and pads the endpoints under 12 ps (the goal and 2 ps for the new nets'
wires, which the repair can only estimate). The repair sees the three corners at once, so an endpoint's pad
is chosen where it misses most while setup is watched at SS; the corners did not disagree on which endpoints
miss, since TT's two endpoints under 12 ps were short at FF too. The new cells are legalized in free sites
with the released cells locked, the touched nets are routed again incrementally, and the rows are filled
again with the release's filler masters. Fill, the final report, the GDS merge and the views follow as in
the flow. The stage log::

   ECO before slow: hold 22.0 ps, setup 51.0 ps, 0 hold ends under 12.0 ps
   ECO before typical: hold 9.8 ps, setup 170.2 ps, 2 hold ends under 12.0 ps
   ECO before fast: hold 4.4 ps, setup 217.0 ps, 422 hold ends under 12.0 ps
   ECO congestion: 437 new cells, 12 within 2 um of the 1312 gcells over capacity
   ECO cells: 437 added, 0 resized, 0 moved
   ECO after fast: hold 11.5 ps, setup 217.2 ps, 8 hold ends under 12.0 ps

The "before" lines are timed on sign-off's SPEF and agree with sign-off to 0.4 ps. The "after" lines are on
the router's own extraction of the result, which is why they read lower than sign-off's +11.9 ps at FF.

Every new cell is an ``HB1xp67_ASAP7_75t_L`` hold buffer, one before each padded endpoint. By the path that
each pads (``make eco-report``, which runs ``scripts/eco_cells.py`` on the start and final DEF): 324 shift
hops between clock leaves, 68 functional input ports, 24 functional register paths (flops fed through a
buffer of the release), 17 SRAM inputs and 4 scan-in ports. They stand beside their loads (the stage's list
of new cells, ``build/eco/eco.cells.txt``, Manhattan distance from the cell to each load pin): median 0.55
um, 90 % within 1.1 um, the farthest load 11.8 um (the second load of the one buffer with two). Placement
moved no released cell (displacement 0.0 um). Before routing, 12 of the 437 new cells stood within 2 um of a
crowded gcell; after routing, 875 nets had new wiring (873 on the new cells' pins, 2 neighbours), with 1,312
um on M6 of their 3,901 um, and 4 of them have wire in a crowded gcell. Detailed routing ended with no
violation. The repair and routing took 34 s; the whole ``make eco`` took 5 minutes 41
seconds, of which sign-off's extraction of the release was about 4 minutes.

The ``[frozen]`` check passed with ports, pins, pin order, outline, clock tree, logic and placement kept, so
no ``except`` entry was needed (filler changes are not counted)::

   pass ports : 0 changes
   pass pins : 0 changes
   pass pin_order : 0 changes
   pass outline : 0 changes
   pass clock_tree : 0 changes
   pass logic : 0 changes
   pass placement : 0 changes

Its figures: ``cells_added`` 437, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 875.

Before and after
----------------

====================================== ===================== =====================
Figure                                 Release 1.0 (run 19)  Release 1.1 (run 20)
====================================== ===================== =====================
Hold slack, func and shift, SS         +22.1 ps              +32.7 ps
Hold slack, func and shift, TT         +9.4 ps               +19.0 ps
Hold slack, func and shift, FF         +4.5 ps               +11.9 ps
Setup slack, func, SS / TT / FF        +52.4 / 173.4 / 232.1 +50.6 / 173.6 / 232.1
Setup slack, shift, SS                 +4,539.0 ps           +4,537.2 ps
Hold buffers in the layout             1,278                 1,715
Placed instances                       57,712                58,149
Cell area                              10,708.4 um2          10,733.8 um2
Power (workload, TT)                   89.23 mW              89.25 mW
Static drop, VDD and VSS               1.77 %, 2.28 %        1.77 %, 2.28 %
Wire length                            693,109 um            693,398 um
M7 tracks free edge to edge            1,082 of 2,702        1,082 of 2,702
SLVT share                             2.4 %                 2.4 % (1,388 of 58,149)
====================================== ===================== =====================

The hold buffers are counted by ``scripts/hold_buffers.py`` on the final DEF (run 20: 946 on functional
input ports, 454 on shift hops between leaves, 240 on SRAM inputs, 67 on functional register paths, 8 from
scan inputs). The port budgets, clock slews and skews, the static drop, the Vt mix and the kept M7 tracks
stay met; the project's floorplan, withdrawn-SRAM, Vt, scan-shift and reset checks passed on the ECO layout.
The risk paths of the plan kept the same setup slack to the tenth of a picosecond (``make risk-paths``).

The new worst hold path, at FF in either mode, is an SRAM write-data input that the ECO did not pad, since
its release slack was above 12 ps::

   Startpoint: u_fault.f2_fields[133]$_DFF_P_
   Endpoint: u_desc.u_ram.u_macro
        0.1735 ^ u_fault.f2_fields[133]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.2101 ^ u_fault.f2_fields[133]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.2306 v _054525_/Y (INVx2_ASAP7_75t_L)
        0.2464 v u_desc.u_ram.u_macro/wd_in[133] (fakeram7_64x256)
        0.1822 ^ u_desc.u_ram.u_macro/clk (fakeram7_64x256)
        0.0080    0.1902   clock uncertainty
       -0.0107    0.1795   clock reconvergence pessimism
        0.0550    0.2345   library hold time
        0.0119   slack (MET)

After the ECO, ``make eco-report`` on run 20's sign-off folder found no endpoint under 10 ps at any corner in
either mode (worst FF +11.9 ps, TT +19.0, SS +32.7, of 35,338 functional and 35,343 shift endpoints).

``make record`` then ran on the same layout (``--only timing,layout --record``, 27 minutes 13 seconds at
eight threads): 14 checks passed, antenna and record not applicable, and it wrote the twelve layout figures
into ``runs/signoff.csv``: cell area 10,734 um2, wire 693,398 um, power 89.245 mW, setup +50.634 ps, hold
+11.939 ps.

Tries that failed
-----------------

The first ECO repaired with the router's own extraction of the routed design (its ``repair_routed_timing``)
and a 12 ps margin. It padded 366 endpoints with 376 buffers and read +12.1 ps at FF by its own extraction,
but sign-off's ``--only timing,frozen`` run on it read +9.5 ps (one endpoint under 10 ps, an SRAM write-data
input that it had not padded) and its frozen check failed on an unmatched ``except`` entry. That repair also
gave 52 far loads tie cells of their own and moved seven ties. The second try is the stage as committed:
sign-off's extraction for the selection, tie cells held, and the same margin; its sign-off run of timing and
frozen gave +11.9 ps with the frozen table passing, and run 20 rebuilt it bit for bit (same ``final.def``).

Not checked in this run
-----------------------

The margin of the ECO rests on the new nets' estimated wires being within 2 ps of sign-off's extraction;
run 20 read the result at +11.9 ps, so the endpoints padded to 12 ps by estimate lost at most 0.1 ps, but the
figure is this layout's and not a bound. The ECO adds no test of its own: its function is checked by
sign-off's equivalence, rtl and gate-level checks, which passed. DRC is sampled by sign-off as in run 19: the deck read
101 of the die's 504 windows of 10 um. Two more runs of the DRC check alone on the ECO layout, with
``--seed 2`` and ``--seed 3`` (four threads each, 15 minutes each), passed as well; the three samples
together read 204 distinct windows, and 350 of the 437 new cells stand in one of them (165 in run 20's own
sample), counted by the extent of each window's shapes. The other 87 new cells and the windows that no
sample drew were not read by the deck.
The SRAM paths rest on typical-only views, so their hold figures are estimates.
