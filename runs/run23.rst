Run 23: release 1.1 rebuilt against its manifest
================================================

The grade's constraints share the functional SDC with release 1.1, and its flow settings share
``flow/config.mk``, so both changed a file of release 1.1's flow (review finding G1). Release 1.1 must still
build exactly as released. ``make signoff`` now checks release 1.0's and release 1.1's rebuilt ``final.def``
against ``release/1.1/layout.sha256`` before sign-off, and sign-off's ``rebuilt`` check compares release
1.1's committed views (pin placement, pin order, abstract LEF, Liberty at three corners) with the views that
``make handoff`` builds from the rebuilt layout.

Run 23 is ``make signoff`` on a clean clone of commit 8dadddd with an empty ``build/`` and an empty HOME. It
took 47 minutes 39 seconds (flow and ECO at four threads, sign-off at eight, beside run 22's flow and
sign-off) and ended with exit status 0. The rebuilt DEFs match the manifest::

   sha256sum --strict --check release/1.1/layout.sha256
   build/flow/final.def: OK
   build/eco/final.def: OK

and sign-off passed with ``rebuilt`` and ``record`` applied::

   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  frozen       7 of 7 items passed, 267 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe: 31 passed; not applicable: antenna, levels, faults

The ECO added the same 437 hold buffers as in run 20, and every figure equals run 20's (setup +50.6 ps at
SS, hold +11.9 ps at FF, 58,149 placed cells, 89.25 mW). The project's checks passed (floorplan, withdrawn
SRAM, Vt with SLVT on 2.4 %, scan shift, reset). The views differ from those released with 1.1 only in the
abstract LEF's first line, which now carries the views' own banner instead of the writer's stamp; the
Liberty models, pin order and the abstract's body are byte for byte the released ones.

The manifest check fails on a changed DEF
------------------------------------------

The same command was run in a scratch folder holding copies of the two DEFs, first unchanged and then with
one change in release 1.1's DEF: the ``clk_core`` pin moved one M5 track east (``PLACED ( 142188 42 )`` to
``( 142296 42 )``)::

   build/flow/final.def: OK
   build/eco/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

It exited with status 1, which stops ``make signoff`` (and ``make signoff-1200``, which checks release 1.1's
layout before the grade's frozen check starts from it).
