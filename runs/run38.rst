Run 38: the four released parts rebuilt after the tree builder's options moved
===============================================================================

Reading the flow's scripts for their titles (run 36) showed two places where the layout's own settings held
options that the place-and-route tool has and OpenROAD has not: the clock tree settings (``CTS_ARGS`` in
``flow/cts.mk``) ended with the builder's options for buffers alone, the sink slew and the skew bound, and
the stage reports (``flow/report_stage.tcl``) extracted with the tool's option for timing. Commits 1b6a8c6
and a40b7fa moved both into ``tools/`` (``CTS_BUILDER_ARGS``, which the flow's make passes to the stock flow,
and ``tools/extract_timing.tcl``). The tree's options stay the same, with the builder's own after the
clustering options, as the clock tree stage's log shows (the line is quoted in ``tools/README.rst``).

``tools/tools.mk`` is in every stage's content hash, so every stage of every part ran again. As in run 36, the
four parts were built from a clean checkout of a40b7fa in a build folder of their own and signed off with their
own targets:

- the four layouts side by side, four threads each: 14 minutes 49 seconds;
- ``make signoff`` and ``make signoff-compact-1200`` side by side, sign-off at eight jobs each: 38 minutes
  3 seconds and 41 minutes 12 seconds;
- then ``make signoff-1200`` and ``make signoff-compact`` side by side: 43 minutes 56 seconds and 39 minutes
  28 seconds. The whole chain took 99 minutes 57 seconds.

Every DEF matched its release's manifest (``release/1.1`` to ``release/1.4``, ``layout.sha256``, both DEFs
``OK`` each time that a target checked them), and each sign-off run passed::

   SIGNOFF PASS pollux_pfe: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pollux_pfe_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pollux_pfe_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pollux_pfe_compact_1200: 31 passed; not applicable: antenna, levels, faults

Every figure was run 36's: setup +50.6, +46.1, +42.0 and +40.3 ps at SS, hold +11.94, +11.54, +11.52 and
+11.96 ps, the drop 1.77/2.28, 1.88/2.39, 1.59/2.51 and 2.04/2.62 % (VDD/VSS), power 89.25, 97.48, 89.09 and
98.51 mW, ``rebuilt`` 6 of 6 and ``record`` 20 of 20 for each part. The project's own checks of each target,
with the scan shift and four-state reset simulations of the final netlist, passed. The power table of
*Pollux-PFE integration* and the DRC counts of run 37 stand, since the layouts are the same files.
