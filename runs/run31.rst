Run 31: release 1.3's compact derivative timed at 833 ps
========================================================

Before any layout of the compact derivative at 1.2 GHz, ``pollux_pfe_compact_1200``, release 1.3's compact
layout (run 30's, the DEFs of release 1.3's manifest) was timed with the new part's configuration, that is the
1.2 GHz grade's constraints at 833 ps, to list what the part has to close (design plan, *Compact derivative
at 1.2 GHz*, and the design review's D1). The run is sign-off's timing group, from commit a58bdfa with the
part's configuration file as committed in 290ae91::

   signoff run signoff/pollux_pfe_compact_1200.toml --only timing -D layout=build/compact/eco \
     --out build/compact1200/release13_at833 -j 8

It took 24 minutes 41 seconds. Sign-off extracted the layout afresh, and its ``sdc`` check found the grade's
budgets (21 of 21). Only setup at SS in the functional mode failed::

   FAIL  slack        38 of 39 items passed, 318 s
           fail setup/func/SS: -0.033993 ns (at least 0), u_regs.pending_event[0]$_SDFF_PP0_/QN to
           u_regs.counter[31]$_SDFF_PP0_/D; 216 of 34617 endpoints miss, by 1.092 ns in all
   PASS  clocks       16 of 16 items passed, 1479 s
   PASS  sdc          21 of 21 items passed, 1480 s
   figures: period_ns=0.833 setup_slack_ns=-0.033993 hold_slack_ns=0.01152 ...

Classes
-------

``scripts/setup_classes.py`` sorted the endpoints of this run and of run 30 (the same layout at 909 ps) by
path class. Every endpoint within 76 ps of failing at 909 ps (``--margin 0.076`` on run 30), with the same
class's worst at 833 ps:

=================================== ======= ========== ========= =========================================
Class                               Ends    909 ps     833 ps    Worst end at 833 ps
=================================== ======= ========== ========= =========================================
core to core, ``u_regs``            2       +42.0      -34.0     ``u_regs.counter[31]``
core to core, ``u_rx``              8       +56.0      -20.0     ``u_rx.candidate_q[1]``
core to core, ``u_fault``           13      +58.3      -17.7     ``u_fault.candidate_index[4]``
``u_replay`` to ``u_slots``         169     +58.8      -17.2     ``u_slots.g_slot[196].u_head_gate`` enable
core to core, ``u_desc``            16      +64.9      -11.1     ``u_desc.credits_q[2]``
input, ``sch_``/``rsp_``            1       +67.0      (+5.6)    ``u_fault.release_pending``, whose worst
                                                                 path at 833 ps is a ``u_fault`` path
SRAM input, ``u_qps``               3       +69.9      -6.1      ``u_qps.u_ram`` ``addr_in[3]``
input, ``rx_``/``rpl_``             12      +69.5      +23.5
``u_qps`` to ``u_slots``            4       +71.1      -4.9      ``u_slots.epoch_q[269]``
``u_rx`` to ``u_slots``             1       +71.5      -4.5      ``u_slots.g_slot[165].u_head_gate`` enable
=================================== ======= ========== ========= =========================================

The sign-off timing facts hold the worst path of each endpoint, so the ``sch_ready`` path into
``u_fault.release_pending`` is hidden at 833 ps behind a core path to the same end (+5.6 ps); its budget
loses 43 ps, which leaves it about +24 ps. TT, FF and the shift mode have no failing endpoint (worst +140.9,
+195.6 and +4,525.5 ps). Hold at FF is +11.5 ps, as at 909 ps.

The QP-state SRAM inputs (D1) are the F3 slot register driving the SRAM's address: +69.9 ps at 909 ps against
release 1.1's +106.1 ps, so the SRAM's move onto the third column cost them 36 ps, and at 833 ps they miss by
6.1 ps, less than the four classes that the 1.2 GHz grade closed.

With ``--margin 0.2``, the classes between the failing ones and the SRAM inputs of the hold buffer, at 833 ps:
``u_resume`` to ``u_slots`` +5.6, ``u_slots`` to ``u_replay`` +6.7, ``u_replay`` +14.8, ``u_replay`` to
``u_rx`` +16.3, ``u_replay`` to ``u_regs`` +18.4, ``u_desc`` to ``u_regs`` +34.8, the register-port crossing
bound +36.7, the pair-select read (``u_hold`` to ``u_replay``) +45.6, ``u_qps`` to ``u_fault`` +50.2 and the
hold buffer's SRAM inputs +75.6 ps.

What it decided
---------------

No class is set by the floorplan alone: the worst is the counters' increment, which the grade closed by
synthesis at 833 ps, and the rest are one to three levels short over five unit pairs. The part's plan is the
grade's netlist with LVT and SLVT repair in the compact's floorplan (design plan, *Compact derivative at
1.2 GHz*, Plan); run 32 is its first layout.
