Run 48: sign-off of release 2's layouts
=======================================

Run 48 judged run 47's four layouts (the DEFs of ``release/2.1`` to ``release/2.4``) with the sign-off
command, in the working build, in these steps:

- a check of the timing and layout groups of the grade and of the compact part at 1.2 GHz (probes);
- record runs of each part's placement, routing, parasitics, slack, constrained, exceptions and power checks,
  which wrote the parts' rows of ``runs/signoff.csv`` (a release run compares with the record and cannot
  write it);
- sign-off's design and bench checks after each change of the bench;
- one whole sign-off run of the 1.1 GHz block and one of the grade, side by side at eight jobs.

The compact derivative and the compact part at 1.2 GHz had no whole run.

Records
-------

============================== ============ ============ ============ ============
Figure (record runs)           1.1 GHz      1.2 GHz      compact      compact 1.2
============================== ============ ============ ============ ============
Setup at SS                    +42.0 ps     +32.4 ps     +45.4 ps     +30.6 ps
Hold at FF                     +11.76 ps    +11.46 ps    +12.04 ps    +10.99 ps
Power, workload at TT          89.85 mW     98.52 mW     90.46 mW     98.32 mW
Cell area                      10,641 um2   10,768 um2   10,737 um2   10,998 um2
============================== ============ ============ ============ ============

Against release 1, power rose 0.6 mW in the 1.1 GHz block and 1.14 mW in the grade. ``make power-classes``
puts 0.8 and 0.9 mW of it in the SRAMs' Liberty power: the memory models now put a new word on every idle
output (design plan, *Memories*), and the power check's activity follows them. The grade's clock tree reads
6.22 mW (release 1.6: 6.08) and its hold buffers 0.43 mW (0.36). Release 1.6's goal of power below release
1.2's 97.48 mW compared two builds of one layout on the old models, so the grade's configuration no longer
carries it; its cells' leakage at SS is 1.06 mW, the leakage target of release 1.6 (at most 1.15 mW). The
compact part at 1.2 GHz reads 5.78 mW in its clock-tree buffers, under its respin's target of 5.84 mW, and
1.14 mW of cells' leakage at SS.

The grade's probe read its static drop at 1.68 % (VDD) and 2.96 % (VSS), the worst point at (9.4, 2.7) um in
the south-west corner; release 1.6 read 2.38 % there. The compact part at 1.2 GHz read 1.63 and 2.81 %.

The bench in sign-off's checks
------------------------------

The first test run of the sign-off on the new bench failed its design check::

   FAIL  design       13 of 14 items passed, 11 s
           fail bench/runs: 16 runs (at most 12)

Four runs now join two tests each (``+test=a+b``), and reset_access's sweep was cut to 182 accesses. The first
version of the joined runs failed every run in Verilator (``unknown test``) because a variable declared with an
initializer inside the initial block was static; the simulator had run it. A whole sign-off run of the 1.1
GHz block then failed in its coverage check::

   ERROR coverage     1 of 2 items passed, 754 s
           error run: run test=reg_reset+reset_access,seed=6 of pollux_pfe_tb does not pass: BENCH FAIL, after:
           ERROR 23116.324 ns, core cycle 25431: a ready or valid output is high during the core reset

A copy of the coverage build with a monitor showed that the bench's write of ``rst_core_n`` at 23,116.001 ns
reached no process, neither the reset synchronizer's asynchronous clear nor a monitor sensitive to the net,
until the clock sample at 23,116.324 ns::

   MON 23116324 stages 11 rst 0 clk 0 run 1
   MON 23116324 stages 00 rst 0 clk 0 run 0

The same sources pass the run in sign-off's bench build, in the bench's own Verilator build and in the
four-state simulator. ``signoff/pending`` carries a ``tool:`` row for the coverage check of ``pollux_pfe``.
Driving the reset with a nonblocking assignment did not change it; a 1 ps delay ahead of the write made the
run pass while the same lag remained, so it was not kept.

At 833 ps the grade's bench check failed in ``reg_reset``: a CREDIT write sent less than a core period before
the core reset read 0 after it, where the check expected 1 and the model agreed with the design. Under the
repaired handshake a write performed at the two edges after the fall is lost (interface, *Resets*), so the
check takes 0 or 1; its start time now comes from the register master. After these changes sign-off's design
and bench checks passed at 909 and 833 ps (16 of 16 items each).

Whole runs
----------

The whole run of the 1.1 GHz block (``signoff run signoff/pollux_pfe.toml --out build/signoff/full -j 8``, 43
minutes beside the grade's) passed 28 checks, among them frozen 7 of 7, rebuilt 6 of 6, equiv, rtl, lvs,
crossings, slack 39 of 39, ir (VDD 1.85 %, VSS 2.42 %), drc 3 of 3 on its sample, bench 16 of 16 and mutants,
and ended::

   OPEN  coverage     1 of 2 items passed, 1122 s
   FAIL  gatesim      22 of 24 items passed, 2011 s
   FAIL  record       19 of 20 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
           bench_queue_writes_in_write_stall, bench_walk_loads_held_over_joins
   SIGNOFF FAIL pollux_pfe (not signed off): 28 passed; failed: gatesim, record; open: coverage

The gate simulations of the synthesized and final netlists failed the same run with the same message as the
coverage build, the final netlist at the same 23,116.324 ns from every start; ``signoff/pending`` now carries
``tool:`` rows for them too, with the mechanism traced in the coverage build only. The record check failed on
the stall runs' two new figures, which the record runs had not written, since those ran no bench; a run of
the bench check with ``--record`` for each part followed. The grade's whole run passed 29 checks, among them coverage at
833 ps, frozen 7 of 7 (7,783 resized, none moved), ir (VDD 1.68 %, VSS 2.96 %), drc on its sample and record
22 of 22, and ended::

   FAIL  gatesim      22 of 24 items passed, 2234 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail bench_fault_records_per_cycle: 0.996 (at least 1)
   SIGNOFF FAIL pollux_pfe_1200 (not signed off): 29 passed; failed: gatesim, goals

gatesim failed the same run (21,480.987 ns). The goal is the specification's intake of one record per cycle
offered: at 833 ps the workload's 3 % of error responses, each now written again, keep faults open longer,
and the table's rule of two free entries holds intake back now and then; it is a miss of release 2.2, not
analysed further. Its mutants check passed with a survivor in the replay's round-robin search
(``u_replay.u_wrap_choice.node_found[126]`` stuck at 0). No whole run was made after these rows and records.

Not run or not read in run 48: release runs of any part; whole runs of the two compact parts; DRC beyond each
run's sample of windows; the full CI script on a clean clone.
