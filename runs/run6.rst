Run 6: hold after routing
=========================

The first clean route read hold misses of up to 38.5 ps at the fast corner in the stage report, all
into the SRAMs' write data::

   u_hold.u_pair2.u_high.u_macro/wd_in[8] (fakeram_256x128)  179.60  141.12  -38.47 (VIOLATED)

Two things were wrong. The stage report extracted without the tool's option for timing (now in ``tools/extract_timing.tcl``), and the router's
extraction then leaves the timer without wires until the SPEF is written and read again. The report
timed a layout with no wire load, in which the SRAM clocks, with their 25 fF pins, came 27 ps after
the registers that feed them. With the wires, the same layout missed hold by 2.5 ps at worst, and six
endpoints lay inside the 5 ps margin. The stage reports now extract for timing.

Those six endpoints are real: estimates before routing put too much wire on the short write-data nets,
so the repair at global routing left them alone. A repair on extracted parasitics now follows detailed
routing. On the layout of run 7 it added 414 hold buffers, and routing them left no violation.

=================================== ============= =============
Figure                              Run 6         Run 7
=================================== ============= =============
hold WNS, worst corner, extracted   -2.5 ps       +9.8 ps (fast)
setup WNS, slow corner, extracted   +68.0 ps      +48.6 ps
hold buffers after routing          0             414
detailed route violations           0             0
=================================== ============= =============

Run 6's figures are those of the same layout read with its wires, as the post-route repair read them
before it started.
