Run 32: the compact derivative at 1.2 GHz, first layout
=======================================================

The first layout of ``pollux_pfe_compact_1200``, on the plan that run 31 chose (design plan, *Compact
derivative at 1.2 GHz*): the 1.2 GHz grade's netlist, LVT and SLVT repair, the compact's floorplan, pins from
release 1.3's committed pin placement. Each stage ran in ``build/compact1200`` from the work tree of 290ae91
(commit 3541b0d adds only the plan), four threads a stage, beside other runs:

- ``make PART=compact SPEED_GRADE=1200 place risk-paths-place regions``: synthesis, floorplan and placement,
  1 minute 17 seconds (synthesis 19 seconds);
- ``make PART=compact SPEED_GRADE=1200 grt``: clock tree and global routing, 3 minutes 8 seconds;
- ``make PART=compact SPEED_GRADE=1200 eco``: detailed routing, GDS and the hold ECO, 9 minutes 42 seconds;
- ``make PART=compact SPEED_GRADE=1200 signoff``: release 1.3's manifest check, the views, the full sign-off
  run at 8 jobs and the project's checks, 33 minutes 23 seconds;
- ``make record-compact-1200`` (24 minutes 6 seconds), whose figures are committed in 36eec83.

Synthesis gave the grade's netlist again (49,542 standard cells and the ten SRAMs, which synthesis counts together as 49,552; 21,746 um2; the same content hash as the grade's).

Pins
----

The floorplan stage placed the pins from ``release/1.3/pollux_pfe.pin_placement.tcl`` with the pin script that
the layout settings give the pin placement step and compared them with the file; placement compared them again
as placed (paths in these lines are given from the checkout)::

   Pins: 1511 ports placed from release/1.3/pollux_pfe.pin_placement.tcl
   Pins: 1511 of 1511 signal ports fixed at their places in release/1.3/pollux_pfe.pin_placement.tcl

The comparison was seen failing once, on the floorplan database with the same pins compared with a copy of the
file whose ``clk_core`` pin is one M5 track (48 nm) east, kept outside the checkout as ``moved.tcl``::

   Pins: 1 of 1511 signal ports differ from moved.tcl
     clk_core: M5 {133.548 0.042} {0.024 0.084}, the file has M5 {133.596 0.042} {0.024 0.084}
   Error: check_pins.tcl, 66 pins: 1 ports differ from the committed placement

Placement
---------

Worst functional setup at placement (estimates, ideal clocks) +0.2 ps, hold +18.0 ps; SLVT on 19.2 % of
56,449 instances. The start is 60.81 % of the core (22,027 um2 of synthesized cells and SRAMs; release 1.3:
60.67 %), and the floorplan check passed with the compact's targets. The plan's risk paths at SS
(``make risk-paths-place``): the register-port crossing bound +34.5 ps, the pair-select read +195.0 ps, the F3 write to the QP-state SRAM +40.8 ps, the F1
tag compare +85.7 ps. Density by region (``make regions``):

=================== ========== =========== ========
Region              Rows um2   Cells um2   Density
=================== ========== =========== ========
channel 0           2,542      1,179.1     46.4 %
channel 1           2,369      1,224.9     51.7 %
channel 2           2,369      1,247.4     52.6 %
channel 3           2,369      1,245.4     52.6 %
east strip          3,080      1,453.3     47.2 %
above hold buffer   8,232      4,230.1     51.4 %
=================== ========== =========== ========

Global routing
--------------

No overflow. The first pass ended with 2,134 gcell edges over the adjusted capacity, all with free tracks
(release 1.3: 304 at the same point; release 1.0: 2,096), 2,078 of the congested edges on M6. The congestion
report of the repair after global routing has 1,725 crowded gcells, by region: column 1 1,498 (all
horizontal), column 2 90, channel 2 41, column 0 34, outside the core 33, channel 1 17, channel 0 8, channel
3 and the east strip 2 each. ``scripts/congestion_nets.py`` on column 1's box: 1,037 nets, the hold buffer's
own traffic (the receive rows and their gated clocks 39 %, the pair select to the replay FIFO 17 %, the hold
buffer's own nets 16 %, receive data to the SRAMs 11 %), the same band as release 1.0's. Timing on the
guides: setup +16.8 ps at SS, hold +22.8 / +11.2 / +3.3 ps at SS / TT / FF before the ECO. With no overflow
and setup met, detailed routing was started: no violation after 12 iterations, 752,034 um of wire. The
flow's extraction then read +35.7 ps of setup at SS and +5.2 ps of hold at FF.

Hold ECO
--------

The same scripted ECO as the other parts, on sign-off's extraction at a 12 ps margin: 476 ends under 12 ps
at FF before it (worst +1.6 ps), 487 HB1xp67 cells added (384 shift hops between clock leaves, 75 SRAM inputs,
22 functional inputs, 5 register paths, 1 scan input), none resized or moved; 970 nets rerouted, 19 of them
with wire in a gcell over capacity. The ECO's own timing read +8.8 ps at FF with 18 ends under 12 ps;
sign-off read +11.96 ps, and ``make eco-report-compact-1200`` finds no hold end under 10 ps in any mode or
corner (worst 12.0 ps at FF).

Sign-off
--------

Every check but ``record`` passed (29 passed; ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not
applicable); ``record`` failed because ``runs/signoff.csv`` had no row for the part yet, as on a part's first
run. ``make record-compact-1200`` then wrote the rows (SIGNOFF PARTIAL, 14 passed). Excerpts::

   PASS  frozen       4 of 4 items passed, 192 s
   PASS  slack        39 of 39 items passed, 332 s
   PASS  ir           2 of 2 items passed, 1360 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pollux_pfe_compact_1200: run once with --record, and commit it
   figures: ... die_area_um2=37867 core_area_um2=36231 cell_area_um2=10971 wire_length_um=7.5225e+05
            power_mw=98.507 period_ns=0.833 setup_slack_ns=0.040321 hold_slack_ns=0.011962 ...

- Setup at 833 ps: +40.3 ps at SS, +150.0 at TT, +204.7 at FF; shift +4.54 ns.
- Hold: +11.96 ps at FF, +17.8 at TT, +28.7 at SS (goal +10 ps).
- Port-register skew of ``clk_core`` at most 31.0 ps at SS against the 41.65 ps allowance (release 1.3:
  16.3 ps); 0 of 1,886 port registers over.
- Static drop, the first routed trial, with the compact die's feed points: VDD 2.04 % (14.3 mV at
  (49.41, 82.35)), VSS 2.62 % (18.3 mV at (8.91, 2.7)), against the plan's 2.74 % for VSS; the grid was kept.
- Power 98.5 mW on the workload at 833 ps (SRAMs 73.4 mW), against the plan's estimate of about 97 mW.
- Frozen against release 1.3's compact layout: ports, pins, pin order and outline, 4 of 4.

Setup by class at SS, every endpoint under +76 ps: ``rx_``/``rpl_`` inputs +40.3 ps (437 ends), ``sch_``/
``rsp_`` inputs +47.1, ``u_desc`` to ``u_regs`` +48.2, the counters +48.3, ``u_replay`` to ``u_slots``
+48.8, ``u_desc`` +50.8, ``u_rx`` +52.9, ``u_slots`` to ``u_replay`` +59.5, ``u_resume`` to ``u_slots``
+69.0 and ``u_replay`` +74.3 ps. The QP-state SRAM inputs and ``u_fault`` keep more than 76 ps.

Project checks
--------------

Floorplan check with the compact's targets passed (die 37,867.0 um2, channels 16.09 to 16.11 um, start
60.81 %, every third M7 track obstructed and clear, 806 of 806; 927 of 2,417 M7 tracks free from edge to edge,
38.4 %); the Vt check read SLVT on 20.6 % of 61,815 instances (12,754); withdrawn-macro check, scan shift
(eight chains, 0 mismatches) and reset-unknowns check passed. Density by region at the end: channels 0 to 3
50.3, 56.8, 56.2 and 56.7 %, east strip 48.9 %, above the hold buffer 53.4 %: channels 1 to 3 end up to 1.8
points over the plan's about-55 % budget, and channel 2 ends lower than release 1.3's 60.0 %.

The SLVT share is what the repairs at placement, after the tree and after global routing chose on their
estimates at 833 ps; no step returns SLVT cells to LVT after routing, so it is a reading, under the 35 % cap,
not a minimum.

Views
-----

``make handoff-readings-compact-1200``: pin order equal to release 1.1's on every edge (1,511 pins), and the
pin placement and pin order equal to release 1.3's committed files line for line under the banner; Liberty at
three corners with 1,511 pins each; ``clk_core`` mean register arrival 306.3 ps at SS, 232.4 at TT and 189.5
at FF (release 1.3: 307.1 ps at SS). Release 1.4's manifest and views are committed from this layout.

Pictures: ``runs/layout_compact_1200.png`` (floorplan by unit) and ``runs/layout_compact_1200_routed.png``,
from ``make layout-pictures-compact-1200``.
