Run 43: a leaf slew aim for the compact part's tree at 1.2 GHz
================================================================

Release 1.5's ``clk_core`` tree of the compact part at 1.2 GHz takes 6.06 mW at TT on the workload, against a
target of 5.84 mW. Run 39 tried trees that all kept the builder's leaf slew aim of 32.6 ps, which the builder
takes from the libraries and which another of its options overrides (its message and the option are in
``tools/README.rst``). This run derives an aim from sign-off's clock-pin limit and tries it as a scratch tree
step on release 1.5's placement. Release 1.5 stays the part's layout.

Aim
---

Sign-off limits the slew at register clock pins to 60 ps at TT. The builder times at SS, where a BUFx8 driving
11.5 to 23 fF gives 1.46 to 1.48 times its edge at TT (the kit's LVT Liberty), so 60 ps at TT is about 88 ps at
SS. The released builder options already cap the aim at four fifths of the 60 ps sink slew, 48 ps, less what
routing adds. At 48 ps at SS the edge is about 33 ps at TT, which leaves 27 ps for routing.

The cost is in the registers. For SDFHx1 at SS (LVT, 2.88 fF on QN), the clock-to-output delay grows from 72.9
to 77.5 ps as the clock slew goes from 20 to 40 ps and to 83.5 ps at 80 ps, about 0.23 and 0.15 ps per ps.
The setup time of D falls as the clock edge slows, from 23.8 to 23.0 ps and then 18.2 ps over the same
steps. Between the aim of 32.6 ps and 48 ps, a register-to-register path whose two ends share the slower
edge loses about 2.9 ps of clock-to-output and gains about 1.3 ps of setup, a net cost of about 1.6 ps. The
trees were built at 48 ps, the largest aim that the released sink slew allows, and at 40 ps.

Scratch runs
------------

Each candidate ran the flow's tree stage (``make cts tree`` for the part, in a copy of the working build
outside the checkout) on release 1.5's placement, ``place.def`` sha256 ``8143f4c9...``, with the part's
settings and one change: the aim added to the builder's options. Their SRAM clock step needed a reach of 80
um instead of 40 um. With the 48 ps aim the tree has fewer levels, and no net one level above the leaves had
its driver within 40 um of ``u_desc.u_ram.u_macro`` (the nearest was 69.8 um away), so the stage stopped
(the builder's log gave the leaves' aim as 48.0 ps, in the message that ``tools/README.rst`` quotes)::

   Error: cts.tcl, 90 no net above a parent of a leaf has its driver within 40 um of u_desc.u_ram.u_macro (nearest clkbuf_3_1__f_clk_core, 69.8 um)

The figures below were read on each tree stage's database at SS on placement estimates, with the timer's
default activity. The power is that of the clock-tree buffer class of the power table in the integration
notes (``clkbuf_`` and ``clkload`` cells). Release 1.5's own tree stage reads 5.158 mW on this basis and 6.06
mW in sign-off's power at TT on the workload, a factor of 1.175, so the 5.84 mW target is 4.97 mW here. The
setup figures are those of the stage report after the stage's own repair, the worst end and the worst
register-to-register end.

====================== ======= ============================ ========== =========== ======== ======== ============
Tree                   Buffers Ungated leaves (sinks)       Clock wire Buffer      Scaled   Setup,   Register to
                                                                       power, SS   to TT    worst    register
====================== ======= ============================ ========== =========== ======== ======== ============
Release 1.5 (32.6 ps)  2,074   358, mean 17.0, 111 of 20    79,536 um  5.158 mW    6.06 mW  -3.6 ps  +11.9 ps
Aim 40 ps              1,831   329, mean 18.5, 181 of 24    80,007 um  5.074 mW    5.96 mW  -20.8 ps +12.3 ps
Aim 48 ps              1,764   323, mean 18.8, 196 of 24    79,552 um  4.887 mW    5.74 mW  +10.4 ps +10.4 ps
====================== ======= ============================ ========== =========== ======== ======== ============

The worst ends of release 1.5's tree and of the 40 ps aim are the ``flt_ready`` output, whose budget counts
from the tree's mean arrival and which the flow's later repair closes; the register-to-register ends differ by
1.5 ps, within the estimate's noise and close to the 1.6 ps derived above. The largest register clock-pin
slew on estimates was 47.3 ps at SS and 34.7 ps at TT with the 48 ps aim (37.2 and 25.6 ps, at an SRAM clock
pin, for release 1.5's tree), within the 60 ps limit before routing.

What bounds the target
----------------------

The clock wire is the same in all three trees (79,536 to 80,007 um), so run 39's statement that the wire of
the part's register placement bounds the tree's power does not hold. The aim bounds it: with 48 ps the tree
has 310 fewer buffers and reads 5.74 mW scaled to TT, 0.10 mW under the target, at a cost of about 1.5 ps of
register-to-register setup on estimates. The 40 ps aim saves too little. The figure is an estimate scaled
from one tree to another; only a routed layout with its sign-off run can show it.

A respin with the 48 ps aim is a later job. It needs the aim in the part's builder options (``tools/tools.mk``)
and an SRAM clock step that reaches the descriptor SRAM (70 um, or another rule), and it moves every
register's clock arrival, so it would be read by class against release 1.5 before the swap.

The scratch copies and the logs were not committed. Not run: a tree timed at TT with the workload's activity,
and any routed trial.
