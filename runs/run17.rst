Run 17: the first sign-off from a clean checkout
=================================================

Run 17 is ``make signoff`` on a clean clone of commit ffdbb30 (the RTL with both candidates fixed) with an
empty ``build/``, at four threads for the flow and eight for sign-off. The outline was given as fixed die and
core areas for the first time, so the die stayed at the frozen 172.922 x 274.275 um though the netlist had
grown. The first attempt reached GDS, the views and the project checks in about 6 minutes, and then could not
write the sign-off log, because a clean checkout has no ``build/signoff``::

   /bin/bash: line 1: build/signoff/full.log: No such file or directory

Commit fcf8234 creates the folder, and the same clone, pulled to it, reran from the views on (the flow's
stages were unchanged) in 38 minutes. Sign-off failed on one item only, the pending row of run 16, because
nothing failed under it any more::

   PASS  goals        5 of 5 items passed, 0 s
   FAIL  electrical   13 of 14 items passed, 887 s
           fail pending/port_buffers: nothing fails under the pending row pollux_pfe:electrical:port_buffers: remove the row
   SIGNOFF FAIL pollux_pfe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every port had its buffer in this build (``port_buffers pass 0 ports meet logic``), so run 16's loss depended
on the netlist; run 18 found the cause. The project checks passed: floorplan and scan targets (starting
utilization 47.99 %, aspect ratio 1.599), 1,078 of 2,702 M7 tracks free from edge to edge (39.9 %), SLVT on
4.2 % of 61,165 instances, the scan shift through all eight chains and the reset test.

============================ ================ ================
Figure                       Run 15           Run 17
============================ ================ ================
Setup slack                  +46.4 ps         +63.2 ps
Hold slack                   +10.0 ps         +7.5 ps
Static drop, VDD and VSS     1.73 %, 2.04 %   1.52 %, 2.17 %
Die area                     47,428 um2       47,428 um2
Synthesized cells            48,484           48,363
Power                        90.0 mW          89.7 mW
Hold buffers in the layout   not counted      6,051
============================ ================ ================

The mutants check took 29 minutes of the run. Its two survivors were those of run 15.
