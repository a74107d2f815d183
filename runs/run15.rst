Run 15: sign-off of the frozen RTL
==================================

Run 15 took the commit that froze the RTL for layout (four-bit marker epoch, FT_ENTRIES = 24) through the
flow with the grid of run 11's record, and then through ``make signoff``. The feed points were written
from this layout's DEF before the sign-off run. The flow's own extracted report read setup +40.0 ps at the
slow corner and hold +10.0 ps at the fast one, with no detailed route violation.

The checks that had failed on run 9 all passed::

   PASS  structure    7 of 7 items passed, 46 s
   PASS  slack        39 of 39 items passed, 245 s
   PASS  bench        16 of 16 items passed, 674 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1128 s

Crossings passed on the reset too, now that the scan bypass of the reset synchronizer is built from kit
cells, so the only failure in that group was the stale pending row::

   fail pending/reset/rst_core_n: nothing fails under the pending row pollux_pfe:crossings:reset/rst_core_n: remove the row

That row and both drop rows have been removed from the pending list.

============================ ================ ================
Figure                       Run 9            Run 15
============================ ================ ================
VDD drop, worst              40.1 mV (5.7 %)  12.1 mV (1.7 %)
VSS drop, worst              63.2 mV (9.0 %)  14.3 mV (2.0 %)
VDD and VSS drop, median     17, 21 mV        1.9, 2.0 mV
drc V7.M7.EN.1 markers       22               0
============================ ================ ================

The worst VSS drop is now in the south-west corner's port-buffer rows (9.1, 2.7 um), and the worst VDD drop
is at an output buffer by the north edge (136.1, 251.4 um).

The sign-off run that was under way when this record was first written was stopped before its timing
checks ended. It was run again on the same database, with the constraints of the next commit, in which
the reset-to-register-output bound is dropped because the early run found that it matched no path any
more (the kit-cell bypass blocks the port's direct path). That run gave the verdict::

   PASS  slack        39 of 39 items passed, 289 s
   PASS  exceptions   3 of 3 items passed, 1271 s
   PASS  clocks       16 of 16 items passed, 1271 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pollux_pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup slack +46.4 ps, hold slack +10.0 ps, 61,270 placed cells, static drop 2.04 %, 90.0 mW.
The project checks were not run on this database: the next ``make`` rebuilt the layout from the tree stage
on, because the constraints had changed, and that layout is run 16.
