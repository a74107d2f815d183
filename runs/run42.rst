Run 42: the four parts rebuilt from a clean checkout with release 1.5
=====================================================================

The flow files changed for every part in this release: the builder's options moved into per-part variables
(``tools/tools.mk``, in every stage's hash), the SRAM clock step gained its rule setting (``flow/cts.tcl``,
``flow/cts.mk``), the tree report became a stage, and the hold ECO's make file gained the swap stage. So the
four parts were built from a clean checkout of 2e5f453 in a build folder of their own and signed off with
their own targets, as in run 38:

- the four layouts with their manifest checks, side by side at four threads each: 15 minutes 6 seconds;
- ``make signoff`` and ``make signoff-compact-1200`` side by side, sign-off at eight jobs each: 31 minutes
  26 seconds and 34 minutes 4 seconds;
- then ``make signoff-1200`` and ``make signoff-compact`` side by side: 40 minutes 16 seconds and 36 minutes
  52 seconds. The whole chain took 89 minutes 26 seconds.

Every DEF matched its release's manifest, the three of release 1.5 included::

   build/flow/final.def: OK
   build/eco/final.def: OK
   build/grade1200/flow/final.def: OK
   build/grade1200/eco/final.def: OK
   build/compact/flow/final.def: OK
   build/compact/eco/final.def: OK
   build/compact1200/flow/final.def: OK
   build/compact1200/swap/final.def: OK
   build/compact1200/eco/final.def: OK

Each sign-off run passed::

   SIGNOFF PASS pollux_pfe: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pollux_pfe_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pollux_pfe_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pollux_pfe_compact_1200: 31 passed; not applicable: antenna, levels, faults

The released parts' figures are run 38's: setup +50.6, +46.1 and +42.0 ps at SS, hold +11.94, +11.54 and
+11.52 ps, the drop 1.77/2.28, 1.88/2.39 and 1.59/2.51 % (VDD/VSS), power 89.25, 97.48 and 89.09 mW, and
``rebuilt`` 6 of 6 and ``record`` 20 of 20 for each. The compact part at 1.2 GHz read run 41's figures
(+28.9 ps, +11.76 ps, 2.05/2.59 %, 97.83 mW) with ``rebuilt`` 6 of 6 on release 1.5's views, ``frozen`` 4 of 4
against release 1.3's compact layout and ``record`` 20 of 20. The project's own checks of each target, with the
scan shift and four-state reset simulations of the final netlist, passed; the Vt check read SLVT on 3.3 % of
the part's 60,413 instances.

The tree report ran on every part (``make tree``). It lists the SRAM of the 1.2 GHz grade that the released
rule clocks 3.4 ps after its neighbours on estimates, and stops nothing there, since the released parts only
report::

   Tree: 1 SRAM clocked no earlier than the leaf of the registers around it; see build/grade1200/flow/cts.tree.txt

The part's tree stage log shows its buffer list, BUFx8 and BUFx12, with the clustering options and the builder's
own options after them, unchanged (``tools/README.rst``).

A first release run of the part, started beside the second pair of sign-off runs and CI, was killed by the
kernel when the machine ran out of memory (exit 137 after 13 minutes, ``Out of memory: Killed process ...
(python3)``); CI was stopped with it. Two sign-off runs side by side take up to about 40 of the machine's 47 GB.
The release run was then made alone on the same build, beside CI (*Release 1.5*).

After the release run, two more draws of sign-off's DRC sample on the part's layout (``make drc-samples``,
``--seed 2`` and ``--seed 3``, each in its own folder) passed, and the three samples read 178 distinct windows of
the die's 400 (``make drc-windows``); 222 windows were read by none::

   pollux_pfe_compact_1200: 3 samples read 178 distinct windows of 400; 222 windows read by none
