Run 16: rebuild of the frozen RTL after a constraint change
=============================================================

Removing the reset-to-register-output bound from the functional constraints changed their content, so the
next ``make`` rebuilt the layout of the frozen RTL from the clock tree on. The project checks ran on this
layout and passed (floorplan and scan targets, 1,049 of 2,700 M7 tracks free from edge to edge, SLVT on
8.6 % of 61,630 instances, scan shift through all eight chains, no unknown output after reset). Its
whole sign-off run, recorded in ``runs/signoff.csv``, failed on one item::

   FAIL  electrical   12 of 13 items passed, 313 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_awaddr[38], axi_awaddr[54]
   SIGNOFF FAIL pollux_pfe (not signed off): 27 passed; failed: electrical

============================ ================ ================
Figure                       Run 15           Run 16
============================ ================ ================
Setup slack                  +46.4 ps         +45.3 ps
Hold slack                   +10.0 ps         +9.5 ps
Static drop, worst rail      2.04 %           1.79 %
Placed cells                 61,270           61,630
Power                        90.0 mW          89.6 mW
port_buffers                 passed           2 ports
============================ ================ ================

Run 15 had every port buffered. The two AXI address outputs lost their buffers somewhere between the tree
stage and the final database of this rebuild; which repair step removed them has not been read. The item
stands in the pending list. Global-route overflow was not read for this run.

Run 18 read the stage DEFs of this run: the constraint change had in fact started the rebuild at synthesis
(its functional constraints are a synthesis input), and the two buffers were lost during placement, where
timing-driven placement turned them into inverter pairs that the setup repair then folded into AND3 gates.
The fix and its figures are in the record of run 18.
