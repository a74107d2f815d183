Run 36: the four released parts rebuilt after the file titles
=============================================================

Commits 18bba25 and 3b099fb rewrote the opening comments of the flow's scripts and settings: the compact
parts' pin, SRAM and pin-check scripts (``flow/pins_compact.tcl``, ``flow/macro_place_compact.tcl``,
``flow/check_pins.tcl``, ``flow/pins_release.tcl``), their layout settings (``flow/compact.mk``,
``flow/compact1200.mk``), the ECO, report and repair scripts, and the shared sign-off settings. A changed flow
file reruns its stage, so every released part was built again from a clean checkout of 3b099fb, in a build
folder of its own, and signed off with its own target:

- the four layouts side by side, four threads each (``make -j 4 release-check grade-check compact-check
  compact-check-1200``): 18 minutes 19 seconds, beside this session's DRC runs (run 37);
- ``make signoff`` and ``make signoff-compact-1200`` side by side, sign-off at eight jobs each: 41 minutes
  2 seconds and 40 minutes 23 seconds;
- then ``make signoff-1200`` and ``make signoff-compact`` side by side: 36 minutes 5 seconds and 33 minutes
  25 seconds. The whole chain took 95 minutes 26 seconds.

Every DEF matched its release's manifest, each time that a target checked it::

   sha256sum --strict --check release/1.1/layout.sha256
   build/flow/final.def: OK
   build/eco/final.def: OK
   sha256sum --strict --check release/1.2/layout.sha256
   build/grade1200/flow/final.def: OK
   build/grade1200/eco/final.def: OK
   sha256sum --strict --check release/1.3/layout.sha256
   build/compact/flow/final.def: OK
   build/compact/eco/final.def: OK
   sha256sum --strict --check release/1.4/layout.sha256
   build/compact1200/flow/final.def: OK
   build/compact1200/eco/final.def: OK

Each target's sign-off run passed, with its views rebuilt equal to the committed ones and its figures equal
to the recorded ones::

   SIGNOFF PASS pollux_pfe: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pollux_pfe_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pollux_pfe_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pollux_pfe_compact_1200: 31 passed; not applicable: antenna, levels, faults

=========================== ======== ========= ====== ============== ======== ======= ========
Part                        Setup SS Hold      Frozen Drop VDD / VSS Power    Rebuilt Record
=========================== ======== ========= ====== ============== ======== ======= ========
``pollux_pfe``              +50.6 ps +11.94 ps 7 of 7 1.77 / 2.28 %  89.25 mW 6 of 6  20 of 20
``pollux_pfe_1200``         +46.1 ps +11.54 ps 4 of 4 1.88 / 2.39 %  97.48 mW 6 of 6  20 of 20
``pollux_pfe_compact``      +42.0 ps +11.52 ps 2 of 2 1.59 / 2.51 %  89.09 mW 6 of 6  20 of 20
``pollux_pfe_compact_1200`` +40.3 ps +11.96 ps 4 of 4 2.04 / 2.62 %  98.51 mW 6 of 6  20 of 20
=========================== ======== ========= ====== ============== ======== ======= ========

The project's own checks of each target (risk paths, floorplan, scan, Vt and withdrawn-macro checks, the scan
shift simulation through every chain and the four-state reset simulation of the final netlist) passed as well.
``make power-classes`` and its three other forms then read the four runs' power by cell class in the same
checkout brought to f052a14, which changes no flow input (7 minutes 56 seconds for the four), and gave the
table of *Pollux-PFE integration*, *Power*. The script checks that the classes add up to sign-off's total,
that the run read the layout's DEF, and that the clock-tree class is every buffer on the clock nets. It was
seen failing on a report with a missing column (``tests/cases/power_missing_column``)::

   Power classes: reading tests/cases/power_missing_column/power/instances.tsv
   FAIL: tests/cases/power_missing_column/power/instances.tsv: no column switching_w in the header (instance cell internal_w leakage_w total_w)

Nothing was left unchecked that the targets run. The pictures were not drawn again, since the layouts are the
same files.
