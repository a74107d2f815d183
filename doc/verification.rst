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
the two edges either way. Sign-off passes the period of the design file, so the 1.2 GHz grade's bench runs at
0.833 ns (``make test-1200``, in CI) and release 1.1's at 0.909 ns.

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
                    up from a random start over the full 24 bits. A record carries the slot's epoch as the
                    receive pipeline knows it (the epoch of the slot's last resume request that the bench has
                    seen, zero after a core reset), taken when the record is made, that is when its packet is
                    diverted. In the workload one in ten second records of a diversion is held back for 60 to
                    600 cycles, so that most of them reach the block after the diversion's resume. A slot's
                    records still leave in the order in which they were made.
Receive source      Sends packets of 2 to 128 beats and end-of-diversion markers. Beat data is a hash of the
                    packet and beat number, so a replayed beat is checked without storing it. It owes one
                    marker, with the request's epoch in ``rx_tuser[11:8]``, for every resume request that it
                    sees, and sends it after a delay, or at once when the slot faults again, so that the new
                    fault's packets follow it. A slot does not fault again with epoch ``e - 1`` while its
                    marker of epoch ``e`` waits in the block. A few runs also send markers that answer no
                    request.
Replay sink         Grants ``rpl_req`` at random, after a fixed number of cycles, or never, and drives
                    ``rpl_tready`` at random.
Resume sinks        Drive ``sch_ready`` and ``rsp_ready`` at random.
Host                Answers each AXI write with ``OKAY`` or, in the workload and the retry runs, an error, and
                    takes a descriptor only at its ``OKAY`` response. It can hold each write channel off for
                    a drawn number of cycles, acknowledges each fault after a delay and returns ring credits
                    through the register port.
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
Retries                                A write that got any response but ``OKAY`` comes again with the same
                                       address and data, and the expected ``PRODUCER`` counts ``OKAY``
                                       responses only.
Resume requests                        Each names an acknowledged fault, on the right link, for a record of
                                       that page taken between the fault's allocation and its
                                       acknowledgement, and never twice for one record. The record must be
                                       the first of its diversion to be taken, and its epoch one less than
                                       the request's. The request's epoch is the number of the slot's resume
                                       requests since the core reset, modulo 16.
Replay latency                         At most 5 cycles from the grant to the first beat's ``rpl_tvalid``,
                                       and no beat without a grant.
Valid until ready                      ``rpl_``, ``sch_``, ``rsp_``, write address and write data hold their
                                       valid and data until the transfer.
Zero data                              Every data output is zero while its valid is low, and ``reg_rdata``
                                       while ``reg_ack`` is low or for a write.
Reset                                  No ready or valid output is high while its reset is asserted, also
                                       2 ps after the reset falls.
Register handshake                     ``reg_ack`` rises only for a request, exactly once for each access,
                                       and falls after ``reg_req``.
Drained state                          At the end of every run, once all traffic has drained, ``STATUS``,
                                       ``FAULTS``, ``COALESCED``, ``STALE_ACKS``, ``JOINS_SKIPPED``,
                                       ``RESUMED``, ``REPLAYED``, ``PRODUCER`` and ``AXI_ERRORS`` equal the
                                       bench's own counts, ``STRAY_MARKERS`` lies within the bench's bounds,
                                       and every held packet has been replayed. ``JOINS_SKIPPED`` counts
                                       every record that was not the first of its diversion, and each first
                                       record has had exactly one resume request.
====================================== =====================================================================

Only the first record of a diversion lists its slot. Any later record of the same diversion is skipped,
because the slot is still listed or, for a late record, because the walk has already read the slot. The
bench tells them apart by the number of resume requests that it had seen when it made each record, so it
knows at the intake which records will be resumed.

A marker leaves no trace at the ports, so the bench infers when the replay engine reaches it. The marker at
the head of a resumed slot's list, with no packet ahead of it, has been reached once the round-robin choice
of a later packet passes the slot, or once replay has been idle for longer than every listed marker could
take. A marker is stray for certain when the slot was resumed again, or took the first record of a new
diversion, before the marker was linked. It is also stray for certain when a new resume request of the slot
appears while a packet ahead of the marker has not started on ``rpl_``, because the walk read the slot
before the replay engine could reach the marker. When the first record of a new diversion arrives while the
marker may still wait, the outcome depends on the cycle and the bench counts it only in the upper bound of
``STRAY_MARKERS``. The model decides the exact value.

Test plan
---------

Each run is named by its ``+test=`` plusarg. The review items are those of the design review (*Design
review*), including the cases M1 to M3 that the protocol models found (*Protocol models*).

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
       Now and then a slot faults again before its marker has arrived, and a second record of a diversion is
       held back until after its resume (76 late records in the run with the model in place of the design).
     - R3, M3
   * - ``coalesce``
     - Back-to-back misses on distinct pages with many, two, one and no free entries, and an entry freed in
       each cycle around a burst of misses. Then four times a full table, from which an entry above the last
       allocation and one below it are acknowledged, followed by two misses.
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
       Then, for every entry in turn, a record on its page in the first cycle after its close, which must
       miss. In the first loop the entries acknowledged before such a record all have odd indexes.
     - R4
   * - ``reg_reset``
     - Each reset alone in each cycle of a register write, at its minimum length, an access in the first cycle
       after it, both resets together, and the register map (credit saturation, masked base bits, ignored
       address bits, unlisted addresses). A phase in scan mode (``scan_mode`` 1, ``scan_en`` 0) makes register
       accesses and traffic around each reset and both together, with the synchronizers bypassed.
     - R5, case 4
   * - ``pair_conflict``
     - Grants delayed by 0 to 7 cycles against back-to-back writes on the same pairs, including 9-beat packets
       followed by the next packet's first cell, in buffers fragmented three ways. Then, after a reset each
       time, every cell in use and two cells freed in one cycle, for eight grant delays.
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
       diversion marker. Then a second record of one diversion, offered 0 to 60 cycles after the first
       fault's doorbell, and the slot's next fault behind the first marker.
     - case 3, M3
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
       slot's packets, and markers for free slots. Last, twice, a marker that waits while its slot is resumed
       fifteen more times.
     - M1, M2
   * - ``wrap_choice``
     - One fault at a time on one slot of each group of four, from slot 255 down to slot 0, each replayed
       before the next. Every choice then comes from the round-robin search that wraps to slot 0, and each
       branch of that search's tree must find its slot.
     - none

The sequences for the allocation candidates, the late-record rule and the epoch limit are these. Each is a
task of the bench, named here, and its run must end with ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Sequence
     - Run
     - What must happen
   * - ``double_release``
     - ``pair_conflict``
     - After a reset the cells are taken in order, so the early slot holds cells 0 to 9, the held slot 10 to
       123 and the late slot 124 to 127. The early slot's packets are replayed, the held slot refills cells 0
       to 8, and a marker for a free slot takes cell 9, the last free one. The marker follows the grant of
       the late slot's first packet by 0 to 7 cycles. With a delay of 5 the read that frees cell 124 falls in
       the marker's R1, where cell 9 is freed, so the next candidate must be 124 (the first free cell after
       9), not 9. The five packets that follow land on other memory pairs if the choice is wrong, and the
       replay of the late slot's next packets moves by a cycle.
   * - ``full_table_release``
     - ``coalesce``
     - Entries on both sides of the last allocation are freed from a full table, and the misses that follow
       take the entries that the model names. The walk frees one entry at a time (an empty list at its
       take, or the last load of a list), and the candidate search runs in every cycle without a
       candidate, so a full table always regains exactly one free entry first and the candidate's old
       position never matters. This sequence cannot tell the two forms of the fault table's candidate apart,
       and passes on both.
   * - record after the close
     - ``ack_race``
     - For each of the entries, a record on the entry's page is taken in the cycle after the doorbell that
       closes it, so its F1 is the first cycle in which the entry is closed. It must miss and write a
       descriptor of its own.
   * - ``late_record``
     - ``late_packet``
     - A slot faults on a page and its packet A is held. A second record of the same diversion (epoch 0) is
       offered 0, 1, 2, 3, 4, 6, 12 or 60 cycles after the doorbell of the first fault. From 1 on it misses
       the closed entry and opens a fault of its own, which is acknowledged, but its join comes after the
       walk's read and must be skipped. The bench then sends marker 1 and packet B of the slot's next fault,
       whose record (epoch 1) waits. Once grants resume, A is replayed and marker 1 ends the hold, and B
       must still be held 30 cycles after the bench has seen the marker reached. The next record then opens
       a fault whose walk resumes the slot a second time, and no more.
   * - ``epoch_limit``
     - ``overlap_hold``
     - A packet of a new slot is held without a grant, and marker 1 of the slot's first resume waits behind
       it. The slot then faults and is resumed fifteen more times, each time with a marker, a new record and
       (every time, or every second time) a packet, which is as far as the requirement under *Diversions and
       epochs* allows. When the grants resume, every packet must leave in order, the markers of resumes 1 to
       15 must be stray and ``STRAY_MARKERS`` must rise by exactly 15, and the marker of resume 16 (epoch 0)
       ends the hold.
   * - ``bad_response``
     - The first fault's write (entry 0, generation 1) is answered with SLVERR; three more slots hit its page
       and four fault on other pages, whose writes succeed. The retry must carry the fault to the ring, and
       its four slots must be resumed and replayed. Then 1 to 6 errors in a row (SLVERR, DECERR, EXOKAY) on
       one write, and a ring base written while a failed write waits for its response or while its retry
       waits for ``axi_awready``: the retry keeps its address and the next descriptor goes to the new base.
     - G1 to G4
   * - ``write_stall``
     - Each write channel is held off for 1 to 20 cycles from its valid while new faults keep F2 writing the
       descriptor queue, with 3 % error responses. The run fails on fewer than 100 queue writes during a
       held write (figure ``queue_writes_in_write_stall``).
     - plan, *Memories*
   * - ``walk_stall``
     - Ten walks of 12 slots, with ``sch_ready`` and ``rsp_ready`` low for 20 to 80 cycles at a time while up
       to 48 new slots join three other pages, so the walk's word must hold while joins write the QP-state
       memory. The run fails on fewer than 100 such cycles (figure ``walk_loads_held_over_joins``).
     - plan, *Memories*
   * - ``reset_access``
     - ``rst_core_n`` falls in each of 26 core cycles of one register access (request seen, detection,
       perform, acknowledge on its way back), for writes and reads of ``CREDIT`` and ``STALE_ACKS`` and a
       read of ``STATUS``, with core resets of 4, 5, 7 and 11 cycles. Each access is acknowledged once and
       never hangs, a read returns the value before the reset or its reset value, and ``CREDIT`` afterwards
       holds only credits written after the reset.
     - G7 to G10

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
``intake_held_cycles_few_entries``  Cycles with a record offered and not taken while the model had fewer than
                                    two free entries (``workload``)
``intake_held_cycles_queue_full``   The same with more than 61 queued descriptors (``workload``)
``intake_held_cycles_no_credit``    Held cycles in which queued descriptors waited for a credit (``workload``)
``intake_held_open_entries``        Mean number of open entries in the cycles of the first figure, and
``intake_held_closed_entries``      of acknowledged entries whose walk had not ended (``workload``)
``cycles``                          ``clk_core`` cycles of the run from the end of reset (``workload``)
=================================== ============================================================================

``intake_beats_per_cycle`` is 1.0 when the design takes every beat that its rules allow.
``fault_records_per_cycle`` counts every offered record, so it also falls in cycles where the interface lets
the block hold a record back. The workload's host keeps at most 24 faults outstanding, but an entry stays in
use from its record until its walk ends, which can leave fewer than two free entries. The held-cycle figures
tell these cycles apart, and the model and the design agree on every one of them. In sign-off's runs at 909
and 833 ps none was held (run 49). The simulator's run of the same workload at 833 ps holds 73 records for
few entries (20.0 open and 3.0 acknowledged entries on average, 53 of the cycles with descriptors waiting
for a credit) and reads 0.984.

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

The seventeen tests run as twelve runs, the most that sign-off takes: five runs join two tests each
(``+test=qp_order+wrap_choice``, ``join_burst+walk_stall``, ``ack_race+stale_ack``, ``reg_reset+reset_access``
and ``bad_response+write_stall``), each test starting from the agents' start settings. In sign-off's build the
twelve runs took 52 to 53 s together (run 49), over the 40 s that keeps its gate simulations and mutants fast. Building the bench in
Verilator with the flags of ``tools/sim.mk`` took 31 minutes on that machine, almost all of it one generated
function into which Verilator expands every test. Your own runs use behavioural models
of the kit cells that the RTL instantiates (the clock gate and a few logic cells), written by
``tools/sim.mk`` into ``build/bench/cells.sv``, and the memory models in ``tb/macros``. A kit cell without a
model there stops the build.

What is not covered
-------------------

The bench holds ``scan_en`` at 0, sets ``scan_mode`` only in the short phase of ``reg_reset``, and does not
compare ``scan_out``. No run asserts a core reset between a write's address and data transfers. Where a
register access and the fall of ``rst_core_n`` meet, ``reset_access`` accepts either outcome (the old value
or zero, ``CREDIT`` at 0 or 3), and only the model decides the cycle. The register port takes a second
acknowledge toggle while it is idle without a second ``reg_ack``, so an access performed twice would show
only in its doubled effect. The stall runs count their cases from the model's state, not from the ports.
A zero-delay simulation cannot show the old fault of the core reset's asynchronous assertion; ``make
reset-cone`` checks the structure that prevents it. It never drives a ``tkeep`` pattern that the interface leaves unsupported, and it checks
the exact cycle of an effect only through the model. Where the interface allows two outcomes, as for a
register access in flight when ``rst_reg_n`` is asserted, or a record that meets a marker's replay step, the
bench's own checks accept both and the model decides. The epoch limit is run up to fifteen resumes while a
marker waits (``epoch_limit``). A sixteenth is outside the requirement on the receive pipeline, and the bench
never sends it.

The counters are 32 bits wide, and the runs never bring one near 2^27. A counter gains at most one a cycle
(``STRAY_MARKERS`` two), and only the core reset clears it, so bit 27 needs about 134 million ``clk_core``
cycles in one run. The workload runs at about 8,600 cycles per second in Verilator (25,571 cycles in 2.97 s
in the run quoted under *Running the bench*), so that would take over four hours against a budget of 40 s
for all runs. A fault on the upper bits of a counter, such as the surviving mutant on bit 27 of the
``JOINS_SKIPPED`` register, is therefore not found.

Known misses
------------

None of the twelve runs fails on the current RTL in sign-off's bench and coverage builds, in its gate
simulations of the synthesized and final netlists of each part, or in the simulator (run 49). Release 2
repaired three faults of the RTL before it. With the memory models' read port
(plan, *Memories*), 13 runs failed on that RTL in Verilator, each first on these ports:

====================== ====================================================================================
Run                    First failure on the RTL before release 2
====================== ====================================================================================
``bad_response``       ``axi_awvalid`` of the retry (cycle 171), then a retried write to the wrong address
``write_stall``        ``axi_wdata`` (cycle 168), then write data changed before ``axi_wready``
``walk_stall``         ``sch_valid`` (cycle 220), then a resume request naming a fault never described
``reset_access``       ``reg_ack`` (cycle 35), 156 mismatches
``join_burst``,        ``sch_valid`` or ``rsp_data``, then a resume request naming a fault never described
``full_table``
``workload`` and five  ``axi_wdata``, then write data changed before ``axi_wready`` (``qp_order``,
others                 ``pair_conflict``, ``reset_phase``, ``late_packet``, ``overlap_hold``)
``reg_reset``          ``reg_ack`` at the start of the handshake after its reset (cycle 21)
====================== ====================================================================================

The other three (``coalesce``, ``ack_race``, ``stale_ack``) passed there. Before the RTL compared a record's epoch with its slot's
(the rule for late records under *Joins and the QP lists*), a late record listed its slot again and the slot
was resumed a second time for one diversion. Three runs make late records and failed on that RTL in both
simulators, with these port mismatches:

================ ========== ========== ====================================================================
Run              Verilator  Simulator  First failure (cycle in Verilator, in the simulator)
================ ========== ========== ====================================================================
``workload``     2,002      2,002      A second resume request for one diversion on ``sch_`` (745, 804)
``reset_phase``  2,001      1,452      ``rsp_valid`` (4,274, 2,044), then a second resume for one diversion
``late_packet``  374        417        ``rpl_req`` in ``late_record`` with offset 1 (1,373 in both)
================ ========== ========== ====================================================================

The runs stop after 2,000 mismatches, so the larger counts are a floor.

On the frozen RTL, which takes the search's empty result as the cell candidate's position,
``double_release`` fails with 62 port mismatches in both simulators, from the delay of 5 on. The current
RTL keeps the position and passes it in both. The same change in the fault table cannot be seen at the ports
(see ``full_table_release``).

The counters' upper bits are not reached (see above), so one mutant survives. In the sign-off's mutants
check on the current RTL (run 49), the runs caught 30 of the 30 mutants drawn over all modules and 19 of the 20
in control logic. ``wrap_choice`` catches the mutant that holds node 126 of the replay's wrapping search at 0
(slots 252 to 255), which every other run let through: in a copy of the RTL with that node held at 0 it fails
in the simulator with 35 port mismatches, while ``qp_order``, ``late_packet`` and ``workload`` pass. The survivor holds bit 27 of the ``JOINS_SKIPPED`` register at 0, and no test within the run
budget can reach it. The mutant that lets a record hit an entry that is not open (the ``entry_open_q`` term
of the hit vector) is caught.
