Run 46: the four parts rebuilt from a clean checkout with release 1.6
=====================================================================

The swap stage's make file and script changed for every part that has one, and the grade's ECO now starts
from the swap. So the four parts were built from a clean checkout of 2eec07b in a build folder of their own
and signed off with their own targets, as in run 42:

- the four layouts with their manifest checks, side by side at four threads each: 31 minutes 24 seconds (the
  grade's swap and ECO and the compact part's swap and ECO ran last, with sign-off's extraction for each ECO);
- ``make signoff-1200`` and ``make signoff-compact-1200`` side by side, sign-off at eight jobs each: 66 minutes
  10 seconds and 68 minutes 4 seconds, views and the project's checks included;
- then ``make signoff`` beside the grade's release run: 54 minutes 14 seconds, and the release run 49 minutes (``runs/release-1.6.rst``);
- then ``make signoff-compact``, started once the release run had ended, beside the tail of ``make signoff`` and
  beside CI on a clean clone of e981c8d: 54 minutes 32 seconds.

The whole chain took 3 hours 24 minutes, longer than run 42's 89 minutes because each phase ran beside
another run and the grade's layout now includes its swap and a second extraction for its ECO.

Every DEF matched its release's manifest, and the grade's flow DEF matched release 1.2's too::

   build/flow/final.def: OK
   build/eco/final.def: OK
   build/grade1200/flow/final.def: OK
   build/grade1200/flow/final.def: OK
   build/grade1200/swap/final.def: OK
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

The grade's run read run 45's figures: setup +29.0 ps at SS, hold +11.54 ps at FF, the drop 1.87/2.38 %,
power 97.38 mW, ``frozen`` 7 of 7 against release 1.2's flow DEF (476 cells added, 5,256 resized, 0 moved),
``goals`` 10 of 10, ``rebuilt`` 6 of 6 on release 1.6's views and ``record`` 20 of 20 on the renewed row. The
other parts read their released figures: setup +50.6, +42.0 and +28.9 ps, hold +11.94, +11.52 and +11.76 ps,
the drop 1.77/2.28, 1.59/2.51 and 2.05/2.59 % (VDD/VSS), power 89.25, 89.09 and 97.83 mW, with ``rebuilt`` 6
of 6 and ``record`` 20 of 20 for each. The project's own checks of each target, with the scan shift and
four-state reset simulations of the final netlist, passed; the Vt check read SLVT on 2.7 % of 58,815
instances for the grade and 3.3 % of 60,413 for the compact part at 1.2 GHz.

Notes of the runs: ``rtl`` left 888 (grade) and 958 (compact part at 1.2 GHz) of 51,048 compare points to
random runs; the deck ran on 101 of the grade's 504 windows and 80 of the compact die's 400; the SRAMs are
black boxes with typical-only views.
