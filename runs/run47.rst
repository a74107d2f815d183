Run 47: the first layouts of the repaired RTL
=============================================

The repairs of release 2 change the RTL that all four parts share, so each part needs a new layout. The four
flows ran side by side at four threads each in the working build, from the repaired RTL (commits 6540566,
7b35d7a and d1cc1fb) with every layout setting of releases 1.1, 1.6, 1.3 and 1.5. Synthesis gave 49,584
cells (16,250 registers) at 1.1 GHz and 50,170 at 1.2 GHz, against 49,122 and 49,542 for the released RTL.

Two parts did not come through as they should.

The 1.1 GHz block's pins moved
------------------------------

The block placed its pins with the pin placer, which follows the netlist's placement. Releases 1.1 and 1.2
happened to agree because they had the same netlist; the grade has placed release 1.1's committed pin
placement since release 1.2. With the new netlist the placer put the pins elsewhere on the same edges: the
first 128 lines of the pin placement differed from release 1.1's, for example::

   release 2 trial: place_pin -pin_name {axi_awaddr[0]} -layer M5 -location {115.308 274.233} ...
   release 1.1:     RECT  86.496 274.191 86.52 274.275 (axi_awaddr[0] in the abstract)

The block would then no longer drop in where release 1.1 sits, nor share its pins with the grade. The block
now places and fixes release 1.1's committed pin placement ahead of the placer, as the grade does
(``flow/full1100.mk``), and its flow was run again from the floorplan::

   Pins: 1511 ports placed from /work/main/release/1.1/pollux_pfe.pin_placement.tcl
   Pins: 1511 of 1511 signal ports fixed at their places in release/1.1/pollux_pfe.pin_placement.tcl

The views of the rebuilt block carry release 1.1's pin placement and pin order byte for byte.

The compact part at 1.2 GHz stopped at the SRAM clock step
----------------------------------------------------------

The part hangs each SRAM's clock buffer on the net above a parent of a leaf whose driver is nearest the
SRAM's clock pin, within a reach, and stops when no such driver is that near. With the new placement the
reach of 40 um, which served release 1.5, was too short, and so was a first try at 70 um::

   Error: cts.tcl, 90 no net above a parent of a leaf has its driver within 40 um of u_desc.u_ram.u_macro (nearest clkbuf_3_0__f_clk_core, 60.8 um)
   Error: cts.tcl, 90 no net above a parent of a leaf has its driver within 70 um of u_hold.u_pair0.u_low.u_macro (nearest clkbuf_leaf_15_clk_core, 80.1 um)

The part's reach is now 100 um (``flow/compact1200.mk``), under the 136.5 um wire that the leaf rule gave
release 1.4. The tree report then found every SRAM ahead of the registers around it, by 38.7 to 138.3 ps at
SS on estimates, so the flow went on::

   Tree: u_desc.u_ram.u_macro clocked at 278.0 ps, 38.7 ps ahead of clkbuf_leaf_88_clk_core (22 registers at 316.7 ps)
   Tree: u_hold.u_pair2.u_low.u_macro clocked at 167.3 ps, 138.3 ps ahead of clkbuf_leaf_298_clk_core (11 registers at 305.6 ps)

As in release 1.5, the rule does not bound how high in the tree the chosen net lies.

The four layouts
----------------

With those two changes every part reached its final DEF. The figures are the flow's own extraction (setup at
SS, hold at FF) after each part's last stage; the sign-off figures are in ``runs/release-2.rst``.

================================ ============ ============ ============ ============
Figure                           1.1 GHz      1.2 GHz      compact      compact 1.2
================================ ============ ============ ============ ============
Setup WNS at SS                  +33.8 ps     +21.0 ps     +38.3 ps     +25.0 ps
Hold WNS at FF                   +11.1 ps     +10.8 ps     +9.1 ps      +8.6 ps
Global route, edges over adj.    77           11           573          149
Detailed route violations        0            0            0            0
Vt swap, SLVT to LVT             none         7,783        none         11,234
Hold ECO buffers                 543          595          410          420
Design area                      24,390 um2   24,517 um2   24,455 um2   24,715 um2
================================ ============ ============ ============ ============

The grade's swap took its cells' leakage at SS from 1.547 to 1.057 mW on the flow's extraction (setup WNS
+43.7 to +25.3 ps), and the compact part's at 1.2 GHz from 1.940 to 1.141 mW (+41.8 to +25.0 ps). The
ECOs left 3 to 54 hold ends under their 12 ps aim at FF on the ECO's own estimate (54 for the compact part at
1.2 GHz, 20 for the compact derivative); sign-off's extraction judges the goal of +10 ps.
