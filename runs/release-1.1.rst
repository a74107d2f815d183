Release 1.1
===========

Release 1.1 is the layout of run 20: release 1.0's routed database with 437 hold buffers added by the ECO
stage, built by ``make signoff`` from a clean checkout of commit 2f7a384, and its hand-off views, built by
``make handoff`` from that layout. The release run judged the same layout from commit 5a126d1, which
adds the ECO report, the run record, run 20's figures (``runs/signoff.csv``, written by ``make record``) and
the pictures::

   PASS  frozen       7 of 7 items passed, 233 s
   PASS  rtl          7 of 7 items passed, 1042 s
           note: not a full proof: 847 of 51048 compare points rest on 20000 random cycles (...)
   PASS  drc          3 of 3 items passed, 1511 s
   PASS  mutants      2 of 2 items passed, 1649 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run (``"release": true``), and it took 27 minutes 39 seconds at eight
threads. Every check that run 20 passed passed again: the ``frozen`` check found no change of ports, pins,
pin order, outline, clock tree, logic or placement against release 1.0's layout (``build/flow/final.def``,
sha256 ``0ff0f8de8f8f...``, the release's own), the ``goals`` check found the hold figure at 0.011939 ns
against its minimum of 0.010, and the ``record`` check found all 20 figures within 2 % of
``runs/signoff.csv``. The four checks that do not apply: no view is listed under ``[[rebuilt]]``, the kit
has no antenna rules, the block has no hardened partition, and no project-specific fault is listed. The
one surviving mutant (bit 27 of a counter) is within the bars, as in release 1.0.

Two notes of the run stand as they stood in release 1.0, and are listed as open in the README. The ``rtl``
check, which compares the RTL with the synthesized netlist, proved 15,413 of the 16,246 registers' next
states and 1,438 of the 1,452 SRAM inputs, and left the other 847 points (833 registers, 640 of them bytes
and 180 next-cell pointers of the receive rows in ``u_rx``, and 14 write-data inputs of the QP-state and
descriptor SRAMs) undecided within its effort; 64 random runs of 20,000 cycles found no difference on them.
The project's own equivalence run (``make equiv``, in CI) gives the placed netlist of release 1.0's flow
equivalent to the RTL, with a certificate that its checker accepted (scan enable held at 0; seen again in
CI on commit 5a126d1), and sign-off's ``equiv`` check proved the ECO layout's netlist
equal to the synthesized netlist at every point. DRC read 101 of the die's 504 windows, the same draw as run
20's. With two further draws on the same layout (``--seed 2`` and ``--seed 3``) the three samples read 204
distinct windows, and the other 300 were not read by the deck (run 37, ``make drc-windows``).

The core is 168.858 x 270.0 um (45,592 um2). The design area after routing is 24,483 um2 (cells and SRAMs,
54 % of the core). Power on the workload is 89.2 mW, an estimate because the SRAMs have typical-only views
(*Pollux-PFE integration*, *Power*). The RTL and ``design.json`` are those of release 1.0 (commit 9d6b607);
the ECO changes no function.

Hand-off views: readings
------------------------

``make handoff`` rebuilt the views from the ECO layout into ``build/eco/handoff``; they came out the same, file
for file (``SHA256SUMS``), as those that run 20's ``make signoff`` had built. ``make handoff-readings`` read
them back as for release 1.0: the timing models, abstract, pin order, SDC, chains and GDS by a reader of
their text, and the netlist with its SPEF in OpenSTA at each corner. The SPEF is the file that sign-off
extracted and timed in run 20 (its report names the ECO's ``final.def``, sha256 ``7cf3bcf7...``); no driver
with a load lacks parasitics at any corner.

The timing models give the same clock figures as release 1.0 to 0.1 ps (the typical mean register arrival
reads 220.0 ps against 219.9):

=========== ======== ========= ===================== ============= ============= ==========
Clock       Corner   Pin cap   Tree path (model)     Mean arrival  Min period    Min pulse
=========== ======== ========= ===================== ============= ============= ==========
clk_core    slow     9.46 fF   219.6 to 323.1 ps     291.4 ps      850.0 ps      130.2 ps
clk_core    typical  9.55 fF   166.8 to 244.2 ps     220.0 ps      615.7 ps      90.8 ps
clk_core    fast     9.69 fF   135.5 to 198.8 ps     178.4 ps      500.5 ps      72.1 ps
clk_reg     slow     11.46 fF  80.3 to 85.3 ps       82.7 ps       521.7 ps      58.8 ps
clk_reg     typical  11.55 fF  64.5 to 68.6 ps       66.4 ps       374.3 ps      41.1 ps
clk_reg     fast     11.69 fF  54.5 to 58.2 ps       56.1 ps       295.7 ps      31.2 ps
=========== ======== ========= ===================== ============= ============= ==========

Against the port budgets of the functional constraints, with the top's registers at the mean arrival and no
driver on the inputs, the models leave these margins at the worst port of each interface (setup at the slow
corner, hold at the fast corner), with release 1.0's in parentheses where they differ; every margin is
positive:

================= ======== =================== ============ ================== =============
Interface         Budget   Input setup         Output setup Input hold, fast   Output hold
================= ======== =================== ============ ================== =============
``flt_``          320 ps   381.1 ps (387.0)    188.5 ps     27.5 ps (20.7)     110.8 ps
``rx_``           365 ps   112.3 ps            173.0 ps     26.7 ps (20.5)     84.8 ps
``rpl_``          365 ps   98.1 ps             126.4 ps     29.5 ps (29.4)     51.4 ps
``sch_``          410 ps   73.5 ps             136.6 ps     29.4 ps            51.9 ps
``rsp_``          410 ps   74.5 ps             146.1 ps     33.2 ps            53.8 ps
``axi_``          455 ps   168.6 ps            117.0 ps     30.2 ps (23.1)     53.4 ps
``db_``           455 ps   248.9 ps (254.4)    169.5 ps     26.0 ps (25.4)     122.0 ps
``reg_``          2.0 ns   1644.4 ps           1695.8 ps    25.3 ps            76.2 ps
``scan_in[6:0]``  454.5 ps 232.6 ps (232.5)                 32.5 ps (19.0)
``scan_in[7]``    2.0 ns   1884.2 ps                        18.4 ps
================= ======== =================== ============ ================== =============

The input hold margins rose where the ECO padded a path from an input port (68 of its buffers), and the
same buffers cost the ``flt_`` and ``db_`` inputs 5.9 and 5.5 ps of setup margin at the slow corner.
``scan_in[7]`` keeps the least hold margin of any port in the model, 18.4 ps, unchanged from release 1.0.

======================== ========================================================================
Read                     Result
======================== ========================================================================
Pin order                ``pollux_pfe.pins`` is the same file, byte for byte, as release 1.0's
                         (``cmp``): west M4 648, north M5 634, east M4 132, south M5 97
Abstract                 172.922 x 274.275 um, equal to the GDS's bounding box; its 1,511 PIN
                         blocks are the same text as release 1.0's; M7 drawn exactly with 11,404
                         shapes (release 1.0: 11,406, two shapes of the nets routed again)
M7 for the top           1,082 of 2,702 tracks free from edge to edge (40.0 %), all 901 kept tracks
                         among them
Supply pins              VDD and VSS, 31 M9 straps each, 1.6 um wide at a 5.4 um pitch
SDC, functional, shift   the same constraints as release 1.0's (639 input and 858 or 866 output
                         budgets, the same values and case analysis); the files differ only in the
                         register clock pin named as the reference of the port budgets
Scan chains              the same file, byte for byte, as release 1.0's: 0 to 6 on clk_core with
                         2,309 flops each, 7 on clk_reg with 79
Netlist and SPEF         58,159 instances (release 1.0: 57,722), 60,187 nets (59,750), 1,511
                         ports; no driver with a load lacks parasitics. 214 drivers have none and
                         no load either: 85 unread input ports, 105 unused SRAM outputs, 8 tie
                         cells and 16 unused cell outputs
======================== ========================================================================

Not read: the GDS beyond its top cell and bounding box (its checksum is that of the GDS that sign-off's DRC
and LVS passed); the abstract in a placer or router of a top; the models path by path against flat timing of
the netlist and SPEF (only sign-off's worst paths were compared); shift-mode timing, which has no model; the
models' power and leakage; the chain file against the netlist (the scan shift test of run 20 passed on the
same layout). The pin order and the Liberty models are not committed, so no ``[[rebuilt]]`` entry compares
them with a rebuild; release 1.0's views were compared from a copy kept outside the repository.

Times
-----

``make signoff`` took 34 minutes 27 seconds from a clean checkout of 2f7a384 (run 20), with the flow and the
ECO at four threads and sign-off at eight; the ECO stage took 5 minutes 41 seconds of that. ``make handoff``
took 1 minute 32 seconds at four threads on its result, while the release run ran beside it at eight
threads, and ``make handoff-readings`` 3 minutes 16 seconds. ``make record`` took 27 minutes 13 seconds at
eight threads, and the release run 27 minutes 39 seconds at eight, with the handoff and then CI beside it.
