Release 1.0
===========

Release 1.0 is the layout of run 19, built by ``make signoff`` from a clean checkout of commit 9d6b607, and
its hand-off views, built by ``make handoff`` from that layout. The release run judged the same layout from
commit 0ee9537, which adds only the figures of run 19 (``runs/signoff.csv``) and the risk-path report::

   PASS  drc          3 of 3 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pollux_pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run, and it took 25 minutes at eight threads. Every check that run 19
passed passed again, and the ``record`` check, which run 19 wrote rather than compared, found all 20 figures
within 2 % of ``runs/signoff.csv``. The five checks that do not apply: no view is listed under ``[[rebuilt]]``,
no ``[frozen]`` table (this release is a full rebuild, not an ECO), the kit has no antenna rules, the block
has no hardened partition, and no project-specific fault is listed. The one surviving mutant (bit 27 of a
counter) is within the bars; it is listed as open in the README.

Hand-off views: readings
------------------------

The views in ``build/flow/handoff`` were read back by ``make handoff-readings``: the timing models,
abstract, pin order, SDC, chains and GDS by a reader of their text, and the netlist with its SPEF in OpenSTA
at each corner. The SPEF is the file that sign-off extracted and timed in run 19 (its report names the same
``final.def``, sha256 ``0ff0f8de8f8f...``, and ``final.gds``, sha256 ``7819879bb616...``); sign-off's
parasitics check found no loaded net of the 59,538 without parasitics at any corner.

Timing models, read at a 20 ps transition and a 10 fF load; the mean register arrival was measured on the
netlist with its SPEF at the same transition:

=========== ======== ========= ===================== ============= ============= ==========
Clock       Corner   Pin cap   Tree path (model)     Mean arrival  Min period    Min pulse
=========== ======== ========= ===================== ============= ============= ==========
clk_core    slow     9.46 fF   219.6 to 323.1 ps     291.4 ps      849.8 ps      130.2 ps
clk_core    typical  9.55 fF   166.8 to 244.2 ps     219.9 ps      615.7 ps      90.8 ps
clk_core    fast     9.69 fF   135.5 to 198.8 ps     178.4 ps      500.5 ps      72.1 ps
clk_reg     slow     11.46 fF  80.3 to 85.3 ps       82.7 ps       521.7 ps      58.8 ps
clk_reg     typical  11.55 fF  64.5 to 68.6 ps       66.4 ps       374.3 ps      41.1 ps
clk_reg     fast     11.69 fF  54.5 to 58.2 ps       56.1 ps       295.7 ps      31.2 ps
=========== ======== ========= ===================== ============= ============= ==========

Every one of the 1,511 ports is a pin of each model. Clock-to-output falls from corner to corner as it
should: late 256.5 to 682.0 ps at slow, 190.3 to 509.7 ps at typical and 151.4 to 411.2 ps at fast over the
735 outputs with an arc, and no output of the typical or fast model is as slow as in the slow model, so the
fast view does not carry the slow clock-to-output. The 131 outputs without an arc are the constant outputs
that the sign-off configuration lists.

Against the port budgets of the functional constraints, with the top's registers at the mean arrival and no
driver on the inputs, the models leave these margins at the worst port of each interface (setup at the slow
corner, hold at the fast corner); every margin is positive:

================= ======== =========== ============ ============ =============
Interface         Budget   Input setup Output setup Input hold   Output hold
================= ======== =========== ============ ============ =============
``flt_``          320 ps   387.0 ps    188.5 ps     20.7 ps      110.8 ps
``rx_``           365 ps   112.3 ps    173.0 ps     20.5 ps      84.8 ps
``rpl_``          365 ps   98.1 ps     126.4 ps     29.4 ps      51.4 ps
``sch_``          410 ps   73.5 ps     136.6 ps     29.4 ps      51.9 ps
``rsp_``          410 ps   74.5 ps     146.1 ps     33.2 ps      53.8 ps
``axi_``          455 ps   168.6 ps    117.0 ps     23.1 ps      53.4 ps
``db_``           455 ps   254.4 ps    169.5 ps     25.4 ps      122.0 ps
``reg_``          2.0 ns   1644.4 ps   1695.8 ps    25.3 ps      76.2 ps
``scan_in[6:0]``  454.5 ps 232.5 ps                 19.0 ps
``scan_in[7]``    2.0 ns   1884.2 ps                18.4 ps
================= ======== =========== ============ ============ =============

======================== ========================================================================
Read                     Result
======================== ========================================================================
Abstract                 172.922 x 274.275 um, equal to the GDS's bounding box; M1 to M6, M8, M9
                         and the Vt layers closed over the whole block; M7 drawn exactly (11,406
                         shapes)
Signal pins              1,511: west M4 648 (``rx_``, ``rpl_``), north M5 634 (``flt_``, ``db_``,
                         ``axi_``), east M4 132 (``sch_``, ``rsp_``), south M5 97 (clocks, resets,
                         scan, ``reg_``); the pin order file gives the same counts by edge
M7 for the top           1,082 of 2,702 tracks free from edge to edge (40.0 %), all 901 kept tracks
                         among them
Supply pins              VDD and VSS, 31 M9 straps each, 1.6 um wide at a 5.4 um pitch
SDC, functional          clk_core 909 ps, clk_reg 4,000 ps; 639 input and 858 output budgets;
                         ``scan_en`` and ``scan_mode`` at 0
SDC, shift               both clocks 10,000 ps; 639 input and 866 output budgets of 5,000 ps;
                         ``scan_en``, ``scan_mode`` and both resets at 1
Scan chains              0 to 6 on clk_core with 2,309 flops each, 7 on clk_reg with 79
Netlist and SPEF         57,722 instances, 59,750 nets, 1,511 ports; no driver with a load lacks
                         parasitics. 214 drivers have none and no load either: 85 unread input
                         ports, 105 unused SRAM outputs, 8 tie cells and 16 unused cell outputs
======================== ========================================================================

Not read: the GDS beyond its top cell and bounding box (its checksum is that of the GDS that sign-off's DRC
and LVS passed); the abstract in a placer or router of a top; the models path by path against flat timing of
the netlist and SPEF (only sign-off's worst paths were compared); shift-mode timing, which has no model; the
models' power and leakage; the chain file against the netlist (the scan shift test of run 19 passed on the
same layout). The pin order and the Liberty models are not committed, so no ``[[rebuilt]]`` entry compares
them with a rebuild.

Times
-----

``make signoff`` took 32 minutes 24 seconds from a clean checkout, with the flow at four threads and
sign-off at eight, and ``make handoff`` 1 minute 10 seconds at four threads on its result. Sign-off's DRC
reads a sample of the die (101 of its 504 windows of 10 um in run 19 and in the release run). Two more runs of
the DRC check alone on the release layout, with ``--seed 2`` and ``--seed 3``, drew other samples of 101
windows and passed as well (no marker outside the classes that stock blocks break). Windows that none of the
samples drew, about half of the die at least, have not been read by the deck.
