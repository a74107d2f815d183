Release 1.4
===========

Release 1.4 holds the three parts of release 1.3, unchanged, and the compact derivative at 1.2 GHz,
``pollux_pfe_compact_1200``.

The parts of release 1.3
------------------------

- The 1.1 GHz block: both DEFs match ``release/1.1/layout.sha256`` (run 34's checkout). Release 1.1's release
  run stands.
- The 1.2 GHz grade: its flow ran again from the floorplan after its pin script's error message changed, and
  both DEFs matched ``release/1.2/layout.sha256`` (run 34's checkout). Release 1.2's release run stands.
- The compact derivative: its views are now committed in ``release/1.3``. Run 34 (``make signoff-compact``)
  rebuilt both DEFs to ``release/1.3/layout.sha256`` and gave SIGNOFF PASS with ``rebuilt`` 6 of 6 and
  ``record`` 20 of 20, the feed points now in ``signoff/pollux_pfe_compact.feed.toml``. Release 1.3's release
  run stands.

The compact derivative at 1.2 GHz
---------------------------------

The part is the layout of runs 32, 33 and 35 (the same DEF, sha256 ``d5eaacac89dd...``, pinned with the
flow's DEF before the hold ECO in ``release/1.4/layout.sha256``). The release run judged it in run 33's clean
checkout, brought to commit f1462dd (which adds only run 35's record rows to run 33's tree; the layout's
stamps stayed current)::

   signoff run signoff/pollux_pfe_compact_1200.toml --release --out build/compact1200/signoff/release -j 8

   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  frozen       4 of 4 items passed, 211 s
   PASS  slack        39 of 39 items passed, 386 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe_compact_1200: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run (``"release": true``, no check left out); it took 33 minutes 33
seconds at eight jobs, alone on the machine for most of it. The pending list is empty, so nothing was
excused. The frozen check found no change of ports, pins, pin order or outline against release 1.3's
compact layout (``build/compact/eco/final.def``, rebuilt to release 1.3's manifest in run 33); setup kept
+40.3 ps at SS at 833 ps (the worst end ``rpl_tready`` into the replay FIFO) and hold +11.96 ps at FF against
the goal of +10 ps; the die-area goal read 37,867 um2 against at most 37,943; the drop read 2.04 % (VDD) and
2.62 % (VSS) against 3 %; ``rebuilt`` found release 1.4's committed pin placement, pin order and abstract
equal to the rebuilt views and no Liberty entry differing; ``record`` found all 20 figures as runs 32 and 35
wrote them. The three checks that do not apply: the kit has no antenna rules, the block has no hardened
partition, and no project-specific fault is listed.

The run's notes: the ``rtl`` check leaves 877 of 51,048 compare points to 20,000 random cycles (the
project's equivalence run, ``make PART=compact SPEED_GRADE=1200 equiv``, proves the placed netlist equal to
the RTL with a checked certificate), the deck ran on 80 of the die's 400 windows, the SRAMs are black boxes
with typical-only views so power, drop and their paths are estimates, and one mutant (bit 27 of a counter)
survives within the bars.

Views
-----

``make handoff-compact-1200`` built the views into ``build/compact1200/eco/handoff`` within run 32's and run
33's sign-off targets; ``release/1.4`` holds the pin placement, pin order, abstract and three Liberty models,
each with the banner of that target. ``make handoff-readings-compact-1200`` on run 32's views: pin order
equal to release 1.1's on every edge (1,511 pins) and, line for line under the banner, to release 1.3's
committed pin placement and pin order; 28 VDD and 27 VSS M9 straps as in release 1.3; 927 of 2,417 M7
tracks free from edge to edge, all 806 kept tracks free; ``clk_core`` mean register arrival 306.3 ps (SS),
232.4 ps (TT), 189.5 ps (FF). *Pollux-PFE integration*, section *Compact derivative at 1.2 GHz*, has the
margins per interface.
