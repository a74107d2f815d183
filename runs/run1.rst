Run 1: first clock tree
=======================

The first tree was built with buffers only, sink slew aimed at 60 ps and skew bounded at 30 ps, the
SRAM clock pins taken off before the tree and hung on it after, and repair on the propagated clocks
with a hold margin of 15 ps. Both corners and LVT with SLVT were open to the repair.

Setup failed by 252 ps at the slow corner, on the paths from ``rst_core_n`` to the AXI and replay
outputs::

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: axi_awaddr[6] (output port clocked by clk_core)
                           0.0  366.2 ^ input external delay
                                705.6   data arrival time
                         -455.0  454.0   output external delay
                                -251.6   slack (VIOLATED)

The reset's input delay was set at the mean clock arrival, so after the tree it started 366 ps late,
at the tree's insertion delay, and the crossing bound of one core period lost that time. A reset has
no clock at its source. The constraint now counts the reset's zero delay from the ideal edge, and
the path itself (340 ps) fits the 454 ps left after the output budget.

The repair put in 12,700 hold buffers. Most of them sit on scan shift paths, where a hop between two
flops on different clock leaves needs delay, and a 15 ps margin on top of the 8 ps uncertainty made
nearly every such hop fail. The margin is now 5 ps.

======================== ============ ============
Figure (func, slow)      Run 1        Run 2
======================== ============ ============
setup WNS                -251.6 ps    +15.7 ps
setup TNS                -151,721 ps  0
hold WNS, worst corner   -30.7 ps     +5.2 ps
hold buffers             12,700       9,000
======================== ============ ============

Run 2 then failed hold in the shift mode by 22 ps at the typical corner, from ``scan_in`` to the
first flop of each chain (record of run 2).
