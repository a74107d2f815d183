Pollux-PFE verification
=======================

The testbench ``pollux_pfe_tb`` (``tb/pollux_pfe_tb.sv``) runs the design and the reference model
``pfe_ref_model`` side by side. Both get the same inputs, and every output of the design is compared with the
model's in every cycle of its clock. The bench also checks the protocol and the end-to-end function itself,
from the interface specification (*Pollux-PFE interface*), so that a fault shared by the design and the model
is still found. A run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the first
errors and mismatches above it.

How the bench works
-------------------

``clk_core`` takes its period from ``+period_ns=`` (0.909 ns when it is absent), and ``clk_reg`` runs at
4.0 ns from a start phase drawn from the seed. Because 4.0 ns is not a multiple of the core period, the phase
between the clocks walks through every value during a run. A ``clk_reg`` edge that would fall within 15 ps of
a ``clk_core`` edge is moved 30 ps later (0.75% of its period), because zero-delay models could otherwise order
the two edges either way.

Outputs are sampled 1 ps before each rising edge of their clock: the ``clk_core`` outputs before each
``clk_core`` edge, and ``reg_ack`` and ``reg_rdata`` before each ``clk_reg`` edge. Inputs change 20 ps after
the edge. Nothing is judged until both resets have been asserted once, so a run can start from a random
state. Every differing output in a cycle counts as one port mismatch, and the first eight are printed with
their time, cycle, port, expected (model) and seen (design) values. ``scan_out`` is not compared, because its
value in functional mode is set by scan insertion.

The stimulus comes from these agents, all in the bench:

=================== ==========================================================================================
Agent               Behaviour
=================== ==========================================================================================
Fault source        Offers queued records back to back and holds each until ``flt_ready``. Records on one page
                    share ``mkey[31:8]`` and ``va[51:12]``, with random bits elsewhere. Each slot's PSNs count
                    up from a random start over the full 24 bits.
Receive source      Sends packets of 2 to 128 beats and end-of-diversion markers. Beat data is a hash of the
                    packet and beat number, so a replayed beat is checked without storing it. It owes one
                    marker, with the request's epoch in ``rx_tuser[11:8]``, for every resume request that it
                    sees, and sends it after a delay, or at once when the slot faults again, so that the new
                    fault's packets follow it. A few runs also send markers that answer no request.
Replay sink         Grants ``rpl_req`` at random, after a fixed number of cycles, or never, and drives
                    ``rpl_tready`` at random.
Resume sinks        Drive ``sch_ready`` and ``rsp_ready`` at random.
Host                Takes descriptors from the AXI writes, answers each with ``OKAY`` or, in the workload, an
                    occasional error, acknowledges each fault after a delay and returns ring credits through
                    the register port.
Register master     Holds ``reg_req`` until ``reg_ack``, then drops it. It abandons an access when
                    ``rst_reg_n`` is asserted, and in the workload it reads every address at random.
=================== ==========================================================================================

The bench's own checks are listed below. The counts behind the register checks restart with every core
reset.

====================================== =====================================================================
Check                                  Rule
====================================== =====================================================================
Replayed packets                       Every replayed packet equals the oldest received packet of its slot
                                       that has not been replayed (data, keep, last, user on every beat).
Held behind a marker                   A packet that follows the marker of the slot's resume ``n`` on the
                                       stream leaves only after the fault of resume ``n + 1`` was
                                       acknowledged. The check is made when that request appears, and a
                                       drained run may leave none open.
Descriptors                            Each names a record that was offered and not described before, with
                                       the record's fields, the next generation of its entry, and an entry
                                       whose previous fault was acknowledged. Its address is on the ring.
Resume requests                        Each names an acknowledged fault, on the right link, for a record of
                                       that page taken between the fault's allocation and its
                                       acknowledgement, and never twice for one record. Its epoch is the
                                       number of the slot's resume requests since the core reset, modulo 16.
Replay latency                         At most 5 cycles from the grant to the first beat's ``rpl_tvalid``,
                                       and no beat without a grant.
Valid until ready                      ``rpl_``, ``sch_``, ``rsp_``, write address and write data hold their
                                       valid and data until the transfer.
Zero data                              Every data output is zero while its valid is low, and ``reg_rdata``
                                       while ``reg_ack`` is low or for a write.
Reset                                  No ready or valid output is high while its reset is asserted, also
                                       2 ps after the reset falls.
Register handshake                     ``reg_ack`` rises only for a request and falls after ``reg_req``.
Drained state                          At the end of every run, once all traffic has drained, ``STATUS``,
                                       ``FAULTS``, ``COALESCED``, ``STALE_ACKS``, ``JOINS_SKIPPED``,
                                       ``RESUMED``, ``REPLAYED``, ``PRODUCER`` and ``AXI_ERRORS`` equal the
                                       bench's own counts, ``STRAY_MARKERS`` lies within the bench's bounds,
                                       and every held packet has been replayed.
====================================== =====================================================================

A marker leaves no trace at the ports, so the bench infers when the replay engine reaches it. The marker at
the head of a resumed slot's list, with no packet ahead of it, has been reached once the round-robin choice
of a later packet passes the slot, or once replay has been idle for longer than every listed marker could
take. A marker is stray for certain when the slot was resumed again, or took a new record, before the marker
was linked. When a record of the slot arrives while the marker may still wait, the outcome depends on the
cycle and the bench counts it only in the upper bound of ``STRAY_MARKERS``. The model decides the exact value.

Test plan
---------

Each run is named by its ``+test=`` plusarg. The review items are those of the design review (*Design
review*), and the open point is the one that the protocol models raised (*Pollux-PFE protocol models*).

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Run
     - What it covers
     - Review item
   * - ``workload``
     - Receive bursts at one beat per cycle from 64 slots, records in bursts of up to 16 with back-to-back hits
       on one page, a host that keeps at most 24 faults outstanding, random grants and ready signals, write
       errors, a ring that moves during the run, random register reads, stray markers and repeated doorbells.
       Now and then a slot faults again before its marker has arrived.
     - R3
   * - ``coalesce``
     - Back-to-back misses on distinct pages with many, two, one and no free entries, and an entry freed in
       each cycle around a burst of misses.
     - R1, case 2
   * - ``qp_order``
     - A packet and a record of one slot in one cycle and in either order, packets of a slot during its replay,
       a join during its replay, and a slot that faults on a second page while listed on the first, with stray
       markers.
     - R2, case 1
   * - ``join_burst``
     - Sixteen records from new slots in sixteen cycles during a receive burst at one beat per cycle, while a
       walk of eight slots runs. The bench checks that both streams keep their rate.
     - R3
   * - ``ack_race``
     - A record on an acknowledged page in each cycle from two before the doorbell to the end of the walk.
     - R4
   * - ``reg_reset``
     - Each reset alone in each cycle of a register write, at its minimum length, an access in the first cycle
       after it, both resets together, and the register map (credit saturation, masked base bits, ignored
       address bits, unlisted addresses). A phase in scan mode (``scan_mode`` 1, ``scan_en`` 0) makes register
       accesses and traffic around each reset and both together, with the synchronizers bypassed.
     - R5, case 4
   * - ``pair_conflict``
     - Grants delayed by 0 to 7 cycles against back-to-back writes on the same pairs, including 9-beat packets
       followed by the next packet's first cell, in buffers fragmented three ways.
     - R6, case 5
   * - ``reset_phase``
     - Each reset asserted in mid-traffic at several phases of its cycle, and both together, from a random
       start state.
     - R7
   * - ``stale_ack``
     - Repeated and stale doorbells after 4, 8 and 256 reuses of one entry, doorbells in consecutive cycles,
       and doorbells for entries beyond the table.
     - R8
   * - ``late_packet``
     - Packets that arrive in each cycle around a slot's last replay while it is resumed, and then the end-of-
       diversion marker.
     - case 3
   * - ``full_table``
     - 31 entries in use, one acknowledged with 40 listed slots while ``rpl_gnt`` is withheld. The walk must
       finish and free the entry. Then every slot from 0 to 255 in eight rounds of 64 slots on one page,
       spread over the groups of 16 and then in blocks. The joins ascend, so the walk descends and the replay
       choice wraps at many places. In half the rounds the grants wait for the walk, so that all 64 slots are
       eligible at once. Each slot then gets a packet into its emptied list before its marker.
     - case 6
   * - ``overlap_hold``
     - A slot that faults again before its marker is reached. The marker follows a held packet and a packet of
       the new fault follows the marker, while the new record waits at ``flt_`` until the hold has ended or
       arrives in each cycle around it. The old marker is held back on ``rx_`` until the new fault has been
       walked, and a new packet must still be replayed. Also markers of another epoch between a resumed
       slot's packets, and markers for free slots.
     - open point of the protocol models

The plusargs of each run are in ``tools/sim.mk`` (``RUN_`` variables). ``reset_phase`` adds
``+verilator+rand+reset+2 +verilator+seed+8`` for a random start state in Verilator, and the simulator takes
an option for the same purpose.

Figures
-------

=================================== ============================================================================
Figure                              Meaning
=================================== ============================================================================
``replay_latency_cycles``           Largest replay latency seen in the run (every run)
``port_mismatches``                 Output mismatches between the design and the model (every run)
``intake_beats_per_cycle``          Beats taken per cycle in which a beat was offered and the model's
                                    ``rx_tready`` was high (``workload``)
``fault_records_per_cycle``         Records taken per cycle in which a record was offered (``workload``)
``cycles``                          ``clk_core`` cycles of the run from the end of reset (``workload``)
=================================== ============================================================================

Both intake figures are 1.0 when the design keeps up with the load that its rules allow. The host keeps the
fault table below 24 pages in use, so ``flt_ready`` never falls for a full table.

Running the bench
-----------------

The commands are in ``tools/sim.mk``, which the project's ``Makefile`` includes. Run them from the project's
root.

========================= =======================================================================================
Command                   Result
========================= =======================================================================================
``make bench``            Every run in Verilator, built as sign-off builds it, and then in the simulator
``make bench-verilator``  Verilator only
``make bench-model``      Every run with the model in place of the design, to check the bench itself
========================= =======================================================================================

Add ``RUNS="workload late_packet"`` to run a subset. Each run writes ``build/bench/<simulator>/<run>.log``, and
the command ends with a line for each run giving its result and figures. It fails when any run does not end
with ``BENCH PASS``. A run that needs debugging can be repeated with the same seed: every run is fixed by its
plusargs.

The twelve runs take about 9 s together in Verilator. Your own runs use behavioural models of the kit cells
that the RTL instantiates (the clock gate and a few logic cells), written by ``tools/sim.mk`` into
``build/bench/cells.sv``, and the memory models in ``tb/macros``. A kit cell without a model there stops the
build.

What is not covered
-------------------

The bench holds ``scan_en`` at 0, sets ``scan_mode`` only in the short phase of ``reg_reset``, and does not
compare ``scan_out``. It never drives a ``tkeep`` pattern that the interface leaves unsupported, and it checks
the exact cycle of an effect only through the model. Where the interface allows two outcomes, as for a
register access in flight when ``rst_reg_n`` is asserted, or a record that meets a marker's replay step, the
bench's own checks accept both and the model decides. No slot is resumed sixteen times while one of its
markers waits, which the interface leaves to the receive pipeline, so the aliasing of the 4-bit epoch is not
shown.

Known misses
------------

The ``workload`` run fails in the simulator (it passes in Verilator, which sign-off uses, because the two
draw different random streams). From cycle 23,552 ``rpl_req`` rises one cycle later in the design than in
the model. The cause is in the RTL: when every cell is in use, the cell candidate of ``pfe_rx_intake``
takes the search's empty result as its position, so after two cells are freed in one cycle the next search
starts from the wrong place, the design allocates a different cell from the one the interface specifies,
and a later first-beat read of the replay engine meets a receive write on its pair. The fault table's
candidate has the same fault when the table fills, which no run reaches. Keeping the position when the
search finds nothing makes all twelve runs pass in both simulators; the change is not in the frozen RTL
and waits for an ECO. The run stays in the plan as a listed miss.
