Run 39: why the compact part's tree at 1.2 GHz has ten-sink leaves
==================================================================

Release 1.4's ``clk_core`` tree (run 32, rebuilt bit for bit in run 38) has 2,368 buffers and 81,188 um of
clock wire, where the compact derivative at 1.1 GHz, with the same options, has 2,010 buffers and 73,642 um.
The tree builder's log gives the same bound on a leaf for both parts (its message is quoted in
``tools/README.rst``): a leaf takes registers until its slew reaches 32.6 ps at the last clock pin, or until it
has 24 (``-sink_clustering_size``).

Where the leaves differ
-----------------------

The leaves were read from each part's tree database (``cts.def`` of run 38's clean build). The difference is
in the register block's dense leaves (``u_slots``, ``u_replay``, ``u_regs``, ``u_desc`` and leaves that mix
units):

======================================= ================================ ================================
Leaves of 9 to 24 sinks, span < 15 um   Compact at 1.1 GHz (release 1.3) Compact at 1.2 GHz (release 1.4)
======================================= ================================ ================================
9 to 12 sinks                           34 nets                          480 nets, 446 of them BUFx4
21 to 24 sinks                          169 nets, 156 of them BUFx8      2 nets
median span                             11.8 um (21 to 24 sinks)         7.2 um (9 to 12 sinks)
======================================= ================================ ================================

Both parts clock the same registers (SDFHx1 in nearly every leaf, 0.462 fF of clock pin at SS), at the same
density around them (0.47 of the area in the register bins of ``u_slots``), and with the same spread: the
median distance from a ``u_slots`` register to its 1st, 9th and 23rd nearest register is 0.76, 2.27 and
3.73 um in both placements. What differs is the leaf's cell: a BUFx4 meets the 32.6 ps slew at about ten of
these clock pins, and a BUFx8 at about twenty.

Candidates
----------

Each candidate was tried on release 1.4's placement (run 38's ``3_place.odb``), with the flow's tree
preparation and the released options, changing one thing at a time, and the tree step alone run again (about
six seconds each). The power is that of the tree's buffers at the slow corner on placement estimates with the
timer's default activity, for comparing trees only.

========================================== ======= ================================= =========== ===========
Tree step on release 1.4's placement       Buffers Leaves by sinks                   Clock wire  Buffer power
========================================== ======= ================================= =========== ===========
Released options                           2,368   298 of 10, 185 of 9, 89 of 11     81,188 um   5.23 mW
No sink slew limit                         2,368   the same                          81,188 um   -
No skew bound                              2,368   the same                          81,188 um   -
Tree built without timing                  -       226 of 10, 171 of 11              -           -
Diameter 80 um instead of 40 um            2,163   274 of 10, 225 of 9               84,029 um   -
Release 1.3's constraints (909 ps)         2,368   299 of 10, 183 of 9               81,016 um   -
BUFx4 off the buffer list                  2,058   113 of 20, 64 of 19               79,536 um   4.98 mW
BUFx8 for every sink cluster               2,180   79 of 19, 76 of 20                79,173 um   5.19 mW
BUFx12 for every sink cluster              2,035   141 of 24                         79,393 um   5.38 mW
Compact's placement, released options      2,010   153 of 24, 21 of 23               73,642 um   4.31 mW
========================================== ======= ================================= =========== ===========

The compact's own tree is at 909 ps; its buffer power at 833 ps would be about 4.70 mW. Taking BUFx4 off the
compact's list changes its tree little (2,009 buffers, 73,963 um, 4.33 mW), since it drives these leaves with
BUFx8 already.

Cause and options
-----------------

The builder drives the dense leaves of this placement with BUFx4, and the slew aim then bounds them at about
ten sinks. Neither of the builder's options tried here (sink slew, skew bound) nor the diameter, the period,
the clock-pin load or the register spread sets the leaf size. The builder's own option for the aim itself,
which its message names, was not tried; run 43 did. The part's layout settings therefore list BUFx8 and
BUFx12 alone (``CTS_BUF_LIST``, an OpenROAD option, in ``flow/compact1200.mk``); the builder's options, now
chosen by part and grade in ``tools/tools.mk``, stay the released string for all four parts, the 30 ps skew
bound with them. A BUFx8 or BUFx12 forced onto every sink cluster keeps more buffers or costs more power.

On these estimates the tree falls 4.7 % in power, which scales release 1.4's 6.38 mW at TT to about 6.08 mW,
over the 5.84 mW target. This run put the rest of the gap to the compact down to the clock wire (79,536
against 73,642 um). That does not hold: run 43 kept the same wire with a 48 ps aim and read about 5.74 mW
scaled to TT, so the aim, not the wire, bounds the tree's power.

The runs were scratch runs of the tree step, not committed; the first routed trial (run 40) built the same tree
in the flow (2,058 buffers, 79,536 um).
