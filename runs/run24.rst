Run 24: the 1.2 GHz grade from a clean checkout
===============================================

Run 24 is ``make signoff-1200`` on a clean clone of commit e8d96db with an empty ``build/`` and an empty
HOME. The target builds release 1.1's layout and the grade's side by side at four threads each, checks
release 1.1's DEFs against their manifest (the grade's frozen check starts from that layout), then builds
the grade's views and runs sign-off on the grade at eight jobs and the project's checks. It took 47 minutes
30 seconds and ended with exit status 0::

   sha256sum --strict --check release/1.1/layout.sha256
   build/flow/final.def: OK
   build/eco/final.def: OK
   PASS  frozen       4 of 4 items passed, 186 s
   PASS  slack        39 of 39 items passed, 336 s
   PASS  sdc          21 of 21 items passed, 1625 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's flow is deterministic at four threads: its ``final.def`` before the ECO and after it have the
same sha256 as run 22's (``ebc94d8316ba...`` and ``cbc93d000107...``), so every figure of run 22 holds for
run 24, and the ``record`` check found all 20 figures within 2 % of the rows that run 22 wrote. The project's
checks passed: floorplan (starting utilization 48.31 %), withdrawn SRAM, Vt (SLVT on 11.7 % of 58,815
instances), the scan shift through all eight chains and the reset check.

``make handoff-1200`` then rebuilt the views in the same checkout in 1 minute 23 seconds at four threads,
on the SPEF of run 24's sign-off; the Liberty models are byte for byte those of run 22's views, which
``make handoff-readings-1200`` read (*Pollux-PFE integration*, *1.2 GHz grade*).

The grade has no ``[[rebuilt]]`` entry, since no view of it was released before this run. Its DRC, as every
run's, read 101 of the 504 windows. Two more runs of the DRC check alone on the same layout, with ``--seed 2``
and ``--seed 3`` (15 minutes each at four jobs), passed (``PASS  drc  3 of 3 items passed``). With run 22's
sample they read 201 distinct windows, which hold 365 of the ECO's 476 hold buffers (214 in run 22's own
sample), counted by the extent of each window's small shapes; the other windows were not read.
