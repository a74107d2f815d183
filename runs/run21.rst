Run 21: release 1.1 timed at 833 ps
===================================

Before the 1.2 GHz grade was built, release 1.1's routed layout was timed with the grade's constraints, to
see which paths the grade has to close and what each needs (design plan, *Speed grade: 1.2 GHz*). The run is
sign-off's timing group on release 1.1's ECO layout with the grade's configuration, from commit 71cee86::

   signoff run signoff/pollux_pfe_1200.toml --only timing -D layout=build/eco --out build/grade1200/release11_at833 -j 8

It took 23 minutes 4 seconds. Sign-off extracted the layout afresh, and its ``sdc`` check found the grade's
budgets as the limits ask (21 of 21), so the constraints of the grade reach sign-off. Only setup at SS in
the functional mode failed::

   FAIL  slack        38 of 39 items passed, 271 s
           fail setup/func/SS: -0.016909 ns (at least 0), u_regs.pending_event[1]$_SDFF_PP0_/QN to u_regs.counter[63]$_SDFF_PP0_/D; 48 of 34617 endpoints miss, by 0.1861 ns in all
   PASS  clocks       16 of 16 items passed, 1382 s
   PASS  sdc          21 of 21 items passed, 1383 s

Classes
-------

``scripts/setup_classes.py --run build/grade1200/release11_at833`` sorts every setup endpoint of the run's
timing facts by path class: inputs and outputs by interface, core-to-core paths by the units at their ends,
SRAM inputs and outputs, the register-port crossing bound (a start and an end in different clocks), and
shift paths. TT, FF and the shift mode have no failing endpoint (worst +130.6, +193.1 and +4,537 ps). At SS:

====================================== ======== ========= ========= =================================================
Class                                  Failing  Worst ps  Total ps  What it needs
====================================== ======== ========= ========= =================================================
core to core, ``u_regs``               5        -16.9     -52.7     64-bit counter increment: SLVT and sizing
core to core, ``u_fault``              13       -10.9     -56.5     tag field to every row's compare: buffering, SLVT
core to core, ``u_replay`` to          21       -8.4      -50.6     cell index to 256 clock-gate enables, whose
``u_slots``                                                         clock comes ahead of the rows': buffering, sizing
core to core, ``u_rx``                 6        -6.9      -18.3     candidate search: SLVT
core to core, ``u_desc`` to ``u_regs`` 1        -5.6      -5.6      read data from the north edge to the south-east:
                                                                    placement, buffering
core reset to ``u_desc``               1        -2.3      -2.3      reset fanout: buffering
register-port crossing bound           1        -0.2      -0.2      26-level read mux, 815 ps of data path: SLVT,
                                                                    sizing
inputs and outputs, every interface    0                            worst ``sch_`` input +7.6 ps
SRAM inputs and outputs                0                            worst ``u_hold`` SRAM input +26.6 ps
shift paths                            0                            +4,537 ps
====================================== ======== ========= ========= =================================================

The crossing path runs from ``u_regport.address_q[1]`` through 26 cells of the register read select into
``u_regs.read_data_q[30]``, 815.1 ps against the 833 ps bound less 18.1 ps of setup time. Eleven of its 26
cells are already SLVT, so the fix is a shorter select from the netlist at the new period and sizing, not a
wider bound: the bound is the handshake's rule of one core period. None of the failing endpoints is on a port or
an SRAM pin, and the classes are spread over six unit pairs, so no single floorplan or clock change serves;
the grade's flow is release 1.1's flow at the new period, with both Vt flavours in repair.

The crowded M6 band
-------------------

``scripts/congestion_nets.py`` reads the congestion report of release 1.0's global routing (run 19, which
release 1.1 keeps) with its final DEF, and sorts the nets through the crowded gcells by the units that they
join, each end traced through buffers and unnamed cells to the nearest named one::

   Congestion: 1272 of 1312 crowded gcells lie in (20, 40) - (80, 140) um: 1272 horizontal
   Nets through them: 1106, crossing 9565 gcell sides in all
     u_rx -> u_rx                                   278   2003  20.9 %
     u_replay -> u_replay                           136   1743  18.2 %
     clock u_rx -> u_rx                             144   1564  16.4 %
     u_hold -> u_replay                             113   1100  11.5 %
     u_hold -> u_hold                               121   1032  10.8 %
     u_hold SRAM -> u_hold, u_hold SRAM             140    749   7.8 %
     u_rx -> u_hold SRAM                             75    708   7.4 %

The band is the hold buffer's own traffic: the receive rows and their gated clocks, the replay FIFO, the pair
select and the SRAM read and write buses. Of the failing classes above only the ``u_rx`` search has cells
there. The SRAM paths keep 26.6 ps or more at 833 ps, so the grade should add few repeaters on the west
channels' buses, and the band was read again at the grade's own global routing (run 22).
