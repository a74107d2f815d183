Pollux-PFE integration
======================

``pollux_pfe`` is delivered to the top as one flat hard block in ASAP7. It routes its signals on M2 to M7,
carries its supply on an M8 and M9 mesh whose M9 straps are its supply pins, and leaves every third M7 track
free over its full height for your buses. It has two clocks, ``clk_core`` at 1.1 GHz and ``clk_reg`` at
250 MHz, two resets that assert asynchronously, and eight scan chains.

This is release 2. Its RTL repairs three faults of release 1's: a descriptor write answered with an error lost
its fault, two read paths loaded SRAM read data in cycles without a read, and the core reset's asynchronous
assertion reached the register handshake (*Pollux-PFE interface*, *Event writer* and *Resets*). Each of the
four parts is laid out anew on it: release 2.1 is the 1.1 GHz block; release 2.2 the faster grade,
``pollux_pfe_1200``, with ``clk_core`` at 1.2 GHz, which takes the same place in your floorplan and is
described under *1.2 GHz grade*; release 2.3 the compact derivative, ``pollux_pfe_compact``, the 1.1 GHz block
in 80 % of its die with its own outline, pin places and supply pins, described under *Compact derivative*; and
release 2.4 the compact derivative at 1.2 GHz, ``pollux_pfe_compact_1200``, which takes the compact
derivative's place and is described under *Compact derivative at 1.2 GHz*. Every part keeps its release 1
ports, pins, pin order, outline, M7 keep-out and supply pins, so it drops in where its release 1 part sat;
its timing models, netlist and parasitics are new. Everything above those sections is the 1.1 GHz block.

The 1.1 GHz block's layout is run 47's flow, with release 1.1's committed pin placement, and 543 hold buffers
added by an ECO on the routed database, so that the block keeps at least +10 ps of hold slack at every corner
in both modes. Figures marked *run 48* come from release 2's sign-off runs and ``make handoff-readings`` on
those layouts (die 172.922 x 274.275 um); what changed against release 1.1 is listed under *Changes from
release 1*.

Views
-----

``make handoff`` builds every view from the final layout, the ECO's, into ``build/eco/handoff`` (``make signoff`` runs
it too). ``make handoff-readings`` then reads the views back as a top would and prints what they say.

============================== ===========================================================================
File                           Contents
============================== ===========================================================================
``pollux_pfe.gds``             The layout, with empty SRAM cells (see *Known limits*)
``pollux_pfe.lef``             Abstract: pins, M7 metal drawn exactly, every other layer in use closed
``pollux_pfe.slow.lib``        Timing model at SS, 0.63 V, 100 C
``pollux_pfe.typical.lib``     Timing model at TT, 0.70 V, 25 C
``pollux_pfe.fast.lib``        Timing model at FF, 0.77 V, 0 C
``pollux_pfe.v``               Netlist of the layout, without taps, fillers and decaps
``pollux_pfe.spef``            Parasitics that sign-off extracted from the same layout and timed
``pollux_pfe.func.sdc``        Functional constraints as read on the layout, port budgets resolved
``pollux_pfe.shift.sdc``       Scan shift constraints, likewise
``pollux_pfe.pins``            Pin order by edge, with layer and centre
``pollux_pfe.chains``          Scan chains: clock, length, first and last flop
``ORIGIN``, ``SHA256SUMS``     The sign-off run whose extraction the SPEF is, and a checksum of each view
============================== ===========================================================================

Each timing model is written in a session of its own with only that corner's libraries loaded, from
constraints without driving cells, on sign-off's parasitics. ``make handoff`` takes the SPEF from the last
whole sign-off run if that run read the same DEF, and otherwise runs sign-off's parasitics check alone on
it (about 5 minutes), whose extraction is the same line for line. ASAP7 has one set of extraction rules, so
the one SPEF serves every corner. The models cover the functional mode. For scan shift, time the netlist with
its SPEF and ``pollux_pfe.shift.sdc``. Both SDC files name register clock pins inside the block as the
reference of each port budget, so they time the block's own netlist and are no constraints for the top.

The ten SRAMs (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_64x256``) have a typical timing view only.
Every path that starts or ends at an SRAM uses that view at all three corners, with a 10 % derate on the
SRAMs in the block's sign-off, and the block's power and supply drop rest on the power that their views and
the sign-off configuration state. Treat these figures as estimates.

Clocks
------

================ ========== ======================== ==========================================================
Clock            Period     Shift period             Notes
================ ========== ======================== ==========================================================
``clk_core``     909 ps     10 ns                    Every unit but the register port half
``clk_reg``      4.0 ns     10 ns                    Register port, asynchronous to ``clk_core``
================ ========== ======================== ==========================================================

Both clocks come from the top and enter on the south edge. The block was signed off with 27 ps of setup and
8 ps of hold uncertainty on each. The crossings between the two clocks are inside the block, so you need
no relation between them. ``clk_reg`` may stop between accesses while ``rst_reg_n`` is high; a register
reset needs four running ``clk_reg`` cycles.

The port budgets below count from the mean clock arrival at the block's registers. Balance the registers of
the top that talk to the block to that arrival. The models also carry a clock tree path for each clock pin,
whose late value lies above the mean: a tree builder that balances to it places your registers later than
the budgets assume, which takes that difference from every input budget and adds it to every output budget.

=========== ======== ======================= ======================= =============
Clock       Corner   Mean register arrival   Tree path in the model  Clock pin
=========== ======== ======================= ======================= =============
clk_core    slow     310.6 ps                143.3 to 345.3 ps       9.41 fF
clk_core    typical  237.0 ps                112.7 to 265.1 ps       9.50 fF
clk_core    fast     194.0 ps                94.1 to 218.5 ps        9.64 fF
clk_reg     slow     69.9 ps                 67.5 to 72.9 ps         7.67 fF
clk_reg     typical  55.0 ps                 53.1 to 57.6 ps         7.76 fF
clk_reg     fast     45.8 ps                 44.2 to 48.1 ps         7.90 fF
=========== ======== ======================= ======================= =============

The table gives the figures of run 48. The mean arrival and the model's tree path are read at a 20 ps
transition on the clock pin with no driver, as the models see it. The SRAMs hang one buffer stage or more
above the leaves of the tree, so the shortest tree path of ``clk_core`` is an SRAM's.

Resets
------

=================== ======================= ==============================================================
Reset               Minimum length          Release
=================== ======================= ==============================================================
``rst_core_n``      4 ``clk_core`` cycles   Through a two-stage synchronizer in ``clk_core``. The core leaves reset two ``clk_core`` edges after the rise, and ``flt_ready``, ``rx_tready`` and ``db_ready`` are high in the next cycle.
``rst_reg_n``       4 ``clk_reg`` cycles    Through two-stage synchronizers: in ``clk_reg`` for the register port, and in ``clk_core`` for the core half of the register handshake.
=================== ======================= ==============================================================

Both resets are active low and assert asynchronously. The ready and valid outputs of the core fall as soon
as ``rst_core_n`` falls. No order of release is required, and neither release needs to be aligned to a
clock edge. At power-up, assert both and hold them for the longer of the two lengths. ``rst_core_n`` does
not reset the register port, so an access in flight when it falls is performed once, before the reset
reaches the handshake or after the core leaves reset (*Pollux-PFE interface*, *Resets*). ``rst_core_n`` is
the reset of the ``axi_`` interface. Reset its slave with it, because a write in flight is abandoned. Drop
``reg_req`` while ``rst_reg_n`` is low, or the request is taken again after the reset. A core reset ends
every diversion: the receive pipeline must restart every slot's epoch at zero, and must send nothing after
the reset that it made before it (no record, packet or marker, and no marker still owed).

The block bounds the path from each reset pin to its synchronizers to one core period, so the top only needs
a glitch-free reset net. In scan mode the synchronizers are bypassed, and both resets must be held high
while the chains shift.

Port budgets
------------

A budget is the part of the period that the top may spend outside the block, counted from the mean register
arrival. For an input it holds the top's clock-to-output, wires and driver up to the pin. For an output it
holds the wires, any logic and the setup time of the capturing register after the pin. Every port also
keeps a hold check with no delay outside the block, so the top needs no hold delay of its own on a port
path whose register is clocked at the mean arrival. The block was signed off with a BUFx4_ASAP7_75t_L
driving each input and 10 fF on each output.

============================== ======= ========== ========== ============= ============= =============
Interface                      Edge    Clock      Budget     Input margin  Output margin Hold, fast
============================== ======= ========== ========== ============= ============= =============
Fault intake ``flt_``          north   clk_core   320 ps     385.6 ps      134.1 ps      26.3 ps
Receive stream ``rx_``         west    clk_core   365 ps     88.1 ps       178.6 ps      24.4 ps
Replay stream ``rpl_``         west    clk_core   365 ps     98.4 ps       128.1 ps      30.7 ps
Scheduler ``sch_``             east    clk_core   410 ps     85.8 ps       150.0 ps      34.7 ps
Responder ``rsp_``             east    clk_core   410 ps     87.2 ps       159.4 ps      36.3 ps
Event-ring writes ``axi_``     north   clk_core   455 ps     101.6 ps      115.3 ps      28.2 ps
Doorbell ``db_``               north   clk_core   455 ps     257.1 ps      158.3 ps      29.8 ps
Register port ``reg_``         south   clk_reg    2.0 ns     1650.1 ps     1671.0 ps     18.7 ps
Scan inputs, chains 0 to 6     south   clk_core   454.5 ps   245.0 ps                    22.5 ps
Scan input, chain 7            south   clk_reg    2.0 ns     1885.5 ps                   18.6 ps
============================== ======= ========== ========== ============= ============= =============

The margins are what the models leave beyond each budget at the slow corner, at the worst port of the
interface, with no driver on the inputs, 10 fF on the outputs and the top's registers at the mean arrival
above. The hold column is the least hold margin of either direction at the fast corner. The margins are
those of run 48. The scan outputs carry only a bound of one core period in the functional mode, and
``scan_en`` and ``scan_mode`` must be held at 0 there.

Some ports carry nothing. The outputs that the interface fixes (``axi_awaddr[4:0]``, ``axi_awlen``,
``axi_awburst[1]``, ``axi_awsize[1]``, the zero bits of ``axi_wdata``, and bits 39:38 and 63:52 of ``sch_data``
and ``rsp_data``) have no arc in the models, 131 in all. The block ignores ``db_data[63:16]``,
``reg_addr[1:0]`` and the reserved bits of ``flt_data``.

Receive pipeline
----------------

The receive pipeline of the NIC drives ``flt_`` and ``rx_`` and takes ``rpl_``, and the block's hold and
replay are correct only if it keeps the rules of *Pollux-PFE interface*, sections *Receive stream* and
*Diversions and epochs*. Connect ``rx_`` point to point, or only through components that pass a transfer
with ``rx_tkeep`` all zero unchanged and in order, since AXI4-Stream lets other components remove it. A
marker is such a transfer, and a removed marker leaves its slot resumed, so that a later diversion's packets
are released under the old resume. The rules are:

* A packet has 2 to 128 beats. Every beat but the last has all 32 bytes valid, and the last has bytes 0 to
  ``k-1`` valid.
* After each resume request of a slot, once it has stopped diverting that slot's packets for that fault, it
  sends one end-of-diversion marker: a one-beat transfer that starts a packet, with ``rx_tkeep`` all zero,
  ``rx_tuser[7:0]`` the slot and ``rx_tuser[11:8]`` the epoch of the request (``sch_data[51:48]`` or
  ``rsp_data[51:48]``).
* It keeps a 4-bit epoch per slot, zero after every core reset, and sets it to the epoch of each resume
  request of the slot when it sends that request's marker. Each fault record carries in
  ``flt_data[156:153]`` the epoch that the slot had when its packet was diverted.
* A slot's records reach ``flt_`` in the order in which it made them, and its markers and packets reach
  ``rx_`` in theirs.
* A record of a diversion that the block has already resumed (a late record) is skipped and counted in
  ``JOINS_SKIPPED``, so a receive pipeline built to the earlier interface, which left bits 156:153 reserved
  and at zero, has its slots' joins skipped from their second fault on. These bits are now a field.
* After it sends the marker of epoch ``e`` for a slot, it holds back the record of a packet of that slot
  that it diverted after the marker with epoch ``e - 1`` (modulo 16), the slot's sixteenth diversion since
  the marker, until the first packet that it diverted after that marker has come back on the replay stream.
  Records diverted before the marker, and other slots' records, are not held back. This binds only a slot
  that faults fifteen more times while its replay is held up, for example while ``rpl_gnt`` stays low.

``rpl_gnt`` is read only while ``rpl_req`` is high, and the first beat of a granted packet is presented in
the second cycle after the grant cycle.

Floorplan and supply
--------------------

================ ======= ======= ======== ===============================================================
Edge             Layer   Pins    Order    Interfaces
================ ======= ======= ======== ===============================================================
west             M4      648     S to N   ``rx_`` (323), ``rpl_`` (325)
north            M5      634     W to E   ``flt_`` (194), ``db_`` (66), ``axi_`` (374)
east             M4      132     S to N   ``sch_`` (66), ``rsp_`` (66)
south            M5      97      W to E   clocks, resets, ``scan_`` (18), ``reg_`` (75)
================ ======= ======= ======== ===============================================================

``pollux_pfe.pins`` gives each pin's position. The abstract closes M1 to M6, M8 and M9 over the whole block
(the M9 supply pins excepted) and draws the block's M7 metal exactly.

Every third M7 track, at x = 0.016 + 0.192 k um from the block's west edge (k = 0 to 900), is kept free of
the block's metal over the full height, and is yours for buses that cross the block north to south. Place
the block so that its origin lies 0.016 um west of one of your M7 tracks, or these tracks fall between
yours. In run 48, 1,031 of the 2,702 M7 tracks (38.2 %) are free from edge to edge, all 901 kept tracks among
them.

========== ====== ============ ========== ==================================== ======================
Net        Layer  Straps       Width      Centres                              Extent
========== ====== ============ ========== ==================================== ======================
VDD        M9     31, upright  1.6 um     x = 6.052 + 5.4 k um                 y = 2.151 to 272.169
VSS        M9     31, upright  1.6 um     x = 8.752 + 5.4 k um                 y = 2.151 to 272.169
VDD        M8     26, across   1.6 um     y = 2.96 + 10.628 k um               x = 2.165 to 168.875
VSS        M8     26, across   1.6 um     y = 5.66 + 10.628 k um               x = 2.229 to 171.552
========== ====== ============ ========== ==================================== ======================

The M9 straps are the supply pins, and the M8 straps lie under them inside the block (run 48). The block's
static drop was judged with its supply fed from a flip-chip bump array over the block: 6 by 8 bumps at
31.2 um across and 34.4 um along, VDD and VSS alternating as on a checkerboard, so that no point of the core
is more than 42 um from a bump of either rail. Each bump lands as a 16 um pad on the M9 straps below it and
feeds every strap of its net under the pad at points 2 um apart (544 points for VDD, 512 for VSS). Your grid
must deliver the supply to the M9 straps at least that densely, and its own drop adds to the block's.

============== =========== ================================================ ==========
Rail           Limit       Block's static drop                              Run
============== =========== ================================================ ==========
VDD            3 %         1.87 % (13.1 mV)                                 run 49
VSS            3 %         2.44 % (17.1 mV)                                 run 49
============== =========== ================================================ ==========

The drop is at the typical corner on the testbench's workload, 89.9 mW in all in run 49 (67.9 mW of it in the
SRAMs, an estimate).

Power
-----

The block's power on the testbench's workload at the typical corner, as sign-off reads it, splits by cell class
as below for each part's released layout. ``make power-classes`` (``-1200``, ``-compact``, ``-compact-1200``)
prints the table from the instance table of the power check of the last full sign-off run
(``scripts/power_classes.py``), with the final netlist's leakage at the slow corner, which sign-off does not
report (``scripts/leakage_corner.tcl``, no activity needed). A class row is internal and switching power; the
leakage of every class is in its own row, and the rows add up to sign-off's total. Hold buffers are the cells
that hold repair and the ECO inserted; the small delay cells that setup repair also uses count as logic.

================================ ============ ============ ============ ============
mW                               pollux_pfe   1.2 GHz      compact      compact at
                                              grade        derivative   1.2 GHz
================================ ============ ============ ============ ============
SRAMs, from their Liberty views  30.63        33.45        30.66        33.47
SRAMs, configured figures        36.00        39.60        36.00        39.60
Flip-flops                       9.06         9.89         9.06         9.87
Clock-tree buffers               5.50         6.22         5.71         5.78
Clock gates                      0.38         0.40         0.37         0.45
Logic                            6.56         7.13         6.91         7.36
Hold buffers                     0.32         0.43         0.34         0.36
Leakage at TT, every class       1.40         1.41         1.42         1.42
Total (sign-off's power check)   89.85        98.52        90.46        98.32
Leakage at SS, every class       2.32         2.35         2.40         2.43
================================ ============ ============ ============ ============

The columns are release 2's layouts, from run 48's record runs of each part (``make power-classes`` with
``POWER_RUN`` set to that run). The grade and the compact part at 1.2 GHz return most SLVT cells to LVT after
routing (7,783 and 11,234 cells). The SRAMs' rows read about 0.8 to 0.9 mW more than release 1's, because the
memory models now put a new word on each idle output (design plan, *Memories*), which the activity of the
power check follows. Most of each total is SRAM power that rests on
placeholder views. The kit's SRAM views are typical only and give every macro about the same power whatever its
shape and activity (3.11 mW per macro at 1.1 GHz and 3.38 mW at 1.2 GHz, leakage included). Sign-off then adds
the configured figures that the specification gives for the drop, 4 mW for each 256x128 macro and 2 mW for each
of the others (4.4 and 2.2 mW at 1.2 GHz), on top of the views' own. The totals and the static drop are
therefore read with about 67 mW of SRAM power at 1.1 GHz (73 mW at 1.2 GHz), where the specification's figures
alone give 36 mW (39.6 mW). Budget the SRAMs from their real views once the memories have them, since neither
SRAM row describes the macros. The SRAMs have no slow-corner view, so their leakage at SS is their typical
figure (1.29 mW for the ten), which is low. The cells' own leakage at SS is seven to ten times their leakage at
TT, because the slow corner is characterized at 100 C. For your thermal budget, use the SS row with the SRAMs'
real leakage in place of their typical figure.

Scan
----

========== ===================================== ============ ==========================
Chain      Ports                                 Clock        Length (run 48)
========== ===================================== ============ ==========================
0 to 6     ``scan_in[6:0]``, ``scan_out[6:0]``   clk_core     2,309 or 2,310 flops
7          ``scan_in[7]``, ``scan_out[7]``       clk_reg      79 flops
========== ===================================== ============ ==========================

Shift at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1 and both resets held high. Every scan
flip-flop drives the next from an inverting output, so a chain returns its input inverted once per flop. Every
chain of run 48 has an odd length and therefore inverts. In shift, every port has half the shift period on
each side. The chains are stitched by location after placement and put in the order of the clock tree once it
is built, so their order and length change with each layout. ``pollux_pfe.chains`` gives them for the views
that you have.

Changes from release 1
----------------------

Release 2 replaces every view of release 1.1 but the pin placement and pin order, which are the same byte for
byte below the banner. Its function changes at three points of *Pollux-PFE interface*: a descriptor write
answered with any response but OKAY is sent again, and ``PRODUCER`` counts OKAY responses only; a read of
the descriptor queue or the QP-state memory is registered only in the cycle after it; and the core half of
the register handshake stops and starts on its own synchronizer of the core reset, so an access in flight
when ``rst_core_n`` falls is performed once, at the two edges after the fall (its write then lost) or from
the core's third cycle out of reset.

================================ ======================== ========================
Figure                           Release 1.1 (run 20)     Release 2.1 (run 48)
================================ ======================== ========================
Worst hold slack, FF / TT / SS   +11.9 / 19.0 / 32.7 ps   +11.8 / 16.6 / 22.8 ps
Worst setup slack, SS            +50.6 ps                 +42.0 ps
Hold buffers added by the ECO    437                      543
Synthesized cells                49,122                   49,584
Cell area                        10,733.8 um2             10,641.4 um2
Power (workload, TT)             89.25 mW                 89.85 mW
SLVT share of instances          2.4 %                    3.2 %
================================ ======================== ========================

Every clock figure and port margin of the models above is new; balance your registers to them again.

1.2 GHz grade
-------------

``pollux_pfe_1200`` is the same RTL, outline, pins, pin order, M7 keep-out and M9 supply pins as the 1.1 GHz
block, laid out at an 833 ps ``clk_core`` (release 2.2, run 47). A stage after routing returns 7,783 of its
9,323 SLVT cells to LVT, ahead of the same hold ECO as the block's (595 buffers). Swap its views for the 1.1 GHz
block's and keep the block where it is. ``make handoff-1200`` builds them into ``build/grade1200/eco/handoff``
under the same file names, and ``make handoff-readings-1200`` reads them back. The pin order file and the pin
placement are byte for byte those of release 1.1 below the banner; the abstract's exact M7 metal differs, and
every kept M7 track is still free (1,084 of the 2,702 tracks are free from edge to edge).

What changes for you:

==================================== ======================= =======================
Item                                 1.1 GHz block           1.2 GHz grade
==================================== ======================= =======================
``clk_core`` period                  909 ps                  833 ps
``flt_`` budget                      320 ps                  295 ps
``rx_``, ``rpl_`` budget             365 ps                  335 ps
``sch_``, ``rsp_`` budget            410 ps                  377 ps
``axi_``, ``db_`` budget             455 ps                  418 ps
``reg_`` budget, ``clk_reg``, shift  2.0 ns, 4.0 ns, 10 ns   unchanged
``clk_core`` mean arrival, slow      310.6 ps                296.6 ps
``clk_core`` mean arrival, fast      194.0 ps                182.5 ps
``clk_reg`` mean arrival, slow       69.9 ps                 68.2 ps
``clk_reg`` mean arrival, fast       45.8 ps                 44.7 ps
Power (workload, TT)                 89.9 mW                 98.5 mW
Static drop, VDD / VSS (run 49)      1.87 / 2.44 %           1.68 / 2.95 %
==================================== ======================= =======================

Each interface keeps its share of the core period, rounded up to the next picosecond. The arrivals are read
from the models at a 20 ps transition, as in *Clocks*; balance your registers that talk to the grade to its
own figures, since its tree is not the 1.1 GHz block's. The static drop was judged with the same bump array,
with the SRAMs at 4.4 mW and 2.2 mW (their 1.1 GHz figures scaled by the clock). The models per corner:

=========== ======== ======================= ======================= =============
Clock       Corner   Mean register arrival   Tree path in the model  Clock pin
=========== ======== ======================= ======================= =============
clk_core    slow     296.6 ps                172.4 to 330.0 ps       10.17 fF
clk_core    typical  224.5 ps                132.8 to 251.3 ps       10.26 fF
clk_core    fast     182.5 ps                109.4 to 206.2 ps       10.40 fF
clk_reg     slow     68.2 ps                 66.1 to 70.3 ps         7.30 fF
clk_reg     typical  53.7 ps                 52.0 to 55.4 ps         7.40 fF
clk_reg     fast     44.7 ps                 43.2 to 46.1 ps         7.53 fF
=========== ======== ======================= ======================= =============

The margins against the grade's budgets, read as in *Port budgets*:

============================== ========== ============= ============= =============
Interface                      Budget     Input margin  Output margin Hold, fast
============================== ========== ============= ============= =============
Fault intake ``flt_``          295 ps     230.8 ps      130.7 ps      25.8 ps
Receive stream ``rx_``         335 ps     85.1 ps       150.6 ps      20.7 ps
Replay stream ``rpl_``         335 ps     54.4 ps       74.7 ps       32.8 ps
Scheduler ``sch_``             377 ps     60.3 ps       105.3 ps      42.1 ps
Responder ``rsp_``             377 ps     62.0 ps       121.3 ps      33.5 ps
Event-ring writes ``axi_``     418 ps     112.7 ps      96.5 ps       30.4 ps
Doorbell ``db_``               418 ps     205.9 ps      126.0 ps      29.4 ps
Register port ``reg_``         2.0 ns     1675.8 ps     1711.9 ps     20.1 ps
Scan inputs, chains 0 to 6     416.5 ps   193.5 ps                    23.5 ps
Scan input, chain 7            2.0 ns     1888.4 ps                   16.8 ps
============================== ========== ============= ============= =============

The least margin is the replay stream's input (54.4 ps), then the scheduler and responder inputs. The grade
keeps at least +10 ps of hold slack at every corner in both modes (+11.5 ps at FF), from the same hold ECO as
the 1.1 GHz block, and +32.4 ps of setup slack at SS. Its scan chains have the 1.1 GHz block's lengths but
another order: use its own ``pollux_pfe.chains``. SLVT cells make up 2.6 % of its instances, and the cells'
leakage at SS without the SRAMs is 1.06 mW. The known limits below hold for the grade as well.

Compact derivative
------------------

``pollux_pfe_compact`` is the same RTL, clocks, port budgets and function as the 1.1 GHz block in a smaller
slot, for a NIC that carries two of these blocks: die 154.66 x 244.84 um (37,867 um2, 80 % of the 1.1 GHz
block's), with the same ports and the same pin order on each edge. Its outline, pin places and supply pins are
its own, so it needs its own place in your floorplan. ``make handoff-compact`` builds its views into
``build/compact/eco/handoff`` under the same file names, and ``make handoff-readings-compact`` reads them back.
Figures in this section are from run 48 on release 2.3's layout (run 47), the static drop from run 49.

Pins keep release 1.1's edge, layer and order on each edge (the readings compare the order with release 1.1's
committed pin order: equal on every edge, 1,511 pins); their places follow the logic on the smaller die:

=========== ======= ======= =========================== ==================================================
Edge        Layer   Pins    Span (um from the corner)   Interfaces
=========== ======= ======= =========================== ==================================================
west        M4      648     y = 0.780 to 170.124        ``rx_``, ``rpl_``: release 1.1's places
north       M5      634     x = 0.684 to 143.292        ``flt_``, ``db_`` west of ``axi_``
east        M4      132     y = 115.980 to 190.380      ``sch_``, ``rsp_``
south       M5      97      x = 132.300 to 153.708      ``reg_``, clocks, resets, scan
=========== ======= ======= =========================== ==================================================

Pins stand at least two tracks apart, each on a track of its layer, 0.084 x 0.024 um (M4) or 0.024 x 0.084 um
(M5) at the edge; ``pollux_pfe.pins`` and the abstract give each pin's centre. Every third M7 track, at
x = 0.016 + 0.192 k um (k = 0 to 805), is kept free from edge to edge for your buses, as in the 1.1 GHz
block; 936 of the 2,417 M7 tracks are free in all.

The supply pins are the M9 straps: VDD 28 straps, x = 6.052 + 5.4 k um, VSS 27 straps, x = 8.752 + 5.4 k um,
each 1.6 um wide, from y = 2.151 to 242.739 um. The block's static drop was judged with its feed points in a
5 by 7 bump array of the 1.1 GHz block's pitch (31.2 um across, 34.4 um along, centred on the die, VDD in the
south-west corner, rails alternating), each bump a 16 um pad feeding the straps under it every 2 um:

============== =========== ============================================= ==========
Rail           Limit       Block's static drop                           Run
============== =========== ============================================= ==========
VDD            3 %         1.69 % (11.8 mV)                              run 49
VSS            3 %         2.13 % (14.9 mV)                              run 49
============== =========== ============================================= ==========

The worst VSS point lies in the south-west corner, at (10.1, 2.7) um, so feed the M9 straps at the bumps'
pitch or closer.

The timing models, read as in *Clocks* at a 20 ps transition:

=========== ======== ======================= ======================= =============
Clock       Corner   Mean register arrival   Tree path in the model  Clock pin
=========== ======== ======================= ======================= =============
clk_core    slow     314.0 ps                248.1 to 341.4 ps       10.73 fF
clk_core    typical  239.8 ps                192.3 to 262.5 ps       10.83 fF
clk_core    fast     196.4 ps                159.2 to 216.4 ps       10.96 fF
clk_reg     slow     82.3 ps                 80.0 to 84.4 ps         13.35 fF
clk_reg     typical  66.0 ps                 64.0 to 67.7 ps         13.45 fF
clk_reg     fast     55.8 ps                 54.0 to 57.2 ps         13.58 fF
=========== ======== ======================= ======================= =============

Balance your registers that talk to the derivative to its own arrivals: its trees are not the 1.1 GHz
block's. The margins against the budgets, read as in *Port budgets* (setup at the slow corner, hold at the
fast corner, the worst port of each interface):

============================== ========== ============= ============= =============
Interface                      Budget     Input margin  Output margin Hold, fast
============================== ========== ============= ============= =============
Fault intake ``flt_``          320 ps     369.0 ps      183.1 ps      24.7 ps
Receive stream ``rx_``         365 ps     86.0 ps       134.6 ps      19.4 ps
Replay stream ``rpl_``         365 ps     92.5 ps       94.4 ps       27.2 ps
Scheduler ``sch_``             410 ps     92.0 ps       120.6 ps      36.5 ps
Responder ``rsp_``             410 ps     94.1 ps       122.4 ps      29.9 ps
Event-ring writes ``axi_``     455 ps     114.0 ps      114.9 ps      31.1 ps
Doorbell ``db_``               455 ps     240.6 ps      119.7 ps      32.0 ps
Register port ``reg_``         2.0 ns     1588.2 ps     1512.8 ps     28.9 ps
Scan inputs, chains 0 to 6     454.5 ps   220.3 ps                    27.3 ps
Scan input, chain 7            2.0 ns     1893.4 ps                   15.4 ps
============================== ========== ============= ============= =============

The derivative keeps at least +10 ps of hold slack at every corner in both modes (+12.0 ps at FF), from the
same hold ECO, and +45.4 ps of setup at SS (run 48's record run). Power on the workload is 90.5 mW (an
estimate). Its scan chains have the same lengths as the 1.1 GHz block's but another order: use its
own ``pollux_pfe.chains``. The known limits below hold for the derivative as well.

Compact derivative at 1.2 GHz
-----------------------------

``pollux_pfe_compact_1200`` is the compact derivative's outline, pins, pin order, supply pins, feed points
and M7 keep-out, laid out at an 833 ps ``clk_core`` with the 1.2 GHz grade's budgets (release 2.4, run 47),
with the clock tree of release 1.5's respin and 11,234 SLVT cells returned to LVT after routing. Swap its
views for the compact derivative's and keep the block where it is. ``make handoff-compact-1200`` builds them
into ``build/compact1200/eco/handoff`` under the same file names, and ``make handoff-readings-compact-1200``
reads them back. Its pin placement and pin order files are line for line those of the compact derivative
(only the banner names another make target); the abstract's exact M7 metal differs, and every kept M7 track
is still free (922 of the 2,417 tracks are free from edge to edge).

What changes for you, against the compact derivative at 1.1 GHz:

==================================== ======================= =======================
Item                                 Compact, 1.1 GHz        Compact, 1.2 GHz
==================================== ======================= =======================
``clk_core`` period                  909 ps                  833 ps
``flt_`` budget                      320 ps                  295 ps
``rx_``, ``rpl_`` budget             365 ps                  335 ps
``sch_``, ``rsp_`` budget            410 ps                  377 ps
``axi_``, ``db_`` budget             455 ps                  418 ps
``reg_`` budget, ``clk_reg``, shift  2.0 ns, 4.0 ns, 10 ns   unchanged
``clk_core`` mean arrival, slow      314.0 ps                285.8 ps
``clk_core`` mean arrival, fast      196.4 ps                177.7 ps
``clk_reg`` mean arrival, slow       82.3 ps                 78.5 ps
``clk_reg`` mean arrival, fast       55.8 ps                 53.0 ps
Power (workload, TT)                 90.5 mW                 98.3 mW
Static drop, VDD / VSS (run 49)      1.69 / 2.13 %           1.63 / 2.80 %
==================================== ======================= =======================

The static drop of this part was judged with the compact die's 5 by 7 bumps and the SRAMs at 4.4 mW and
2.2 mW: VSS 2.80 %, 0.20 points under the limit (run 49). The models per corner, read at a 20 ps transition:

=========== ======== ======================= ======================= =============
Clock       Corner   Mean register arrival   Tree path in the model  Clock pin
=========== ======== ======================= ======================= =============
clk_core    slow     285.8 ps                143.2 to 321.7 ps       8.52 fF
clk_core    typical  217.4 ps                109.7 to 243.9 ps       8.61 fF
clk_core    fast     177.7 ps                89.8 to 200.2 ps        8.75 fF
clk_reg     slow     78.5 ps                 76.1 to 80.5 ps         13.84 fF
clk_reg     typical  62.8 ps                 61.0 to 64.4 ps         13.93 fF
clk_reg     fast     53.0 ps                 51.6 to 54.3 ps         14.07 fF
=========== ======== ======================= ======================= =============

The margins against the budgets, read as in *Port budgets* (setup at the slow corner, the smaller of the
input and output hold margins at the fast corner, the worst port of each interface):

============================== ========== ============= ============= =============
Interface                      Budget     Input margin  Output margin Hold, fast
============================== ========== ============= ============= =============
Fault intake ``flt_``          295 ps     331.9 ps      94.4 ps       22.1 ps
Receive stream ``rx_``         335 ps     52.7 ps       180.8 ps      18.6 ps
Replay stream ``rpl_``         335 ps     61.3 ps       117.3 ps      26.8 ps
Scheduler ``sch_``             377 ps     55.9 ps       127.1 ps      30.7 ps
Responder ``rsp_``             377 ps     55.0 ps       126.7 ps      38.5 ps
Event-ring writes ``axi_``     418 ps     76.2 ps       99.9 ps       26.9 ps
Doorbell ``db_``               418 ps     210.4 ps      130.2 ps      28.1 ps
Register port ``reg_``         2.0 ns     1680.3 ps     1649.5 ps     30.3 ps
Scan inputs, chains 0 to 6     416.5 ps   165.9 ps                    29.0 ps
Scan input, chain 7            2.0 ns     1901.3 ps                   14.3 ps
============================== ========== ============= ============= =============

The receive, scheduler and responder inputs have the least margin, 52.7 to 55.9 ps. The part keeps at least
+10 ps of hold slack at every corner in both modes (+10.99 ps at FF), from the same hold ECO, and +30.6 ps of
setup at SS (run 48's record run). Each SRAM's clock buffer hangs on a clock net whose driver stands within
100 um of the SRAM, so the SRAMs are clocked 38.7 to 138.3 ps ahead of the registers around them on the
tree's estimates; this is inside the block and is in the models above. SLVT cells make up 3.0 % of its
instances, and its cells leak 1.14 mW at the slow corner without the SRAMs. Its scan chains have the same
lengths but another order than the compact derivative's: use its own ``pollux_pfe.chains``. The known limits
below hold for this part as well.

Known limits
------------

* The epoch limit under *Receive pipeline* is not checked by the block.
* The block keeps at least +10 ps of hold slack, after 8 ps of hold uncertainty, at every corner in both
  modes; in run 48 the worst hold path kept +11.8 ps at FF in either mode (``flt_data[1]`` to
  ``u_fault.f0_fields[1]``). Flat timing at the top
  can read hold a few ps worse than the block alone; the margin is there to take that, but it is a margin
  of this layout and of sign-off's extraction, not a bound, so keep the block's hold paths at the fast corner
  in your flat run.
* The SRAMs' timing and power views are typical only, so every figure that rests on them is an estimate.
* The kit gives the SRAMs no layout. Their cells in ``pollux_pfe.gds`` are empty, and sign-off took them
  as black boxes with the pins of their LEF, so your GDS merge must supply their layout or keep them as
  black boxes.
* The timing models cover the functional mode. Their writer leaves out path exceptions with ``-to`` or
  ``-through``, such as the bound on the scan outputs, so a model can be tighter than the block.
