Run 45: the hold ECO on the grade's swapped layout, and its whole record run
=============================================================================

Run 44's swapped layout of the 1.2 GHz grade went through the hold ECO (``make eco`` with
``SPEED_GRADE=1200``, which now starts from the swap's layout), in the working build at commit b8cf8bd. The
views were built (``make handoff-1200``) and copied into ``release/1.6``, and a whole record run (``make
SPEED_GRADE=1200 record RECORD_ONLY=``, every check with ``--record``) wrote the grade's row of
``runs/signoff.csv``. The configuration and views of that run are those committed in 2eec07b.

Hold ECO
--------

The ECO times the swap's layout on sign-off's extraction at every corner, with scan enable free::

   ECO before slow: hold 18.3 ps, setup 23.9 ps, 0 hold ends under 12.0 ps
   ECO before fast: hold 4.0 ps, setup 193.0 ps, 461 hold ends under 12.0 ps
   ECO cells: 476 added, 0 resized, 0 moved
   ECO after slow: hold 20.9 ps, setup 25.4 ps, 0 hold ends under 12.0 ps
   ECO after fast: hold 10.8 ps, setup 191.4 ps, 12 hold ends under 12.0 ps

Hold before and after, and the 476 buffers, are release 1.2's to the tenth of a picosecond: the swap changed
no hold end that the ECO reads. Release 1.2's ECO read setup +45.7 ps at SS before it. The ECO's cell count
against the flow's DEF (``make eco-report``, ``scripts/eco_cells.py``)::

   Cells: 476 added, 0 removed, 5256 resized (5256 Vt swaps, 0 sizes), 0 moved
     Vt SLVT to LVT                      5256
     shift hop between clock leaves       314
     functional input port                123
   Padded ends: 475, 471 of them in the swap's hold list of 1562 ends

So the list held 471 of the 475 ends that the ECO padded; the cones of the other four may hold swapped cells.
Release 1.2's ECO padded the same 475 ends. The script's list check was seen failing once on a list whose
header gave 5 ends for 2 (``FAIL: ... does not begin with the count of its ends``, exit 1).

Record run
----------

The whole run passed every check (50 minutes beside the compact part's rebuild and the views)::

   PASS  rebuilt      6 of 6 items passed, 11 s
   PASS  frozen       7 of 7 items passed, 438 s
   PASS  slack        39 of 39 items passed, 601 s
   PASS  ir           2 of 2 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 2442 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pollux_pfe_1200: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` against release 1.2's flow DEF found no change of ports, pins, pin order, outline, clock tree,
logic or placement, with 476 cells added, 0 removed, 5,256 resized, 0 moved and 949 nets rerouted, and the
goals held the resized cells to the 5,256 swaps and the power under 97.47 mW. The row changed in two
figures, setup 0.046083 to 0.029032 ns and power 97.4768 to 97.3837 mW; the other figures were written
unchanged.

==================================== ======================= =======================
Figure                               Release 1.2 (run 22)    Run 45
==================================== ======================= =======================
Setup at SS                          +46.1 ps                +29.0 ps (``rpl_tready``)
Setup at TT / FF                     -                       +140.2 / +197.8 ps
Hold at FF / TT / SS                 +11.5 ps                +11.54 / +17.9 / +20.4 ps
Port-register skew                   -                       19.0 ps
Static drop VDD / VSS                1.88 / 2.39 %           1.87 / 2.38 %
Power, workload at TT                97.48 mW                97.38 mW
Leakage at TT, every class           1.47 mW                 1.41 mW
Leakage at SS, every class           2.70 mW                 2.35 mW
Cells' leakage at SS, no SRAMs       1.41 mW                 1.06 mW
SLVT cells                           6,853 (11.7 %)          1,597 (2.7 %)
==================================== ======================= =======================

The leakage rows are from ``make power-classes`` on the run (``POWER_RUN`` set to its folder); the SRAMs'
1.29 mW at SS is their typical figure. The cells' leakage reads 1.06 mW against the 1.15 mW target, as run 44
led the plan to expect (about 1.07 mW). The worst setup end at SS is an input port path, and the worst
register-to-register ends (``u_desc.writer_state`` to ``u_desc.credits_q``) keep +29.1 ps.

The ECO's own reading of setup before it (+23.9 ps at SS) lies 5.1 ps under sign-off's reading after it,
where the two agreed within 0.4 ps for release 1.2. The ECO loads all three corners, frees scan enable and
reads the parasitics twice; which of these moves its worst end was not traced. Sign-off's figure is the one
recorded.

Not run here: the project's scan shift and four-state reset simulations and its Vt check on this layout
(``make signoff-1200`` runs them; run 46).
