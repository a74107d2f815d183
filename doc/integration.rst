Pollux-PFE integration
======================

``pollux_pfe`` is delivered to the top as one flat hard block in ASAP7. It routes its signals on M2 to M7,
carries its supply on an M8 and M9 mesh whose M9 straps are its supply pins, and leaves every third M7 track
free over its full height for your buses. It has two clocks, ``clk_core`` at 1.1 GHz and ``clk_reg`` at
250 MHz, two resets that assert asynchronously, and eight scan chains.

This is release 1.5. It holds four parts: the 1.1 GHz block, unchanged from release 1.1; a faster grade,
``pollux_pfe_1200``, with ``clk_core`` at 1.2 GHz, which takes the same place in your floorplan and is
described under *1.2 GHz grade*; a compact derivative, ``pollux_pfe_compact``, the 1.1 GHz block in 80 %
of its die with its own outline, pin places and supply pins, described under *Compact derivative*, unchanged
from release 1.3; and the compact derivative at 1.2 GHz, ``pollux_pfe_compact_1200``, which takes the compact
derivative's place and is described under *Compact derivative at 1.2 GHz*. Release 1.5 replaces release 1.4's
layout of that last part with one that has a new clock tree and less leakage, with the same pins and views.
Everything above those sections is the 1.1 GHz block.

The 1.1 GHz block's layout is that of release 1.0 (run 19, commit 9d6b607) with 437 hold buffers added
by an ECO on the routed database, so that the block keeps at least +10 ps of hold slack at every corner in
both modes. The ECO changed no function, pin, pin order, outline, supply grid or clock tree, moved no cell of
release 1.0 and left every M7 track kept for the top free; what moved is listed under *Changes from release
1.0*.

Figures marked *run 20* come from run 20, the signed-off layout of commit 2f7a384 (die 172.922 x 274.275 um).
They were read from its views with ``make handoff-readings`` and from its sign-off report.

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

=========== ============ ======================= ======================= ======================= =============
Clock       Corner       Mean register arrival   Tree path in the model  Sign-off, BUFx4 driver  Clock pin
=========== ============ ======================= ======================= ======================= =============
clk_core    slow         291.4 ps                219.6 to 323.1 ps       308.0 ps                9.46 fF
clk_core    typical      220.0 ps                166.8 to 244.2 ps       228.7 ps                9.55 fF
clk_core    fast         178.4 ps                135.5 to 198.8 ps       183.5 ps                9.69 fF
clk_reg     slow         82.7 ps                 80.3 to 85.3 ps         98.2 ps                 11.46 fF
clk_reg     typical      66.4 ps                 64.5 to 68.6 ps         74.6 ps                 11.55 fF
clk_reg     fast         56.1 ps                 54.5 to 58.2 ps         61.0 ps                 11.69 fF
=========== ============ ======================= ======================= ======================= =============

The table gives the figures of run 20. The mean arrival and the model's tree path are read at a 20 ps
transition on the clock pin with no driver, as the models see it. The sign-off column adds the BUFx4 driver
that the block's constraints put on each port. The registers on port paths lie within 22.1 ps of the mean at
every corner, and the clock skew over all registers is 45.2 ps (run 20 sign-off).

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
Fault intake ``flt_``          north   clk_core   320 ps     381.1 ps      188.5 ps      27.5 ps
Receive stream ``rx_``         west    clk_core   365 ps     112.3 ps      173.0 ps      26.7 ps
Replay stream ``rpl_``         west    clk_core   365 ps     98.1 ps       126.4 ps      29.5 ps
Scheduler ``sch_``             east    clk_core   410 ps     73.5 ps       136.6 ps      29.4 ps
Responder ``rsp_``             east    clk_core   410 ps     74.5 ps       146.1 ps      33.2 ps
Event-ring writes ``axi_``     north   clk_core   455 ps     168.6 ps      117.0 ps      30.2 ps
Doorbell ``db_``               north   clk_core   455 ps     248.9 ps      169.5 ps      26.0 ps
Register port ``reg_``         south   clk_reg    2.0 ns     1644.4 ps     1695.8 ps     25.3 ps
Scan inputs, chains 0 to 6     south   clk_core   454.5 ps   232.6 ps                    32.5 ps
Scan input, chain 7            south   clk_reg    2.0 ns     1884.2 ps                   18.4 ps
============================== ======= ========== ========== ============= ============= =============

The margins are what the models leave beyond each budget at the slow corner, at the worst port of the
interface, with no driver on the inputs, 10 fF on the outputs and the top's registers at the mean arrival
above. The hold column is the least hold margin of either direction at the fast corner. The margins are
those of run 20. The scan outputs carry only a bound of one core period in the functional mode, and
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
yours. In run 20, 1,082 of the 2,702 M7 tracks (40.0 %) are free from edge to edge, all 901 kept tracks among
them.

========== ====== ============ ========== ==================================== ======================
Net        Layer  Straps       Width      Centres                              Extent
========== ====== ============ ========== ==================================== ======================
VDD        M9     31, upright  1.6 um     x = 6.052 + 5.4 k um                 y = 2.151 to 272.169
VSS        M9     31, upright  1.6 um     x = 8.752 + 5.4 k um                 y = 2.151 to 272.169
VDD        M8     26, across   1.6 um     y = 2.96 + 10.628 k um               x = 2.165 to 168.875
VSS        M8     26, across   1.6 um     y = 5.66 + 10.628 k um               x = 2.229 to 171.552
========== ====== ============ ========== ==================================== ======================

The M9 straps are the supply pins, and the M8 straps lie under them inside the block (run 20). The block's
static drop was judged with its supply fed from a flip-chip bump array over the block: 6 by 8 bumps at
31.2 um across and 34.4 um along, VDD and VSS alternating as on a checkerboard, so that no point of the core
is more than 42 um from a bump of either rail. Each bump lands as a 16 um pad on the M9 straps below it and
feeds every strap of its net under the pad at points 2 um apart (544 points for VDD, 512 for VSS). Your grid
must deliver the supply to the M9 straps at least that densely, and its own drop adds to the block's.

============== =========== ================================================ ==========
Rail           Limit       Block's static drop                              Run
============== =========== ================================================ ==========
VDD            3 %         1.77 % (12.4 mV), at (136.1, 250.8) um           run 20
VSS            3 %         2.28 % (15.9 mV), at (8.9, 2.7) um               run 20
============== =========== ================================================ ==========

The drop is at the typical corner on the testbench's workload, 89.2 mW in all in run 20 (67.1 mW of it in the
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

================================ ============ ============ ============ ============ ============ ============
mW                               pollux_pfe   1.2 GHz      1.2 GHz      compact      compact at   compact at
                                              grade,       grade,       derivative   1.2 GHz,     1.2 GHz,
                                              release 1.2  release 1.6               release 1.4  release 1.5
================================ ============ ============ ============ ============ ============ ============
SRAMs, from their Liberty views  29.82        32.54        32.54        29.83        32.55        32.55
SRAMs, configured figures        36.00        39.60        39.60        36.00        39.60        39.60
Flip-flops                       9.10         9.88         9.88         9.04         9.88         9.90
Clock-tree buffers               5.60         6.08         6.08         5.35         6.38         6.06
Clock gates                      0.38         0.41         0.41         0.38         0.42         0.45
Logic                            6.56         7.14         7.11         6.68         7.66         7.52
Hold buffers                     0.38         0.36         0.36         0.41         0.48         0.33
Leakage at TT, every class       1.40         1.47         1.41         1.42         1.55         1.42
Total (sign-off's power check)   89.25        97.48        97.38        89.09        98.51        97.83
Leakage at SS, every class       2.33         2.70         2.35         2.42         3.14         2.43
================================ ============ ============ ============ ============ ============ ============

The columns of release 1.1 (``pollux_pfe``), release 1.2, the compact derivative and release 1.4 are from run
36, the sign-off runs of a clean checkout with the layouts of releases 1.1 to 1.4. Release 1.6 of the 1.2 GHz
grade is run 45's record run, whose Vt swap returned 5,256 SLVT cells to LVT on release 1.2's routed layout
and so changed only the logic and the leakage. Release 1.5 of the compact part at 1.2 GHz is run 41 (run 42's
clean sign-off read the same total), whose Vt swap returned 9,456 SLVT cells to LVT. Most of each total is SRAM power that rests on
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
Chain      Ports                                 Clock        Length (run 20)
========== ===================================== ============ ==========================
0 to 6     ``scan_in[6:0]``, ``scan_out[6:0]``   clk_core     2,309 flops each
7          ``scan_in[7]``, ``scan_out[7]``       clk_reg      79 flops
========== ===================================== ============ ==========================

Shift at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1 and both resets held high. Every scan
flip-flop drives the next from an inverting output, so a chain returns its input inverted once per flop. Every
chain of run 20 has an odd length and therefore inverts. In shift, every port has half the shift period on
each side. The chains are stitched by location after placement and put in the order of the clock tree once it
is built, so their order and length change with each layout. ``pollux_pfe.chains`` gives them for the views
that you have.

Changes from release 1.0
------------------------

Release 1.1 replaces every view of release 1.0; read the figures below against run 19 (release 1.0) and
run 20 (release 1.1), each from its sign-off report and ``make handoff-readings``.

================================ ===================== =====================
Figure                           Release 1.0 (run 19)  Release 1.1 (run 20)
================================ ===================== =====================
Worst hold slack, FF / TT / SS   +4.5 / 9.4 / 22.1 ps  +11.9 / 19.0 / 32.7 ps
Worst setup slack, SS            +52.4 ps              +50.6 ps
Hold buffers                     1,278                 1,715
Netlist instances, nets          57,722, 59,750        58,159, 60,187
Cell area                        10,708.4 um2          10,733.8 um2
Power (workload, TT)             89.23 mW              89.25 mW
Least hold margin of a port      18.4 ps               18.4 ps (``scan_in[7]``)
================================ ===================== =====================

* The new cells are hold buffers placed in free sites beside their loads; no cell of release 1.0 moved or
  changed size, and only the nets that the new cells touch, and two beside them, were routed again.
* The pin order file and the scan chain file are the same, byte for byte, as those of release 1.0, and so
  are the abstract's pins. The abstract's exact M7 metal has 11,404 shapes where release 1.0 had 11,406;
  every kept M7 track is still free.
* The port hold margins at the fast corner rose where the ECO padded an input path (``flt_`` 20.7 to
  27.5 ps, ``rx_`` 20.5 to 26.7, ``axi_`` 23.1 to 30.2, ``db_`` 25.4 to 26.0, ``scan_in[6:0]`` 19.0 to 32.5),
  and the input setup margin at the slow corner fell by 5.9 ps on ``flt_`` and 5.5 ps on ``db_``. Every
  other margin and every clock figure of the models is within 0.1 ps of release 1.0.
* The SDC files hold the same constraints; they differ only in the register clock pin that they name as the
  reference of the port budgets.

1.2 GHz grade
-------------

``pollux_pfe_1200`` is the same RTL, outline, pins, pin order, M7 keep-out and M9 supply pins as the 1.1 GHz
block, laid out again at an 833 ps ``clk_core`` (release 1.2, run 24). Release 1.6 keeps that layout and
returns 5,256 of its 6,853 SLVT cells to LVT after routing, with the same hold ECO (runs 44 and 45). The
figures below are release 1.6's. Swap its views for the 1.1 GHz block's and keep the block where it is. ``make handoff-1200`` builds them into
``build/grade1200/eco/handoff`` under the same file names, and ``make handoff-readings-1200`` reads them back.
The pin order file and the pin placement are byte for byte those of release 1.1, and so are the 1,513 pins
of the abstract; the abstract's exact M7 metal differs, and every kept M7 track is still free (1,024 of the
2,702 tracks are free from edge to edge).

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
``clk_core`` mean arrival, slow      291.4 ps                297.2 ps
``clk_core`` mean arrival, fast      178.4 ps                184.7 ps
``clk_reg`` mean arrival, slow       82.7 ps                 68.9 ps
``clk_reg`` mean arrival, fast       56.1 ps                 45.1 ps
Power (workload, TT)                 89.2 mW                 97.4 mW
Static drop, VDD / VSS               1.77 / 2.28 %           1.87 / 2.38 %
==================================== ======================= =======================

Each interface keeps its share of the core period, rounded up to the next picosecond. The arrivals are read
from the models at a 20 ps transition, as in *Clocks*; balance your registers that talk to the grade to its
own figures, since its tree is not the 1.1 GHz block's. The static drop was judged with the same bump array,
with the SRAMs at 4.4 mW and 2.2 mW (their 1.1 GHz figures scaled by the clock). The models per corner:

=========== ======== ======================= ======================= =============
Clock       Corner   Mean register arrival   Tree path in the model  Clock pin
=========== ======== ======================= ======================= =============
clk_core    slow     297.2 ps                219.2 to 332.6 ps       9.38 fF
clk_core    typical  226.3 ps                166.6 to 254.9 ps       9.47 fF
clk_core    fast     184.7 ps                135.7 to 209.7 ps       9.61 fF
clk_reg     slow     68.9 ps                 66.7 to 71.0 ps         7.50 fF
clk_reg     typical  54.2 ps                 52.4 to 55.9 ps         7.59 fF
clk_reg     fast     45.1 ps                 43.6 to 46.5 ps         7.72 fF
=========== ======== ======================= ======================= =============

The margins against the grade's budgets, read as in *Port budgets*:

============================== ========== ============= ============= =============
Interface                      Budget     Input margin  Output margin Hold, fast
============================== ========== ============= ============= =============
Fault intake ``flt_``          295 ps     326.4 ps      115.3 ps      24.4 ps
Receive stream ``rx_``         335 ps     73.6 ps       133.2 ps      18.9 ps
Replay stream ``rpl_``         335 ps     59.3 ps       89.1 ps       21.1 ps
Scheduler ``sch_``             377 ps     55.8 ps       112.4 ps      29.2 ps
Responder ``rsp_``             377 ps     55.2 ps       112.4 ps      34.6 ps
Event-ring writes ``axi_``     418 ps     117.7 ps      82.4 ps       28.9 ps
Doorbell ``db_``               418 ps     221.9 ps      95.2 ps       28.5 ps
Register port ``reg_``         2.0 ns     1613.9 ps     1708.4 ps     21.0 ps
Scan inputs, chains 0 to 6     416.5 ps   164.4 ps                    26.4 ps
Scan input, chain 7            2.0 ns     1885.8 ps                   18.3 ps
============================== ========== ============= ============= =============

The swap slowed the paths that had slack, those behind the ports among them, so the input margins of
``rx_``, ``rpl_``, ``sch_``, ``rsp_`` and the scan inputs and the output margins of ``rpl_``, ``axi_``,
``db_`` and ``reg_`` are 9 to 31 ps smaller than release 1.2's. Every margin stays above 55 ps, and the
clock arrivals and hold margins are release 1.2's within 2.1 ps. The grade keeps at least +10 ps of hold slack at
every corner in both modes (+11.5 ps at FF), from the same hold ECO as the 1.1 GHz block, and +29.0 ps of
setup slack at SS (release 1.2: +46.1 ps). Its scan chains have the same lengths (seven of 2,309 flops on
``clk_core``, 79 on ``clk_reg``) but another order: use its own ``pollux_pfe.chains``. SLVT cells make up
2.7 % of its instances (release 1.2: 11.7 %; the 1.1 GHz block 2.4 %), and the cells' leakage at SS without
the SRAMs is 1.06 mW (release 1.2: 1.41 mW). The known limits below hold for the grade as well.

Compact derivative
------------------

``pollux_pfe_compact`` is the same RTL, clocks, port budgets and function as the 1.1 GHz block in a smaller
slot, for a NIC that carries two of these blocks: die 154.66 x 244.84 um (37,867 um2, 80 % of the 1.1 GHz
block's), with the same ports and the same pin order on each edge. Its outline, pin places and supply pins are
its own, so it needs its own place in your floorplan. ``make handoff-compact`` builds its views into
``build/compact/eco/handoff`` under the same file names, and ``make handoff-readings-compact`` reads them back.
Figures in this section are from run 29 (the same layout as run 25, commit listed in the README).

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
block; 893 of the 2,417 M7 tracks are free in all.

The supply pins are the M9 straps: VDD 28 straps, x = 6.052 + 5.4 k um, VSS 27 straps, x = 8.752 + 5.4 k um,
each 1.6 um wide, from y = 2.151 to 242.739 um. The block's static drop was judged with its feed points in a
5 by 7 bump array of the 1.1 GHz block's pitch (31.2 um across, 34.4 um along, centred on the die, VDD in the
south-west corner, rails alternating), each bump a 16 um pad feeding the straps under it every 2 um:

============== =========== ============================================= ==========
Rail           Limit       Block's static drop                           Run
============== =========== ============================================= ==========
VDD            3 %         1.59 % (11.1 mV), at (36.5, 129.9) um         run 29
VSS            3 %         2.51 % (17.6 mV), at (9.1, 2.7) um            run 29
============== =========== ============================================= ==========

Feed the M9 straps at that pitch or closer: the south-west corner is about 41 um from the nearest VSS bump, and the
VSS drop there is within 0.5 points of the limit.

The timing models, read as in *Clocks* at a 20 ps transition:

=========== ======== ======================= ======================= =============
Clock       Corner   Mean register arrival   Tree path in the model  Clock pin
=========== ======== ======================= ======================= =============
clk_core    slow     292.6 ps                200.8 to 317.1 ps       8.34 fF
clk_core    typical  222.4 ps                155.8 to 242.1 ps       8.43 fF
clk_core    fast     181.9 ps                128.9 to 201.7 ps       8.57 fF
clk_reg     slow     102.8 ps                99.1 to 105.2 ps        7.84 fF
clk_reg     typical  79.4 ps                 76.8 to 81.5 ps         7.93 fF
clk_reg     fast     65.2 ps                 63.1 to 67.1 ps         8.07 fF
=========== ======== ======================= ======================= =============

Balance your registers that talk to the derivative to its own arrivals: its trees are not the 1.1 GHz
block's. The margins against the budgets, read as in *Port budgets* (setup at the slow corner, hold at the
fast corner, the worst port of each interface):

============================== ========== ============= ============= =============
Interface                      Budget     Input margin  Output margin Hold, fast
============================== ========== ============= ============= =============
Fault intake ``flt_``          320 ps     373.1 ps      144.4 ps      24.4 ps
Receive stream ``rx_``         365 ps     90.1 ps       175.1 ps      24.8 ps
Replay stream ``rpl_``         365 ps     95.8 ps       133.0 ps      27.5 ps
Scheduler ``sch_``             410 ps     88.2 ps       137.3 ps      32.2 ps
Responder ``rsp_``             410 ps     88.8 ps       136.6 ps      29.0 ps
Event-ring writes ``axi_``     455 ps     190.9 ps      124.6 ps      30.6 ps
Doorbell ``db_``               455 ps     246.7 ps      167.3 ps      31.4 ps
Register port ``reg_``         2.0 ns     1615.5 ps     1646.2 ps     21.9 ps
Scan inputs, chains 0 to 6     454.5 ps   198.7 ps                    34.6 ps
Scan input, chain 7            2.0 ns     1870.2 ps                   23.5 ps
============================== ========== ============= ============= =============

The derivative keeps at least +10 ps of hold slack at every corner in both modes (+11.5 ps at FF, the
thinnest of the three parts), from the same hold ECO, and +42.0 ps of setup at SS. Power on the workload is
89.1 mW (an estimate). Its scan chains have the same lengths as the 1.1 GHz block's but another order: use its
own ``pollux_pfe.chains``. The known limits below hold for the derivative as well.

Compact derivative at 1.2 GHz
-----------------------------

``pollux_pfe_compact_1200`` is the compact derivative's outline, pins, pin order, supply pins, feed points
and M7 keep-out, laid out again at an 833 ps ``clk_core`` with the 1.2 GHz grade's budgets. Release 1.5's
layout (run 41, commit listed in the README) has release 1.4's placement with a new clock tree, and 9,456 SLVT
cells returned to LVT after routing. Swap its views for the compact derivative's and keep the block where it
is. ``make handoff-compact-1200`` builds them into ``build/compact1200/eco/handoff`` under the same file names,
and ``make handoff-readings-compact-1200`` reads them back. Its pin placement and pin order files are line for
line those of release 1.3's compact derivative and of release 1.4 (only the banner names another make target),
and so are the 1,511 signal pins of the abstract and its 28 VDD and 27 VSS M9 straps; the abstract's exact M7
metal differs, and every kept M7 track is still free (926 of the 2,417 tracks are free from edge to edge).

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
``clk_core`` mean arrival, slow      292.6 ps                304.2 ps
``clk_core`` mean arrival, fast      181.9 ps                187.4 ps
``clk_reg`` mean arrival, slow       102.8 ps                68.6 ps
``clk_reg`` mean arrival, fast       65.2 ps                 44.2 ps
Power (workload, TT)                 89.1 mW                 97.8 mW
Static drop, VDD / VSS               1.59 / 2.51 %           2.05 / 2.59 %
==================================== ======================= =======================

The static drop was judged with the same feed points (the compact die's 5 by 7 bumps), with the SRAMs at
4.4 mW and 2.2 mW; the worst point of both rails is now in the middle of the die, at a clock buffer of the
register block (69.3, 96.4) um, 0.41 points under the limit on VSS. The models per corner, read at a 20 ps
transition:

=========== ======== ======================= ======================= =============
Clock       Corner   Mean register arrival   Tree path in the model  Clock pin
=========== ======== ======================= ======================= =============
clk_core    slow     304.2 ps                139.1 to 337.1 ps       10.18 fF
clk_core    typical  230.1 ps                105.5 to 253.9 ps       10.27 fF
clk_core    fast     187.4 ps                85.6 to 208.6 ps        10.41 fF
clk_reg     slow     68.6 ps                 66.2 to 71.8 ps         6.11 fF
clk_reg     typical  53.5 ps                 51.7 to 56.4 ps         6.20 fF
clk_reg     fast     44.2 ps                 42.6 to 46.8 ps         6.34 fF
=========== ======== ======================= ======================= =============

The margins against the budgets, read as in *Port budgets* (setup at the slow corner, the smaller of the
input and output hold margins at the fast corner, the worst port of each interface):

============================== ========== ============= ============= =============
Interface                      Budget     Input margin  Output margin Hold, fast
============================== ========== ============= ============= =============
Fault intake ``flt_``          295 ps     319.2 ps      106.2 ps      21.4 ps
Receive stream ``rx_``         335 ps     59.1 ps       122.5 ps      21.5 ps
Replay stream ``rpl_``         335 ps     55.6 ps       82.8 ps       24.0 ps
Scheduler ``sch_``             377 ps     62.1 ps       120.8 ps      33.7 ps
Responder ``rsp_``             377 ps     63.9 ps       120.7 ps      33.0 ps
Event-ring writes ``axi_``     418 ps     131.8 ps      85.8 ps       28.9 ps
Doorbell ``db_``               418 ps     186.5 ps      83.2 ps       31.0 ps
Register port ``reg_``         2.0 ns     1693.3 ps     1678.4 ps     19.7 ps
Scan inputs, chains 0 to 6     416.5 ps   179.0 ps                    29.3 ps
Scan input, chain 7            2.0 ns     1867.8 ps                   25.5 ps
============================== ========== ============= ============= =============

The part keeps at least +10 ps of hold slack at every corner in both modes (+11.76 ps at FF), from the same
hold ECO, and +28.9 ps of setup at SS. The port registers of ``clk_core`` lie within 17.9 ps of their mean
arrival at SS, 15.7 ps at TT and 14.8 ps at FF, against the 41.65 ps that sign-off allows (release 1.4: 31.0 ps
at SS, from one branch of 43 receive and replay input registers behind a 101.5 um detour, which the new tree
does not have). The receive and replay inputs therefore have 14.5 and 12.2 ps less input margin than in release
1.4, which read them on that late branch. Each SRAM's clock buffer now hangs on a clock net whose driver stands
within 40 um of the SRAM, so the SRAMs are clocked 34 to 160 ps ahead of the registers around them, more than
before. This is inside the block and is in the models above (the shortest tree path, 139.1 ps at the slow
corner, is an SRAM's). SLVT cells make up 3.3 % of its instances (release 1.4: 20.6 %), since a stage after
routing returned every SLVT cell to LVT that setup could spare, so its cells leak about as much as the compact
derivative's at the slow corner (1.14 against 1.13 mW without the SRAMs). Its scan chains have the same lengths but another order than the compact
derivative's: use its own ``pollux_pfe.chains``. The known limits below hold for this part as well.

Known limits
------------

* The epoch limit under *Receive pipeline* is not checked by the block.
* The block keeps at least +10 ps of hold slack, after 8 ps of hold uncertainty, at every corner in both
  modes; in run 20 the worst hold path kept +11.9 ps at FF in either mode (``u_fault.f2_fields[133]`` to the
  write-data input ``wd_in[133]`` of the descriptor SRAM ``u_desc.u_ram.u_macro``). Flat timing at the top
  can read hold a few ps worse than the block alone; the margin is there to take that, but it is a margin
  of this layout and of sign-off's extraction, not a bound, so keep the block's hold paths at the fast corner
  in your flat run.
* The SRAMs' timing and power views are typical only, so every figure that rests on them is an estimate.
* The kit gives the SRAMs no layout. Their cells in ``pollux_pfe.gds`` are empty, and sign-off took them
  as black boxes with the pins of their LEF, so your GDS merge must supply their layout or keep them as
  black boxes.
* The timing models cover the functional mode. Their writer leaves out path exceptions with ``-to`` or
  ``-through``, such as the bound on the scan outputs, so a model can be tighter than the block.
