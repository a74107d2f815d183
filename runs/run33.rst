Run 33: the compact derivative at 1.2 GHz from a clean checkout
===============================================================

``make signoff-compact-1200`` in a fresh clone of commit 36eec83 with an empty build folder, in one go (52
minutes 9 seconds, 04:56 to 05:48 UTC): release 1.3's compact layout and the part's were built side by side at
four threads each, then the part's views, its full sign-off run at eight jobs and the project's checks, beside
run 34 and, for its last minutes, a record run.

Release 1.3 first
-----------------

The prerequisite rebuilt release 1.3 under ``PART=compact SPEED_GRADE=1100`` and checked it, then the part's
own layout against release 1.4's manifest, which 36eec83 had committed from run 32::

   sha256sum --strict --check release/1.3/layout.sha256
   build/compact/flow/final.def: OK
   build/compact/eco/final.def: OK
   sha256sum --strict --check release/1.4/layout.sha256
   build/compact1200/flow/final.def: OK
   build/compact1200/eco/final.def: OK

So the frozen check started from release 1.3's layout as released, and the part rebuilt bit for bit the
layout of run 32. Its floorplan stage and placement compared the pins with release 1.3's committed
placement (1,511 of 1,511 each time).

Sign-off
--------

Every check but ``record`` passed (30 passed, ``rebuilt`` 6 of 6 on release 1.4's committed views; ``antenna``,
``levels`` and ``faults`` not applicable), with the figures of run 32::

   PASS  frozen       4 of 4 items passed
   PASS  ir           2 of 2 items passed, 1246 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       13 of 14 items passed, 0 s
           fail listed: 6 figures are not in runs/signoff.csv (--record writes them): bench_cycles,
           bench_fault_records_per_cycle, bench_intake_beats_per_cycle, bench_port_mismatches,
           bench_replay_latency_cycles and 1 more
   SIGNOFF FAIL pollux_pfe_compact_1200 (not signed off): 30 passed; failed: record

The miss is in the record, not the layout: run 32's rows came from ``make record-compact-1200``, which then ran
only the timing and layout groups and so wrote twelve of the part's eighteen figures. ``make record`` now runs
a whole sign-off for a part's first record (5382c83), and run 35 wrote the missing rows. The other 13 items of
``record`` passed. The project's checks passed (floorplan, withdrawn macro, Vt 20.6 %, scan
shift, reset unknowns), and ``rtl`` left 877 of 51,048 compare points to random cycles, as in run 32.
