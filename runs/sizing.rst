Sizing the fault table
======================

The fault table is the part of the design whose size follows ``FT_ENTRIES``; the specification allows 24 to
48 entries and planned 32, with the aim of about 50,000 placed instances (fill, tap and decap cells aside).

Figures
-------

=============================== ============ ================================================
Build                           Entries      Cells
=============================== ============ ================================================
first synthesis                 32           47,385 (15,497 registers)
trial synthesis                 24           48,371
trial synthesis                 48           54,195
run 9, placed and routed        32           64,148 placed instances and 10 SRAMs
run 10, placed and routed       32           67,006 placed instances
=============================== ============ ================================================

The trial syntheses were of a later RTL than the first one (the marker epoch adds about 1,160 registers),
so the first line is not comparable with the next two. Between 24 and 48 entries synthesis grows by
about 243 cells and 86 registers per entry. Placement, the clock trees, hold repair and scan add about 27 %
to the synthesized count (run 9: about 6,600 hold buffers and 2,000 clock buffers, 13 % of the placed
instances), so an entry costs about 310 placed instances.

Choice
------

``FT_ENTRIES`` is set to 24, the value nearest the planned size. Even there the placed design is expected
at about 61,700 instances, about 23 % above the planned 50,000, because the per-cell and per-slot state
that the rest of the design keeps in flip-flops (about 15,800 registers) does not depend on the
parameter. The design is neither padded nor cut to reach the planned figure. The figure of the final
run is given in the run table.
