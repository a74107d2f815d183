Run 49: the core-reset failure, the grade's intake, and sign-off of release 2
=============================================================================

Run 49 traced the failure that run 48's gate simulations and coverage build shared, read the grade's
intake figure, answered the mutant that survived in the grade's run, and then gave each of the four parts a
whole sign-off run and a release run on release 2's layouts (run 47), in the working build at commit
c51df56 and later. No layout changed, so the pictures of run 47 (``layout_release21.png`` to
``layout_release24.png``) show the layouts that were signed off.

The core reset in the gate simulations
--------------------------------------

A copy of sign-off's gate-simulation build of the 1.1 GHz block's final netlist, with a monitor on
``rst_core_n``, the two flip-flops of ``u_core_reset`` (``st0``, ``st1``), the synchronizer's output
(``out_n``) and the ten ready and valid outputs, repeated run ``test=reg_reset+reset_access,seed=6`` from
seed 1::

   MON 23115.870 rst=1 clk=0 n_so25=1 st0=1 st1=1 out_n=1 | flt=1 rx=1 db=1 rq=0 rv=0 sch=0 rsp=0 aw=0 w=0 b=0
   ERROR 23116.324 ns, core cycle 25431: a ready or valid output is high during the core reset
   MON 23116.324 rst=0 clk=0 n_so25=0 st0=1 st1=1 out_n=1 | flt=1 rx=1 db=1 rq=0 rv=0 sch=0 rsp=0 aw=0 w=0 b=0
   MON 23116.324 rst=0 clk=0 n_so25=0 st0=0 st1=0 out_n=0 | flt=0 rx=0 db=0 rq=0 rv=0 sch=0 rsp=0 aw=0 w=0 b=0
   MON 23116.325 rst=0 clk=1 n_so25=0 st0=0 st1=0 out_n=0 | flt=0 rx=0 db=0 rq=0 rv=0 sch=0 rsp=0 aw=0 w=0 b=0

The synthesized netlist's build was not traced the same way; it failed the same run and passes it after the
bench's fix, as below. The final netlist behaves as the interface states: in the time step in which ``rst_core_n`` falls, both flip-flops
clear, the synchronizer's output falls and every gated output goes low, before the next ``clk_core`` edge.
The reset did not fall at 23,116.001 ns, as run 48 had read from the bench's own clock, but at 23,116.324 ns,
1 ps before the edge and in the time step of the bench's output sample, which ran first and saw the reset low
with the outputs not yet evaluated. Prints in a copy of the coverage build showed why the bench's guard
against edges let it through::

   OFF 23116.324 now_ps 23116001 core_next 23116325 reg_prev 23112939 reg_next 23116939 near 0

``now_ps()`` returned ``longint'($realtime * 1000.0 + 0.5)``, and Verilator 5.046 evaluates that product on
whole nanoseconds. A module of a few lines outside the design shows it::

   Verilator:  realtime 23116.324, t 23116.324000, t*1000 23116324.000, realtime*1000 23116000.000, time 23116000
   Icarus:     realtime 23116.324, t 23116.324000, t*1000 23116324.000, realtime*1000 23116324.000, time 23116000
   simulator:  realtime 23116.324, t 23116.324000, t*1000 23116324.000, realtime*1000 23116324.000, time 23116000

(``t`` is a real variable assigned from ``$realtime``.) Every Verilator build of the bench therefore read
the time up to 999 ps early: in the guard that keeps every reset off the clock edges, in ``reg_reset``'s check
of an early write and in ``reset_access``'s check of a late reset. Sign-off's bench build passed the run with
the same misread time; the order of its two processes in that time step was not read. The bench now copies
``$realtime`` into a variable before scaling it. No netlist or RTL changed.

With the fix, the run passes in a copy of sign-off's coverage build, and the reset of that run moves out of
the sampled window. The four-state simulator ran ``reg_reset+reset_access`` (seed 6) on the synthesized and
final netlists of the 1.1 GHz block and the grade and on the final netlists of the two compact parts, with
the kit's cell models and without timing: all six end ``BENCH PASS``. The three ``tool:`` rows of
``signoff/pending`` are gone.

The grade's intake
------------------

The workload now prints, for each cycle in which a record was offered and not taken, whether the model had
fewer than two free entries, more than 61 queued descriptors, and queued descriptors without a credit. In
run 48's bench at 833 ps (the bench before the time fix) the grade held 21 records:

=================================== ========
Figure (run 48's bench, 833 ps)     Value
=================================== ========
``fault_records_per_cycle``         0.996
held, fewer than two free entries   21
held, more than 61 descriptors      0
held with descriptors out of credit 12
open entries in those cycles        21.9
acknowledged, walk not ended        1.1
=================================== ========

Every held cycle had fewer than two free entries, which the interface allows, and the model held the same
cycles. The retry of a write answered with an error sets its valids two cycles after the response, as the
interface states, in the model and in the design alike (no port mismatch). The table filled because the
workload's host lets up to 24 faults stay open, returns credits in pairs over the 250 MHz register port, and
acknowledges each fault 30 to 250 cycles after its descriptor. Nothing in the block was repaired.

The time fix moves the workload's reset release, and with it the phase of every register access against the
core clock, so the run plays out differently from there on. Sign-off's workload at 833 ps then held no record
and reads 1.000, at 909 ps too; the bench check's ``--record`` runs wrote these figures for the four parts. The simulator's run of the same workload at
833 ps, which draws other random values, holds 73 records, all for fewer than two free entries (20.0 open and
3.0 acknowledged on average, 53 with descriptors out of credit), and reads 0.984. The goal is met in
sign-off's run, but the workload can fill the table, and the simulator's figure stays listed as a weakness in
the verification plan and the README.

The surviving mutant
--------------------

The grade's run 48 let ``u_replay.u_wrap_choice.node_found[126]`` stuck at 0 survive. Node 126 of the search
that wraps to slot 0 covers slots 252 to 255, and out of reset every choice comes from that search, but no run
replayed one of those slots alone after a higher one. The new test ``wrap_choice`` replays one slot of each
group of four from slot 255 down, each alone; it joins ``qp_order``'s run. In a copy of the RTL with the node
held at 0, the simulator's ``wrap_choice`` failed (35 port mismatches), while ``qp_order``, ``late_packet`` and
``workload`` passed. Sign-off's mutants check now catches it in ``qp_order+wrap_choice``.

Whole runs
----------

Each part's ``make signoff`` target (``signoff-1200``, ``signoff-compact``, ``signoff-compact-1200``) found its
layout equal to its release manifest, wrote its views, ran sign-off's whole run at eight jobs and then the
project's checks (risk paths, floorplan, Vt, withdrawn macro, scan shift through every chain, four-state reset).
The 1.1 GHz block ran beside the grade, then the two compact parts side by side; each took 38 to 46 minutes.
All four ended::

   PASS  gatesim      24 of 24 items passed, 2035 s
   PASS  coverage     3 of 3 items passed, 1278 s
   PASS  mutants      2 of 2 items passed, 2593 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS pollux_pfe: 31 passed; not applicable: antenna, levels, faults

(the lines of the 1.1 GHz block), and every project check passed.

========================================= ============= ============= ============= =============
Figure (whole runs of run 49)             2.1           2.2           2.3           2.4
========================================= ============= ============= ============= =============
Verdict                                   PASS          PASS          PASS          PASS
Setup at SS                               +42.0 ps      +32.4 ps      +45.4 ps      +30.6 ps
Hold at FF                                +11.76 ps     +11.46 ps     +12.04 ps     +10.99 ps
Static drop VDD / VSS                     1.87 / 2.44 % 1.68 / 2.95 % 1.69 / 2.13 % 1.63 / 2.80 %
Power, workload at TT (estimate)          89.89 mW      98.53 mW      90.50 mW      98.33 mW
Records per cycle (workload)              1.000         1.000         1.000         1.000
Gate simulations                          24 of 24      24 of 24      24 of 24      24 of 24
Line and branch coverage                  640, 287      640, 287      640, 287      640, 287
Mutants caught, all / control             30/30, 19/20  30/30, 19/20  30/30, 19/20  30/30, 19/20
========================================= ============= ============= ============= =============

Coverage counts every line and branch (100 %). The one survivor in every part is bit 27 of a counter
(``u_regs.counter[123]``), which no run within the budget reaches. Drops and power moved by up to 0.02
points and 0.04 mW against run 48 with the workload's new activity. The compact derivative's drop, DRC, LVS,
bench, coverage, mutants, gate simulations and equivalence ran on release 2.3 for the first time, and its
worst VSS point lies in the south-west corner at (10.1, 2.7) um.

Release runs
------------

``make signoff-release`` (new in this run, one folder per part beside the whole run's) then ran
``signoff run CONFIG --release`` on each part's layout at commit aa41427, two parts side by side at eight jobs.
With ``signoff/pending`` empty, no row stood open. The 1.1 GHz block's ended::

   PASS  gatesim      24 of 24 items passed, 1992 s
   PASS  mutants      2 of 2 items passed, 2496 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS pollux_pfe: 31 passed; not applicable: antenna, levels, faults

================================ ============ ============ ============ ============
Release run of run 49            2.1          2.2          2.3          2.4
================================ ============ ============ ============ ============
Verdict                          PASS         PASS         PASS         PASS
Checks passed, not applicable    31, 3        31, 3        31, 3        31, 3
Gate simulations                 24 of 24     24 of 24     24 of 24     24 of 24
Setup at SS                      +42.0 ps     +32.4 ps     +45.4 ps     +30.6 ps
Hold at FF                       +11.76 ps    +11.46 ps    +12.04 ps    +10.99 ps
Static drop, worse rail          2.44 %       2.95 %       2.13 %       2.80 %
Time of the slowest check        42 min       42 min       36 min       39 min
================================ ============ ============ ============ ============

The release runs repeat the whole runs' figures value for value. The checks that do not apply: the kit has no
antenna rules, no macro is a hardened block of the project's own, and no ``[[fault]]`` is listed. The DRC
check read a sample of each die's 10 um windows (101 of the 1.1 GHz block's 504); the markers that it found
(36,039 to 46,802 per part) lie in 12 to 15 rules that stock blocks break too, and are not judged. LVS traced the
GDS's metal and vias to the cells' pins, since the kit has no LVS deck.

All four parts of release 2 are signed off. Not run or not read in run 49: DRC beyond each run's sample of
windows; the workload at other seeds in sign-off's build.
