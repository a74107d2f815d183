Run 35: the compact derivative at 1.2 GHz, whole record run
===========================================================

Run 33 failed only ``record``, on six figures that run 32's record had not written (``make
record-compact-1200`` then ran only the timing and layout groups). The part's first whole record was written
by a sign-off run with ``--record`` on the same layout in the main checkout (run 32's build, the DEFs of
release 1.4's manifest), from commit 5382c83 at eight jobs, 25 minutes 59 seconds, beside CI::

   signoff run signoff/pollux_pfe_compact_1200.toml --record --out build/compact1200/signoff/record_full -j 8

   PASS  rebuilt      6 of 6 items passed
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  mutants      2 of 2 items passed, 1502 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pollux_pfe_compact_1200: 30 passed; not applicable: antenna, levels, faults, record

It added ``bench_cycles`` (25,562), the intake and record rates (1 and 1), ``bench_port_mismatches`` (0),
``bench_replay_latency_cycles`` (2) and ``synth_cells`` (49,542) to the part's rows and left the twelve
figures of run 32 as they were (commit f1462dd). The mutants check reports the same survivor as the other
parts (``u_regs.counter[123]``, bit 27 of 32, stuck at 0).
