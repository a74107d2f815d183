Run 41: the Vt swap and the hold ECO on the first routed trial, and its record run
==================================================================================

Run 40's routed layout went through the new swap stage (``make swap``) and the hold ECO, in the working build
at commit 23bf630. The part's figures were then written to ``runs/signoff.csv`` by a record run of sign-off's
timing and layout groups (``make record`` for the part, which renews only those figures where the part's row
already holds the testbench's), and the views were built for release 1.5 (``make handoff-compact-1200``).

Swap
----

The stage first lists, at FF on the flow's extraction, the ends under the ECO's 12 ps hold margin, then swaps
at SS with a setup margin of 25 ps::

   Hold ends: 357 under 12 ps, hold WNS +6.1 ps, listed in .../swap/hold_ends.txt (10.3 s)
   Hold ends: 357 read, 2429 cells in their cones and on their nets (10.7 s)
   Candidates: 11217 of 11466 SLVT cells, kept 249 hold ends, 0 clock network, 0 dont touch, 0 no LVT twin (10.8 s)
   Timer check: rebuffer22866/Y slack 193.22 -> 168.56 ps after the swap of rebuffer22866
   Swap cells: 9456 of 11466 SLVT cells to LVT, 1761 undone, 0 under the margin at their turn, kept 249 hold ends, ...
   Swap share: SLVT on 19.1 % of 59952 cells before, 3.4 % after
   Swap setup: WNS +41.24 -> +25.05 ps, margin 25 ps
   Swap leakage: 1.736 -> 1.140 mW at this corner, standard cells without SRAMs

It took 30 seconds; fill, extraction and the GDS took the rest of the stage. The swap's layout against the
flow's (``scripts/eco_cells.py``)::

   Cells: 0 added, 0 removed, 9456 resized, 0 moved
   Nets: 0 on the new cells' pins, 0 with wiring that differs from the start (0 of them beyond the new cells' nets)

Each of the 9,456 changed cells went from its ``_ASAP7_75t_SL`` master to the ``_ASAP7_75t_L`` master of the
same name. The stage report then read, on the flow's extraction, setup +25.0 ps at SS and hold +6.1 ps at FF.

A first version of the script, tried on release 1.4's routed database, held back only the cones of the listed
hold ends; the swap of their other loads (an LVT input has less capacitance) sped up the cones' drivers and took
up to 0.3 ps of hold off 66 listed ends at FF, so those loads are held too. The script swaps in batches of 250,
halved down to 20 when more than a quarter of a batch is undone; with batches of 20 throughout it would swap
about 7 % more cells in about twice the time. It times the functional mode at SS alone. The shift mode keeps
more than 4.4 ns, and at FF the swap can only slow paths, so setup there is not at risk, but hold checks at
LVT capture flops grow by up to 2.1 ps, which left two listed ends just under 12 ps on release 1.4's database;
the ECO pads every end under its margin again on sign-off's own extraction.

Hold ECO
--------

On sign-off's extraction the swap's layout read setup +27.1 ps at SS (the flow's extraction +25.05 ps, so
sign-off read 2.1 ps more, not the 4.6 ps of release 1.4) and hold +5.2 ps at FF with 462 ends under 12 ps::

   ECO before fast: hold 5.2 ps, setup 185.2 ps, 462 hold ends under 12.0 ps
   ECO cells: 471 added, 0 resized, 0 moved
   ECO after slow: hold 20.5 ps, setup 25.0 ps, 0 hold ends under 12.0 ps

Release 1.4's ECO added 487 buffers.

Record run
----------

``signoff run signoff/pollux_pfe_compact_1200.toml --only timing,layout --record`` passed every check it ran
(placement, grid, macros, parasitics, electrical, slack, corners, routing, power, ir, clocks, constrained,
exceptions, sdc)::

   figures: die_area_um2=37867 core_area_um2=36231 cell_area_um2=10904 wire_length_um=7.3998e+05 power_mw=97.829 period_ns=0.833 setup_slack_ns=0.028872 hold_slack_ns=0.011763 ...
   drop/VDD 2.0471 % (at most 3), 14.3 mV at clkbuf_leaf_83_clk_core (69.282, 96.39)
   drop/VSS 2.586 % (at most 3), 18.1 mV at clkbuf_leaf_83_clk_core (69.282, 96.12)
   port_skew/func/SS/clk_core 0.017925 ns (at most 0.04165), ... 0 of 1885 port registers over

======================================= =========================== ===========================
Figure                                  Release 1.4 (run 32)        Run 41
======================================= =========================== ===========================
Setup at SS                             +40.3 ps                    +28.9 ps
Hold at FF                              +11.96 ps                   +11.76 ps
Port-register spread, SS / TT / FF      31.0 ps at SS               17.9 / 15.7 / 14.8 ps
Clock-tree buffers at TT                6.38 mW                     6.06 mW
Cells' leakage at SS, no SRAMs          1.85 mW                     1.14 mW
SLVT (project's Vt check)               20.6 %                      3.3 % (2,010 of 60,413)
Static drop VDD / VSS                   2.04 / 2.62 %               2.05 / 2.59 %
Power, workload at TT                   98.51 mW                    97.83 mW
Hold buffers of the ECO                 487                         471
Wire                                    752,248 um                  739,978 um
======================================= =========================== ===========================

Setup at SS by class after the swap and the ECO, every end under +40 ps (``scripts/setup_classes.py``): 179
ends, ``u_replay`` +28.9 ps (5 ends), ``rx_``/``rpl_`` inputs +29.4 (57), ``u_rx`` +31.1 (62), the counters
+33.1 (3), ``u_qps`` to ``u_slots`` +34.4 (18), ``u_resume`` to ``u_slots`` +34.8 (2), ``u_fault`` +35.1 (6),
``u_replay`` to ``u_slots`` +36.0 (22), ``u_rx`` to ``u_slots`` +36.6 (2) and the QP-state SRAM inputs +38.5
(2); the hold buffer's SRAM inputs keep +43.2 ps. The swap spent the slack that the new tree had given, as
planned.

The worst point of the drop moved from the south-west corner (VSS 2.62 % at (8.91, 2.7)) to the middle of the
die, by the register block's clock buffers. Power by class is in *Pollux-PFE integration*, *Power*
(``make power-classes`` on this run). The tree's buffers take 6.06 mW at TT, 0.22 mW over the 5.84 mW target;
run 39 gives the cause, and the other trees tried there (BUFx8 or BUFx12 at every sink cluster, a 25 um
diameter: 5.19, 5.38 and 5.08 mW on its estimates against 4.98 mW for this tree) were worse, so the target stays
open with this figure. Every other target of the respin is met.
