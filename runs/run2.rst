Run 2: scan paths and hold buffers
==================================

With the reset constraint mended, the functional mode met setup and hold at every corner after the
tree, but the shift mode failed hold at every corner, worst at the typical one::

   Startpoint: scan_in[6] (input port clocked by clk_core)
   Endpoint: u_reg_reset_to_core.first_stage$_DFF_P_
                     213.6  213.6   clock network delay (propagated)
                      33.6  254.8 v input939/Y (BUFx2_ASAP7_75t_L)
                     262.6  262.6   clock network delay (propagated)
                             -21.6   slack (VIOLATED)

The flow repairs on the functional constraints with ``scan_en`` freed, so that the shift paths get
hold repair too. The functional constraints, though, had a false hold path from ``scan_in``, so the
repair never saw these eight ports. They now keep their hold check in the functional mode as well,
with a zero delay on their chain's clock.

Run 2 still put in 8,900 hold buffers, 5,400 of them straight in front of a scan input and most of
the rest in chains of hold buffers behind those. The chains had been stitched by location before the
tree existed, so 11,410 of the 15,493 hops ran between different clock leaves, with up to 77 ps
between their arrivals. After the tree, each chain is now stitched again leaf by leaf
(``flow/scan_reorder.tcl``): it keeps its flops, its ends and the rule that no chain ends on a
synchronizer's first stage, and visits the leaves by nearest neighbour.

========================================= ============ ============
Figure                                    Run 2        Run 4
========================================= ============ ============
hops between clock leaves                 11,410       2,583
hold buffers after the tree               8,875        4,435
shift hold WNS, typical corner            -21.6 ps     +10.8 ps
func setup WNS, slow corner               +15.7 ps     +24.2 ps
========================================= ============ ============

Run 3 stopped in the reorder, because a chain's trace stopped at the first buffer that placement
repair had put on a hop. The trace now follows buffers and inverters. Run 4 reached global routing
with no overflow (17 gcell edges over the adjusted capacity, each with free tracks), and global
routing repair put in another 2,073 hold buffers.
