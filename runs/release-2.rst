Release 2
=========

Release 2 holds the four parts on the repaired RTL: release 2.1 the 1.1 GHz block ``pollux_pfe``, 2.2 the
1.2 GHz grade ``pollux_pfe_1200``, 2.3 the compact derivative ``pollux_pfe_compact`` and 2.4 the compact
derivative at 1.2 GHz ``pollux_pfe_compact_1200``. The RTL repairs three faults of release 1's
(interface, *Event writer* and *Resets*; design plan, *Memories*):

- a descriptor write answered with SLVERR, DECERR or EXOKAY is sent again, same address and descriptor, until
  it gets OKAY, so every fault id reaches the ring;
- the descriptor fields and the walk's word are loaded only in the cycle after their SRAM read;
- the core half of the register handshake stops and starts on a synchronized copy of the core reset, so an
  access in flight is performed and acknowledged once.

Each part was laid out anew with its release 1 settings (run 47), keeping its ports, pins, pin order,
outline, supply pins and M7 keep-out: the 1.1 GHz block and the grade place release 1.1's committed pin
placement, the compact derivative maps release 1.1's pin order, and the compact part at 1.2 GHz places release
1.3's pins. ``release/2.1`` to ``release/2.4`` hold each part's DEF checksums and views.

Status
------

Release 2 is signed off. In run 49 each of the four parts had a whole sign-off run (its ``make signoff``
target, at commit c51df56) and a release run (``make signoff-release``, at commit aa41427), and all eight
ended SIGNOFF PASS with no pending row; the project's checks passed on every layout. The gate simulations and
coverage build that failed in run 48 had met a fault of the bench's time arithmetic in Verilator, not of the
netlists (``runs/run49.rst``).

Targets
-------

============================================= ============= ============= ============= =============
Target                                        2.1           2.2           2.3           2.4
============================================= ============= ============= ============= =============
Setup at SS (909 or 833 ps), slack >= 0       +42.0 ps      +32.4 ps      +45.4 ps      +30.6 ps
Hold at FF, goal +10 ps                       +11.76 ps     +11.46 ps     +12.04 ps     +10.99 ps
Static drop VDD / VSS, < 3 %                  1.87 / 2.44 % 1.68 / 2.95 % 1.69 / 2.13 % 1.63 / 2.80 %
SLVT share, <= 35 %                           3.2 %         2.6 %         4.1 %         3.0 %
Cells' leakage at SS, no SRAMs                1.03 mW       1.06 mW       1.11 mW       1.14 mW
Clock-tree buffers, workload at TT            5.50 mW       6.22 mW       5.71 mW       5.78 mW
Power, workload at TT (estimate)              89.89 mW      98.53 mW      90.50 mW      98.33 mW
Pins and pin order against release 1          equal         equal         equal         equal
M7 tracks free, kept tracks all free          1,031         1,084         936           922
============================================= ============= ============= ============= =============

Setup, hold, drop and power are the whole sign-off runs of run 49, which the release runs repeated value for
value; leakage and tree power ``make power-classes`` on those runs; SLVT and M7 the project's checks of the
final layouts. The
grade's leakage target of release 1.6 (at most 1.15 mW) and the compact part's at 1.2 GHz (tree at most
5.84 mW, leakage at most 1.41 mW) are met on these readings.
