Run 37: three DRC samples of every released layout
==================================================

Sign-off's DRC runs the kit's deck on a sample of each die's 10 um windows, drawn by a seed: 101 of the 504
windows of the released outline and 80 of the 400 of the compact die in every run. Each part's three samples
are its sign-off run's own draw and two more, each in a run of the DRC check alone with its own folder (now
``make drc-samples`` and its ``-1200``, ``-compact`` and ``-compact-1200`` forms)::

   signoff run signoff/pollux_pfe_compact_1200.toml --only drc --seed 2 -j 4 --out build/compact1200/signoff/drc_seed2

The seed runs ran in the main checkout, whose build folder held the released layouts. Those of the compact
part at 1.2 GHz and the compact derivative's first ran at commit 3b1b169, the others at 3b099fb, which changes
only comments. The 1.1 GHz block's own draw is that of run 36's sign-off run.
``scripts/drc_windows.py`` (``make drc-windows``) then counts the distinct windows that the three samples
read. Each window file holds every shape that touches its window or a 0.6 um margin around it, written whole,
and one tap; the script finds for each file the window whose margin holds at least 97 % of the centres of its
small shapes, with no other window within 95 % of that count, checks that each run read the layout's DEF and
ran on the number of windows that its note gives, and fails otherwise. It was seen failing on the 1.1 GHz
block's older sample folders, which turned out to be of release 1.0's layout (``the run did not read the
layout``), and on one window beside an SRAM before it counted shapes by window.

=============================== ========= ===================================== ========== ==============
Part (layout)                   Windows   Samples                               Distinct   Read by none
=============================== ========= ===================================== ========== ==============
``pollux_pfe`` (release 1.1)    504       run 36's sign-off, seeds 2 and 3      204        300
``pollux_pfe_1200``             504       run 22's sign-off, run 24's seeds     201        303
``pollux_pfe_compact``          400       run 34's sign-off, seeds 2 and 3      172        228
``pollux_pfe_compact_1200``     400       run 32's sign-off, seeds 2 and 3      176        224
=============================== ========= ===================================== ========== ==============

The seed runs of this session all passed (``PASS  drc  3 of 3 items passed``): the compact part at 1.2 GHz
(736 and 702 s), the compact derivative (733 and 635 s; its earlier seed runs of run 29 were no longer kept)
and the 1.1 GHz block's release 1.1 layout (1,109 and 1,063 s at three jobs; the folders of the earlier seed
runs of run 20 were no longer kept, and those left in the build were of release 1.0's layout). The grade's
seed runs of run 24 were kept and counted as they stood, with run 22's own sample. Runs 20 and 24 had counted 204 and 201 distinct
windows by the extent of each window's shapes, by hand; the script reads the same, 204 and 201.

The windows that no sample drew, 1,055 in all, were not read by the deck. The draw favours windows with
more signal wire, so the unread ones lean towards the SRAMs: on the compact part at 1.2 GHz, 119 of the 224
unread windows lie half or more over an SRAM, against 24 of the 176 read (counted from the final DEF's SRAM
places, outside the script).
