Run 34: release 1.3's compact derivative with its views committed
=================================================================

``make signoff-compact`` in the main checkout of commit 78fbac9 (28 minutes 23 seconds, from a build folder
whose stamps were current), after release 1.3's views were committed with ``[[rebuilt]]`` entries and the
compact die's feed points moved into ``signoff/pollux_pfe_compact.feed.toml``:

- release 1.1's manifest: both DEFs OK; release 1.3's manifest: both DEFs OK;
- **SIGNOFF PASS** pollux_pfe_compact: 31 passed, not applicable ``antenna``, ``levels``, ``faults``;
- ``rebuilt`` 6 of 6 (pin placement, pin order and abstract equal; no Liberty entry differs), where release
  1.3's run 30 had it not applicable;
- ``record`` 20 of 20, so none of release 1.3's figures moved;
- ``ir``: VDD 1.5904 % at (36.45, 129.87), VSS 2.5076 % at (9.126, 2.7), the same as run 25's;
- ``frozen``: ports and pin order, 0 changes; the project's checks passed (SLVT 5.2 % of 58,510).

Manifests of the other released parts in the same checkout: ``make grade-check`` rebuilt the 1.2 GHz grade
from its floorplan (its pin script's error message had changed) in 13 minutes 37 seconds, and both DEFs
matched ``release/1.2/layout.sha256``; ``make release-check`` matched ``release/1.1/layout.sha256``. The
variables' pairs: ``make SPEED_GRADE=1200 compact-check`` checks release 1.3's own build
(``PART=compact SPEED_GRADE=1100``), ``make PART=compact SPEED_GRADE=1200 release-check`` and ``make
PART=compact SPEED_GRADE=1200 grade-check`` check releases 1.1 and 1.2, and ``make PART=compact
SPEED_GRADE=1300`` and ``make PART=tiny`` stop in the Makefile (``has no configuration or build folder``).
