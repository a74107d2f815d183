Pollux-PFE design plan
======================

Pollux-PFE is the on-demand-paging page-fault queue and resume engine of one 200 Gb/s port of an RDMA NIC.
When address translation misses on an unpinned page, the block records the fault, writes a descriptor to
the host's event ring, holds the packets of the faulting flows, and once the driver acknowledges the fault
it asks the transmit scheduler or the responder to resume each flow and replays the held packets in order.
It is built in ASAP7 at 1.1 GHz with about 50,000 instances and ten SRAM macros, and is signed off as one
flat level, ``pollux_pfe``.

This plan is the specification of the design's inside. What you see at the ports and registers is
specified in the interface document (*Pollux-PFE interface*), whose cycle rules this plan implements.

Units
-----

=================== ======================== ==================================================================
Unit                Module                   Job
=================== ======================== ==================================================================
fault intake        ``pfe_fault_table``      F0 to F2: registers a record, compares its page tag with every open entry, allocates on a miss, sends joins and descriptors; holds the table and its allocation candidate
descriptor queue    ``pfe_desc_queue``       64-entry FIFO of descriptors in the 64x256 SRAM, and the AXI event writer with ring credits
QP state            ``pfe_qp_state``         F3 joins and the resume walk on the 256x64 SRAM
resume              ``pfe_resume``           doorbell check, walk control, ``sch_`` and ``rsp_`` output registers
rx intake           ``pfe_rx_intake``        R0 and R1: takes beats, allocates cells, writes cell metadata, links packets to slot lists
hold buffer         ``pfe_hold_buffer``      four lockstep pairs of 256x128 SRAMs (``pfe_hold_pair``), write and read ports, pair select
replay              ``pfe_replay``           slot choice, first-beat holding register, beat reads, output FIFO, ``rpl_`` port
register block      ``pfe_reg_block``        core registers and counters, core half of the register handshake
register port       ``pfe_reg_port``         ``clk_reg`` half of the register handshake
helpers             ``pfe_round_robin``,     first-set search after a position; SRAM, clock-gate and synchronizer wrappers
                    wrappers
=================== ======================== ==================================================================

The instance names of the memories are fixed for the floorplan: ``u_hold/u_pair0`` to ``u_pair3``, each
with ``u_low`` and ``u_high``; ``u_qps/u_ram``; ``u_desc/u_ram``. Inside each wrapper the macro is
``u_macro``.

Fault intake
------------

F0 registers the record (``flt_data`` and a valid bit) at the edge of the transfer. F1 compares the tag
with all ``N`` entries, qualified by each entry's open bit, and ORs the matches into a hit. A miss writes
the candidate entry at the end of F1: valid, open, tag, generation plus one and an empty list head. The
next record in F1 compares against the new entry without a bypass.

The candidate is a registered index with a valid bit. Every cycle a search over the free-entry vector of
that cycle finds the first free entry after the candidate's index, in increasing order with wrap-around.
The candidate itself is masked out of the search while it is valid, and searched last while it is not.
The next candidate is that result after an allocation, or when the candidate is not valid; otherwise the
candidate stays. Only the final 2:1 select depends on the hit, so F1 carries the compare, the hit OR, the
select and the write enables, about 600 ps at 48 entries against the 909 ps period. This replaces the
two-choice scheme of the first plan, which could hand the same entry to two back-to-back misses when an
entry was freed during a burst (second review, case 2).

F2 encodes the hit vector (or takes the allocated index), reads the entry's generation, writes a miss's
descriptor into the queue and passes the join to F3. ``flt_ready`` is computed from registers only: the
free-entry count and the queued-descriptor count. Two free entries are required because the record in F1
may take one.

The entry's list head (slot and valid bit) lives in flip-flops beside the tag and is written only by F3.

QP state and the resume walk
----------------------------

The 256x64 SRAM holds one word per slot, written only by F3 joins and read only by the walk:

========== ======== =======================================
Field      Bits     Meaning
========== ======== =======================================
index      5:0      Fault-table entry
gen        15:8     Generation
next       23:16    Next slot on the entry's list
next valid 24
dir        25       0 requester, 1 responder
psn        55:32    PSN of the joining record
========== ======== =======================================

The per-slot flags (listed, resumed, epoch) are flip-flops in the slot table, so a join decides in one cycle whether it
links: a join for a listed slot is skipped, and so is a late record, whose epoch (carried from
``flt_data`` through F0 and F2) differs from the slot's epoch flip-flops. Any other join writes the whole
word, so no field is ever read back and written from a stale copy. A join therefore costs one memory write, and the walk one read per
slot. Joins take priority over the walk.

Port demand, per event, at one record per cycle (the intake's limit) and at line rate:

================================= ======================= ===========================================
Event                             Memory accesses         Rate
================================= ======================= ===========================================
record of a slot not yet listed   1 write                 at most 1 per cycle
record of a listed slot           none                    at most 1 per cycle
late record                       none                    at most 1 per cycle
resume of one slot (walk)         1 read                  1 per 3 cycles while a walk runs
packet received or replayed       none                    up to 1 beat per cycle
================================= ======================= ===========================================

The port is busy at most one cycle per record, so F3 never waits and needs no queue behind it. The walk
reads in the cycles that joins leave free; a burst of 16 records from new slots delays a walk by 16 cycles
and never slows intake. The receive path never touches this memory, since each slot's list head and tail
are flip-flops in the rx intake.

The walk takes the lowest closed entry once no join for it is in F2 or F3, so every join that hit the
entry before it closed is on the list when the head is read. Per slot it spends one cycle reading, one
with the data on the SRAM output (registered at its end, in that cycle only), and one or more loading the
resume request, while the registered word holds.
It marks the slot resumed when it issues the read. It frees the entry at the load of the last request.
Because the walk only sets resumed flags and hands requests to ``sch_`` and ``rsp_``, an entry's release
never depends on replay progress (second review, case 6).

Rx intake and the hold buffer
-----------------------------

R0 is the cycle after a beat is taken. At the take, the intake chooses the beat's cell (the current cell,
or the candidate cell when the packet starts or the current cell is full) and registers the beat, its cell
and its index within the packet. In R0 the beat is written to memory pair ``(cell + beat) mod 4`` at word
``{cell, beat[2]}``, and the cell's metadata row is updated:

========== ===== ====================================================
Field      Bits  Written
========== ===== ====================================================
next       7     when the packet continues into a new cell
count      3     every beat: its index within the cell
eop        1     every beat: its ``tlast``
bytes      5     every beat: number of ``tkeep`` bits set, minus one
psn        24    first beat of a packet
marker     1     every beat: 1 for an end-of-diversion marker
epoch      4     a marker's epoch
========== ===== ====================================================

R1 is the cycle after the last beat's R0. It links the packet (first and last cell) to its slot: an empty
list gets a new head, a non-empty one gets the old tail's next pointer. If replay removes the slot's last
packet in the same cycle, the new packet becomes the head. A marker takes a cell whose metadata row
records it as a marker with its epoch (no memory write); R1 links it like a one-cell packet, or frees
its cell at once if the slot is free.

Markers travel in the lists because a slot can fault again before the receive stream delivers the marker
of its previous resume. The Murphi models found two failures of the first rule, in which a marker ended
the hold as soon as the list was empty: a packet diverted for the new fault was replayed before that fault
was acknowledged, and a marker delayed past the next resume ended that resume's hold, leaving the next
packet held for ever. In stream order, with the epoch, each marker ends the hold that it answers.

The epoch has four bits. A one-bit epoch was found too short by the testbench's workload: a slot resumed
twice before its two markers arrived, then joined and resumed a third time, matched its oldest marker and
ended the third hold early. That trace needed a second record of one diversion to resume the slot again,
which the late-record rule now stops: a slot is resumed once a diversion. With four bits an old marker
can be mistaken for a current one only if its slot is resumed sixteen times while the marker waits in the
slot's list. The interface states this as a requirement on the receive pipeline (*Pollux-PFE interface*,
section *Diversions and epochs*), which the block does not check. Each resume needs a fault, its
acknowledgement and its walk, while the marker waits only for the replay of the packets ahead of it.

The late-record compare sits in F3 beside the listed flag: a 256-to-1 select of the slot's four epoch
bits and a 4-bit compare, in front of the QP-state memory's enable and the walk's grant.

Each lockstep pair shares address, enable and write enable; the low macro holds ``tdata[127:0]`` and the
high macro ``tdata[255:128]``, so a pair acts as a 256x256 memory with the port timing of one macro.
Consecutive beats of a packet fall into different pairs, and a write always takes its pair.

Replay
------

The engine holds one slot at a time. In the cycle after it takes a slot it tries to read the head cell's
first beat; the read waits while R0 writes that pair. The beat is registered into the holding register two
cycles after its read is issued. ``rpl_req`` is registered; it rises at the edge after a cycle in which the
holding register is full, no beat of the previous packet is in the output FIFO and no read is in flight.

The output FIFO holds three beats; its head drives the ``rpl_`` outputs. After the grant is registered,
the holding register enters the FIFO (shown in the second cycle after the grant cycle), and the remaining
beats are read in order, one per cycle when their pair is free and the FIFO's entries plus the reads in
flight number fewer than three. Each read enters the FIFO two cycles after it is issued. The engine moves
to a cell's next pointer after issuing that cell's last read, and frees the cell at the same edge. When it
issues the packet's last read it updates the slot: the head becomes the last cell's next pointer, or the
list becomes empty if the last cell is the tail. It is then idle again.

Because the first beat waits in the holding register, write conflicts on the first pair cannot delay it:
the replay latency is 2 cycles in every case. Without the holding register, three consecutive writes to one
pair (the end of a 9-beat packet followed by the start of the next) would have made it 6 (second review,
case 5). Later beats may have gaps; the stream rules allow them.

The choice of the next slot is a round-robin search over the 256 eligibility bits, registered every cycle
and checked against the current flags when the engine takes it.

Event writer
------------

The queue is a FIFO with read and write pointers over the 64x256 SRAM. F2's writes take the port; the
writer reads in a cycle without a write, registers the SRAM output into the ``axi_wdata`` register at the
edge after the read data appears, and only there, and raises both valids there. One write is outstanding
at a time, which is ample: a new fault needs one descriptor, and the table holds at most ``N`` faults.
A write that gets any response but OKAY is sent again from the same registers, address and descriptor,
until it gets OKAY. A descriptor is the only place where the driver learns a
fault id, so dropping it would leave its entry open and its flows held until a core reset.

Register block and handshake
----------------------------

The register port in ``clk_reg`` registers the request's address, write flag and data, and flips its
request toggle. The core half synchronizes the toggle in two stages, compares it with a third register,
performs the access in the next cycle, registers the read data and flips the acknowledge toggle.
Detection and the perform stop during a core reset on a copy of the core reset synchronizer's output that
a plain two-stage synchronizer in ``clk_core`` asserts and releases, never on the asynchronously asserting
core reset itself. That reset would reach ``request_seen``, ``perform_pending``, ``acknowledge_q`` and the
read data register at different times at the edge where it arrives, and an access could then be performed
twice or never. The copy is taken from the synchronizer's output rather than from ``rst_core_n``, so that
the handshake never runs in a cycle in which the core is still in reset; it starts two cycles after the
core. The
register half synchronizes that toggle in two stages, detects the change, and raises ``reg_ack`` with
the read data. Address, data and read data cross as held data, qualified by the synchronized toggles.

Clocks and resets
-----------------

=========== ========== ===================================================================
Clock       Period     Domain
=========== ========== ===================================================================
clk_core    909 ps     everything but the register port half
clk_reg     4.0 ns     ``pfe_reg_port`` and its synchronizers
=========== ========== ===================================================================

Each reset has an asynchronously asserting synchronizer in its own domain (``pfe_reset_sync``), bypassed
in scan mode. All other flip-flops use synchronous resets, from it or, in the register handshake, from
plain synchronizers, because ASAP7 scan flip-flops have no
asynchronous reset. Ready and valid outputs are ANDed with the synchronizer's output, which falls at
once, so no transfer is offered or taken at the edge that enters reset. Data outputs are ANDed with their
valid.

The register reset also enters ``clk_core`` through a plain two-stage synchronizer that resets the core
half of the handshake, and the register half is reset by a second plain two-stage synchronizer in
``clk_reg`` rather than by the asynchronously asserting one. The core half therefore stops detecting
requests before the register half clears its toggle (second review, case 4). The core reset does not
reach the register half at all: the core half keeps its toggles through a core reset, so an access in
flight is performed once, before the handshake's own synchronizer of the core reset stops it or after the
core leaves reset, instead of being acknowledged unperformed or repeated (first review, R5). This departs from the first plan, in which either reset cleared both halves.

Clock gates with a test enable from ``scan_en`` are instantiated only through ``pfe_clock_gate``, on
register rows written as a whole (fault-table entries, cell metadata rows, slot rows). Scan flip-flops
are inserted after synthesis: chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_reg``.

Timing margins
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS, TT and FF, on parasitics extracted from the layout,
in the functional and the shift mode. Every margin below comes on top of the cells' own timing.

===================== ====================== ==========================================================
Margin                Value                  Reason
===================== ====================== ==========================================================
setup uncertainty     27 ps on each clock    jitter and skew that the block cannot see
hold uncertainty      8 ps on each clock     the same, for the early edge
on-chip variation     5 % on every delay     late paths slowed, early paths sped up
SRAM derate           10 % more on delays    the SRAMs have a typical view only
                      and checks
hold slack            at least +10 ps at     the top cannot pad a path inside the hard block
                      every corner and mode
===================== ====================== ==========================================================

The hold slack is counted after the 8 ps of hold uncertainty. The top times the block flat, with its own
clock tree driving the block's clock pins, and there a hold path inside the block can read a few picoseconds
worse than in the block alone. Only the block can add delay to such a path, so the block keeps 10 ps of hold
slack of its own at every corner, and the sign-off configuration holds the run's worst hold slack to it.

Speed grade: 1.2 GHz
--------------------

The 1.2 GHz grade, ``pollux_pfe_1200``, is the same RTL in the same outline, with the same pins, pin order,
M7 keep-out and supply pins as release 1.1, so that it drops into the same place in the top's floorplan. Only
``clk_core`` and its interface budgets change. Each interface keeps its share of the core period, because the
top closes its side of the port at the same clock, and the budgets are rounded up to the next picosecond:

=================== =============== ===============
Item                1.1 GHz         1.2 GHz
=================== =============== ===============
``clk_core``        909 ps          833 ps
``flt_``            320 ps          295 ps
``rx_``, ``rpl_``   365 ps          335 ps
``sch_``, ``rsp_``  410 ps          377 ps
``axi_``, ``db_``   455 ps          418 ps
crossing bound      909 ps          833 ps
=================== =============== ===============

``clk_reg``, the shift clock, the ``reg_`` budgets, the uncertainties and the +10 ps hold margin do not
change. The constraints hold both grades, and ``PFE_SPEED_GRADE`` chooses one at every step. Synthesis,
placement, repair, the stage reports, the views and sign-off all read the grade from the same make variable,
``SPEED_GRADE``, whose default (1100) builds release 1.1. The grade has its own build folder, and its flow
places the pins from release 1.1's committed pin placement before the pin placer runs, so the placer finds
none left to place.

Release 1.1's routed layout was timed at 833 ps with the grade's constraints on sign-off's extraction, to
see what the grade has to close. Only the slow corner of the functional mode misses:

====================================== ========= ========= ========= ============================================
Class (start to end)                   Failing   Worst ps  Total ps  What it needs
====================================== ========= ========= ========= ============================================
``u_regs`` counters                    5         -16.9     -52.7     64-bit increment: SLVT and sizing on the
                                                                     carry logic
``u_fault`` tag compare                13        -10.9     -56.5     record field fanned out to every row: buffering
                                                                     and SLVT
``u_replay`` to ``u_slots`` gates      21        -8.4      -50.6     cell index to 256 clock-gate enables, which
                                                                     see an early clock: buffering, sizing
``u_rx`` candidate search              6         -6.9      -18.3     first-set search: SLVT
``u_desc`` to ``u_regs`` read data     1         -5.6      -5.6      north to south-east: placement, buffering
core reset to ``u_desc`` credits       1         -2.3      -2.3      reset fanout: buffering
register-port crossing bound           1         -0.2      -0.2      26-level read mux: SLVT and sizing
inputs, outputs, SRAM paths, shift     0                             ``sch_`` input keeps +7.6 ps, SRAM inputs
                                                                     +26.6 ps
====================================== ========= ========= ========= ============================================

All 48 failing endpoints are core-to-core or crossing paths on logic depth, fanout and one long wire, not on
SRAM pins or ports, and the worst misses by 16.9 ps with SLVT on 2.4 % of instances. The grade's flow is
therefore release 1.1's flow at the new period: synthesis at 833 ps restructures the counters and the
compare for it, and the placement and post-route repairs have both Vt flavours, sizing and buffering, as at
1.1 GHz. No useful skew is planned: the tree keeps its 30 ps skew bound, since the clock-gate paths are
the only class that skew would help and they have fanout to remove first. A class that these steps leave
open is looked at from its paths at placement or global routing before another run.

The crowded M6 band of release 1.0's global routing (1,272 of its 1,312 crowded gcells lie between x = 20
and 80 um and y = 40 and 140 um, all of them horizontal) carries the hold buffer's own buses. By gcells
crossed, 21 % are ``u_rx`` nets, 18 % ``u_replay`` nets, 16 % the gated clocks of ``u_rx``'s metadata
rows, 12 % read data from the pair select to replay, 11 % inside the pair select, 8 % SRAM read data and
7 % write data into the SRAMs. None of the failing classes above runs through it except the ``u_rx``
search, so the faster grade should add few repeaters there. The SRAM paths keep more than 26 ps at 833 ps.
Global routing's overflow and the band's gcells are read again on the grade's first run.

Leakage recovery (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 closed the grade with SLVT on 11.7 % of its instances (6,853 of 58,815), which puts the cells'
leakage at SS at 1.41 mW with the SRAMs out (2.70 mW less the SRAMs' 1.29 mW, run 36). No step returned those
cells to LVT once routing had left them slack. Release 1.6 adds the Vt swap of the compact part at 1.2 GHz to
the grade as an ECO on release 1.2's routed database. The grade's flow through routing and GDS is not
touched, so its final DEF still matches the first line of release 1.2's manifest, and the placement, tree,
wiring, skew and SRAM clocks are release 1.2's. The swap (``make swap``) runs on that database, and the hold
ECO then starts from the swap's layout.

============================== ============================ ========================================
Figure                         Release 1.2                  Target of release 1.6
============================== ============================ ========================================
Cell leakage at SS, no SRAMs   1.41 mW                      at most 1.15 mW
SLVT share                     11.7 %                       reported
Flow's final DEF               ``ebc94d83...``              unchanged
Setup at SS                    +46.1 ps                     at least 0; about +25 to +30 ps expected
Hold at FF                     +11.5 ps                     goal +10 ps at every corner, by the ECO
Static drop VDD / VSS          1.88 / 2.39 %                under 3 %
Power, workload at TT          97.48 mW                     below release 1.2's; about 97.3 mW
============================== ============================ ========================================

Swap. SLVT cells go to the LVT cell of the same footprint, most setup slack first, and a swap that takes an
end under the margin is undone. No cell moves, no other size changes and no net is routed again. The margin is
release 1.5's, 25 ps on the flow's extraction. The grade's flow read +36.6 ps there before its ECO and +46.1 ps
at sign-off after it, but that 9.5 ps offset between the two extractions does not carry over. After a swap,
hundreds of ends sit at the margin, and sign-off's worst is the one whose offset is smallest (release 1.5: 5.5
ps before its swap, 2.1 ps after it, then +28.9 ps after the ECO), so about +25 to +30 ps is expected at
sign-off.

Hold list. The swap leaves alone every cell in the fan-in of an end that the ECO is expected to pad, and the
other loads of those cones' nets. The ECO reads hold with scan enable free, so that the shift hops count, on
sign-off's extraction, which reads hold 1 to 3 ps worse than the flow's. In release 1.2, 314 of the 476 ends
that the ECO padded were shift hops. The grade therefore lists its hold ends at FF with scan enable free and
under 15 ps, the ECO's 12 ps margin and 3 ps for the extraction (``SWAP_HOLD_SCAN`` and ``SWAP_HOLD_MARGIN``
in ``flow/eco.mk``). The compact part at 1.2 GHz keeps its own list (scan enable held at 0, 12 ps), so that
release 1.5's swap is unchanged.

Leakage. Release 1.5 swapped 82 % of its SLVT cells because its new tree left most paths with slack. The grade
keeps its tree, and its worst end lies 11.6 ps above the margin. At 63 to 68 nW saved per swap at SS, 1.15 mW
needs about 60 % of the 6,853 cells swapped. The first swap on release 1.2's routed database (run 44) listed
1,562 hold ends, kept 337 SLVT cells in their cones, and swapped 5,256 of the 6,853 (76.7 %). On the flow's
extraction it read the cells' leakage at SS at 1.059 mW (1.408 mW before), SLVT on 2.7 % of the timed cells,
and setup +25.4 ps (+36.6 ps before). The hold ECO adds a few hundred LVT delay cells, so the cells' leakage
at SS is expected at about 1.07 mW in the power-by-class table of the sign-off run, against the 1.15 mW
target.

Configuration. As for release 1.1's hold ECO, the grade's sign-off configuration compares the final layout
with the ECO's start, release 1.2's flow DEF, which the manifest pins. ``[frozen]`` keeps ports, pins, pin
order, outline, placement, clock tree and logic; its figures must read no cell moved, and cells resized equal
to the swaps plus the ECO's resizes. The drop-in property against release 1.1 (ports, pins, pin order,
outline) rests on release 1.2's release run, which judged the same start, and on the project's pin check at
the floorplan and placement stages. The power target is a goal of the configuration; the leakage at SS comes
from the power-by-class script. ``make eco-report`` counts Vt swaps apart from resizes, against the flow's DEF.

Record and release. The grade's row of ``runs/signoff.csv`` holds +46.1 ps, and ``record`` allows 2 % of the
period (16.7 ps), so a reading under +29.4 ps fails it. The row is renewed from the swapped layout's whole
record run before the sign-off and release runs, and release 1.2's figures stay in its release record.
Release 1.6's manifest (the flow's DEF, the swap's and the ECO's) and views go into ``release/1.6``, the
grade's manifest check and ``[[rebuilt]]`` entries read them, and ``release/1.2`` stays as released.

Result. The hold ECO on the swapped layout (run 45) padded the same 475 ends with the same 476 buffers as
release 1.2's, 471 of those ends in the swap's hold list, and sign-off read it as follows:

============================== ============================ ============================ ========
Figure                         Release 1.2                  Release 1.6 (run 45)         Target
============================== ============================ ============================ ========
Cell leakage at SS, no SRAMs   1.41 mW                      1.06 mW                      met
SLVT share                     11.7 % (6,853)               2.7 % (1,597)                reported
Flow's final DEF               ``ebc94d83...``              ``ebc94d83...``              met
Setup at SS                    +46.1 ps                     +29.0 ps                     met
Hold at FF                     +11.5 ps                     +11.54 ps                    met
Static drop VDD / VSS          1.88 / 2.39 %                1.87 / 2.38 %                met
Power, workload at TT          97.48 mW                     97.38 mW                     met
============================== ============================ ============================ ========

``frozen`` found no change of ports, pins, pin order, outline, clock tree, logic or placement against the
flow's DEF, with 476 cells added, 5,256 resized (every one a Vt swap) and none moved.

Memories
--------

=================== ==================== ===== ==============
Role                Macro                Count Size (um)
=================== ==================== ===== ==============
hold buffer         ``fakeram_256x128``  8     16.72 x 84.0
QP state            ``fakeram_256x64``   1     16.72 x 42.0
descriptor queue    ``fakeram7_64x256``  1     33.25 x 46.8
=================== ==================== ===== ==============

The withdrawn ``fakeram7_256x256`` shape is never instantiated. The flow works from a run-time copy of the
platform that leaves its views out, and a project check fails if the name appears in a netlist, DEF, LEF
list or GDS. The macros have a typical timing view only, so figures that rest on them are estimates and
sign-off derates them by 10%. The macros read in every enabled cycle: in the cycle after a read the output
holds the word read, after a write the old word of its address, and after a cycle without ``ce_in`` it is
undefined. Every read
path therefore registers the read output in the cycle after its read and only then (descriptor fields,
the walk's word, the replay's holding register and FIFO). The behavioural model of each macro in the
testbench folder gives the same read port, with a random word in each cycle without ``ce_in``.

Floorplan
---------

The outline follows from the first synthesis of the full design: 47,385 cells (15,497 registers) with
8,066 um2 of standard cells, plus 13,494 um2 of macros. At 48% starting utilization of cells and macros
together and an aspect ratio of 1.6 (height to width), the core is 167.454 x 267.840 um (44,851 um2), and
the die, with its margin for the pins, 171.525 x 272.040 um.

=========================== ============================================================================
Region                      Contents
=========================== ============================================================================
south-west, four columns    the hold buffer: one lockstep pair per column, low macro below and high macro
                            above (168 um with a 0.96 um gap), each column 16.72 um wide behind an 18 um
                            channel to its west for that pair's address register and repeaters; the four
                            columns take 138.9 um of the 167.5 um width
west edge channel           rx input registers, the pair select, the replay FIFO and the ``rpl_`` output
                            registers, beside the ``rx_`` and ``rpl_`` pins
above the hold buffer       the QP-state macro, one channel up, near the middle, where the fault, rx,
                            resume and replay logic meet
north-east corner           the descriptor-queue macro, under the ``axi_`` pins
north                       fault intake and the fault table, under the ``flt_`` pins
east                        the resume engine beside ``sch_`` and ``rsp_``
south-east                  register block and register port, beside ``reg_``, clocks and scan
=========================== ============================================================================

Every macro is placed at R0, so its M4 pins face west, towards the logic that drives it. The pins are
placed by edge: ``rx_`` and ``rpl_`` on the west; ``flt_``, ``db_`` and ``axi_`` on the north; ``sch_`` and
``rsp_`` on the east; ``reg_``, clocks, resets and scan on the south.

Signals route on M1 to M7. Routing obstructions cover every third M7 track over the full height before
global routing, so a third of the M7 tracks stay free from the south edge to the north edge for the top's
crossing buses, and the abstract view carries them. The power grid uses M1 and M2 rails, sparse M5 and M6
straps (M5 also over the macros, to reach their M4 supply pins), short M7 stubs only at the via stacks,
and an M8 and M9 mesh whose M9 straps are the block's supply pins.

Compact derivative
------------------

The NIC carries two of these blocks, and release 1.1's outline leaves about half of its core empty (48 % of
it taken at the start, 54 % after routing). The compact derivative, ``pollux_pfe_compact``, is the same RTL,
testbench, clocks and port budgets as release 1.1 (1.1 GHz, the released design file) in a 1.6:1 outline of
at most 80 % of release 1.1's die, 37,943 um2, with the same ports and the same pin order on each edge. It
has its own sign-off configuration (``signoff/pollux_pfe_compact.toml``), layout settings
(``flow/compact.mk``, which include release 1.1's and replace what differs), build folder
(``build/compact``) and make targets (``make signoff-compact`` and the other ``-compact`` targets). One make
variable, ``PART``, chooses them; its default, ``full``, builds release 1.1 and, with ``SPEED_GRADE=1200``,
the 1.2 GHz grade, exactly as released.

=========================== ========================== ==========================================================
Item                        Release 1.1                Compact derivative
=========================== ========================== ==========================================================
die                         172.922 x 274.275 um       154.66 x 244.84 um (37,866.9 um2)
core                        168.858 x 270.0 um         2 um inside the die; the rows snap it to 150.61 x 240.57 um
                                                       (2,789 sites by 891 rows), aspect ratio 1.597
starting utilization        48.1 % (target 48 +/- 1)   about 60.7 %, a consequence of the slot; measured and
                                                       reported by the floorplan check, which takes its targets
                                                       per part
hold-buffer channels        18 um                      16 um
QP-state SRAM               above the hold buffer,     on top of the third hold-buffer column, one pair gap
                            one channel up             above it
descriptor SRAM             north-east corner          north-east corner
pins                        by edge, pin placer        release 1.1's edges and order, placed by a script, fixed
M7                          every third track kept     the same rule
                            free edge to edge
supply                      M8 and M9 mesh, M9 pins    the same structure on the new outline
feed points                 6 by 8 bumps               5 by 7 bumps at the same pitch, centred on its die
hold                        ECO at 12 ps, +10 ps goal  the same ECO and goal
=========================== ========================== ==========================================================

Row budget
~~~~~~~~~~

The budget takes release 1.1's cell area by region from its final layout (fill and decap cells left out, taps
counted) and the rows that the compact gives each region, read from the compact's floorplan
(``scripts/region_density.py``; ``make PART=compact regions`` prints the same table for a placed design).
The regions follow the hold buffer: each channel west of a column, the east strip east of the last column,
both 168.96 um tall, and the region above the hold buffer (y over 171.1 um).

=================== ============== ============== ============== ============== ============ ============ ============
Region              1.1 rows um2   1.1 cells um2  1.1 density    compact rows   at 1.1's     planned      planned
                                                                 um2 (16 um)    cells        cells um2    density
=================== ============== ============== ============== ============== ============ ============ ============
channel 0           2,907          1,259          43.3 %         2,542          49.5 %       1,259        49.5 %
channel 1           2,734          1,412          51.7 %         2,369          59.6 %       1,300        54.9 %
channel 2           2,734          1,352          49.5 %         2,369          57.1 %       1,300        54.9 %
channel 3           2,734            926          33.9 %         2,369          39.1 %       1,200        50.7 %
east strip          4,702            764          16.3 %         3,080          24.8 %       1,500        48.7 %
above hold buffer   14,477         5,275          36.4 %         8,232          64.1 %       4,429        53.8 %
all rows            30,287         10,989         36.3 %         20,962         52.4 %       10,989       52.4 %
=================== ============== ============== ============== ============== ============ ============ ============

Release 1.1's 10,989 um2 of cells fill 52.4 % of the compact's rows on average, so no region can stay far
under 55 %; the budget moves about 850 um2 out of the region above the hold buffer and a little out of the
two middle channels into the east strip and the fourth channel, which have room.

- Channel width and east strip are set together. The four columns and their keep-outs take the same width
  whatever the channels are, so the channels only trade rows with the east strip: 18 um channels keep
  release 1.1's 16.2 um of rows in each but leave 9.7 um of rows east of the fourth column, where release
  1.1's register block (register port, counters and the crossing bound's path) takes 17.5 x 45 um. 16 um
  channels keep 14.0 um of rows in each (15.0 in the first) and leave 18.3 um in the east strip, which holds
  the register block beside its ``reg_`` pins with room for about 740 um2 of the logic above it. Release
  1.1's channels hold 926 to 1,412 um2, 39 to 60 % of a 16 um channel's rows: the second and third channels
  need to give up about 110 and 50 um2, which the placer can move into the fourth.
- The QP-state SRAM stands on the third column (x = 83.8 um), the column nearest the core's middle, where
  the receive, fault, resume and replay logic meet, as release 1.1's did at x = 78.2 um. It is as wide as a
  column, so its keep-out joins the column's and no band of rows is split off under it; the rows above the
  hold buffer stay one region, with 27.7 um of rows over the SRAM's top to pass it east to west.
- The descriptor SRAM keeps release 1.1's place in the north-east corner, under the ``axi_`` pins that its
  read data drives, with its pins facing west towards the fault intake that writes it.
- The region above the hold buffer keeps about 8,230 um2 of rows once the two SRAMs and their keep-outs are
  out, against 14,477 um2 in release 1.1. Release 1.1 put 5,275 um2 of cells there (the fault table and
  intake, most of the slot table, the resume engine and the descriptor queue's logic); at 55 % the compact
  holds about 4,530 um2, so about 750 um2, mostly slot-table rows, which the replay and receive logic in the
  channels read, has to sit in the east strip and the fourth channel.

Placement keeps release 1.1's target density of 0.55. The first trial reads the density by region at
placement and at global routing, the crowded gcells by region and layer, setup at the slow corner with the
register-port crossing bound and the pair-select read path (``make PART=compact risk-paths-place``), and
hold, before any detailed routing.

Pins and supply
~~~~~~~~~~~~~~~

``flow/pins_compact.tcl`` places every pin from release 1.1's committed pin order before the pin placer
runs, so the placer finds none left to place. Each pin keeps its edge, layer and place in the order; its
position along the edge is mapped from release 1.1's onto the span that the same logic faces here, put on
the nearest track of its layer at least two tracks after the pin before it, and fixed:

=========== ======= ======================================= ==============================================
Edge        Pins    Release 1.1 span (um)                   Compact span
=========== ======= ======================================= ==============================================
west        648     0.78 to 170.12, beside channel 0        the same positions: the hold buffer keeps its
                                                            height and its corner
north       634     0.78 to 159.85                          scaled with the die's width
east        132     129.90 to 213.23                        scaled with the die's height
south       97      140.94 to 171.95, east of the hold      the east strip: the same offsets from the last
                    buffer                                  hold-buffer column and from the south-east corner
=========== ======= ======================================= ==============================================

The power grid is release 1.1's script, which fits its strap pitches to the core, so the M9 straps, the
block's supply pins, follow the new outline. The feed points are in each part's own sign-off file, since
about a quarter of release 1.1's points fall outside the compact's M9 straps: the compact's come from the
same bump pitch (31.2 um across, 34.4 um along) as a 5 by 7 array centred on its die, 18 VDD and 17 VSS
bumps, each a 16 um pad feeding the straps under it every 2 um. The logic's power density rises 1.4 to 1.75
times, so the worst static drop is estimated at 2.4 to 2.9 % against the 3 % limit and is read on the first
routed trial.

M7 keeps every third track free from the south edge to the north edge, as in release 1.1, and the
project's M7 check counts a third of the tracks free.

Floorplans tried
~~~~~~~~~~~~~~~~

Run 25 laid out the floorplan above to sign-off: no overflow at global routing (270 gcell edges over the
adjusted capacity, 165 of the crowded gcells on M6 over the third column), no routing violation, +42.0 ps of
setup at SS and +11.5 ps of hold at FF after the hold ECO, and a static drop of 1.59 % (VDD) and 2.51 %
(VSS). Its regions end at 49.5 to 53.8 % but for channel 2, beside the column that carries the QP-state
SRAM, at 60.0 %: the placer fills a region to its target density of 0.55, and the tree, the repairs and the
hold ECO add 4 to 5 points. Run 26 tried 17 um channels with a target density of 0.52, which kept every
region within 55.4 % at global routing but crowded fourteen times as many M6 gcell edges over the second
column and cut the register-port crossing bound to +39.8 ps at placement in a 14.3 um east strip. The
derivative keeps run 25's floorplan, and channel 2's 60.0 % stands as a reading over the budget.

Compact derivative at 1.2 GHz
-----------------------------

The fourth part, ``pollux_pfe_compact_1200``, is the compact derivative's outline, pins, supply pins, feed
points and M7 keep-out closed at the 1.2 GHz grade's clock and budgets (833 ps, the grade's design file and
constraint values), a drop-in for release 1.3's compact derivative. It has its own sign-off configuration
(``signoff/pollux_pfe_compact_1200.toml``), layout settings (``flow/compact1200.mk``, which include the
compact's and replace what differs), build folder (``build/compact1200``) and make targets
(``make signoff-compact-1200`` and the other ``-compact-1200`` targets); ``PART=compact SPEED_GRADE=1200``
chooses them. Every pair of the two variables has its own configuration and build folder in the Makefile, and
any other pair stops there with an error; every sub-make that builds a released part names both variables,
so a command-line ``SPEED_GRADE=1200`` cannot reach a rebuild of release 1.3.

The feed points of the compact die stand in one file that both compact configurations include
(``signoff/pollux_pfe_compact.feed.toml``), so the two parts cannot drift apart. The frozen check compares
the part with release 1.3's compact layout (ports, pins, pin order and outline), which ``make
signoff-compact-1200`` rebuilds and checks against release 1.3's manifest first.

Pins
~~~~

The pins come from release 1.3's committed pin placement, through the same pin script as the 1.2 GHz grade
(``flow/pins_release.tcl``), ahead of the pin placer; the compact derivative's own pin script, which maps pins
from the hold-buffer columns, serves only the 1.1 GHz part. Each part that places its pins from a committed
file names its file once in the flow (release 1.1's for the grade, release 1.3's for this part), and the
floorplan hash covers it. The floorplan stage runs the pin script that the layout settings give the pin
placement step on the floorplan database and compares every signal pin with the committed file (layer, centre
and size); placement compares them again as placed. A moved pin fails the stage (``flow/check_pins.tcl``).

Starting point: release 1.3's layout at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 31 timed release 1.3's compact layout with this part's configuration (the grade's constraints at 833 ps)
before any layout of the part. Setup at SS misses on 216 of 35,502 functional endpoints (worst -34.0 ps,
total -1,091.9 ps); TT, FF and the shift mode keep at least +140.9 ps. Every endpoint within 76 ps of failing
at 909 ps (run 30), by class, with its slack at 833 ps:

=================================== ======= ========== ========= ===================================================
Class                               Ends    909 ps     833 ps    Cause and lever
=================================== ======= ========== ========= ===================================================
``u_regs`` counters, east strip     2       +42.0      -34.0     64-bit increment from the event register: the
                                                                 netlist at 833 ps (the grade gained about 76 ps
                                                                 on it), SLVT and sizing
``u_rx`` candidate search           8       +56.0      -20.0     search over the free rows: SLVT, sizing
``u_fault`` compare                 13      +58.3      -17.7     tag field to every row's compare and the
                                                                 candidate index: buffering, SLVT
``u_replay`` to ``u_slots`` gates   169     +58.8      -17.2     cell index to 256 clock-gate enables: buffering,
                                                                 sizing
``u_desc`` credits                  16      +64.9      -11.1     writer state to the credit counter: SLVT, sizing
``sch_``/``rsp_`` input             1       +67.0      (+5.6)    ``sch_ready`` to ``u_fault.release_pending``; at
                                                                 833 ps that end's worst path is a core path at
                                                                 +5.6 ps, and the input's own share of the cut
                                                                 leaves it about +24 ps
``rx_``/``rpl_`` inputs             12      +69.5      +23.5     none needed
QP-state SRAM inputs (``u_qps``)    3       +69.9      -6.1      F3 slot register to the SRAM's address: sizing
``u_qps`` to ``u_slots``            4       +71.1      -4.9      the same F3 slot register to the slot epochs:
                                                                 sizing
``u_rx`` to ``u_slots``             1       +71.5      -4.5      receive slot to a clock-gate enable: sizing
=================================== ======= ========== ========= ===================================================

The QP-state SRAM inputs keep 69.9 ps at 909 ps and miss by 6.1 ps at 833 ps: the SRAM's move onto the third
column cost them 36 ps against release 1.1's +106.1 ps, not the 69 ps of the pair-select read, so they are
no worse than the classes that the grade closed. Under +30 ps at 833 ps there are also ``u_resume`` to
``u_slots`` (+5.6 ps), ``u_slots`` to ``u_replay`` (+6.7 ps), ``u_replay`` (+14.8 ps), ``u_replay`` to
``u_rx`` (+16.3 ps) and ``u_replay`` to ``u_regs`` (+18.4 ps); the register-port crossing bound keeps
+36.7 ps, the pair-select read +45.6 ps and the hold buffer's SRAM inputs +75.6 ps.

Plan
~~~~

- Synthesis at 833 ps: the 1.2 GHz grade's netlist (49,542 standard cells and the ten SRAMs, 21,746 um2 of cells, 50 um2 more than
  release 1.1's), so the start is about 60.8 % of the core, within the compact's floorplan.
- Vt and sizing: repair with LVT and SLVT as for every part, SLVT only where a path needs it; the Vt check
  measures the share (at most 35 %).
- Floorplan: the compact's (16 um channels, the QP-state SRAM on the third column, the descriptor SRAM in the
  north-east corner). No class in the list is set by the floorplan alone: the worst, the counters, is the
  class that the grade closed by synthesis at 833 ps, and the others are one to three levels of logic short,
  spread over five unit pairs. The floorplan check keeps the compact's targets. If the floorplan must move,
  the row budget by region is redone first and the floorplan check gets this part's own targets.
- Each attempt is judged at placement and global routing: the classes at SS (``make
  risk-paths-place-compact-1200``), density by region (``make regions-compact-1200``), crowded gcells by
  region and layer, and hold.
- Static drop: release 1.3 reads VSS 2.51 % at the south-west corner; at 9.2 % more power the same layout
  reads about 2.74 % against 3 %. The sign-off drop needs the workload's power on the final netlist with
  extracted parasitics, so it is read on the first routed trial. A grid change below M8 (more M5/M6 strap
  pairs or rail vias over the south-west) is kept ready; the M9 supply pins and feed points stay.
- Hold: the same scripted ECO on the routed database (sign-off's extraction, 12 ps margin), goal +10 ps.
- A class that cannot close after three distinct, reasoned attempts goes into the pending list with its best
  slack and cause, the record gives the shortest period reached, and the part is not released.

Attempts
~~~~~~~~

Run 32 laid out this plan as its first attempt and closed it: no overflow at global routing (2,134 gcell
edges over the adjusted capacity at the end of its first pass, 2,078 of the congested edges on M6, and 1,498
crowded horizontal gcells over the second hold column after the repair, the hold buffer's own buses), no
routing violation, setup +40.3 ps at SS (the counters +48.3 ps, the QP-state SRAM inputs above +76 ps), hold
+11.96 ps at FF after the ECO, and a static drop of 2.04 % (VDD) and 2.62 % (VSS) on the first routed trial,
so the grid was kept. SLVT took 20.6 % of the instances. Channels 1 to 3 end at 56.2 to 56.8 % of their rows,
up to 1.8 points over the row budget, and channel 2 lower than the 1.1 GHz part's 60.0 %. No second attempt
was needed, and the floorplan check kept the compact's targets.

Respin for clock tree and leakage (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 meets every bar but carries three costs that the other parts do not: a port-register spread of
31.0 ps at SS (the compact derivative's is 15.1 ps), a ``clk_core`` tree of 2,368 buffers that takes 6.38 mW
at TT (the compact's 5.35 mW at 1.1 GHz scales to 5.84 mW), and SLVT on 20.6 % of its instances, which puts
the cells' leakage at SS at 1.85 mW against the 1.2 GHz grade's 1.41 mW. Release 1.5 respins that one part. It
keeps the RTL, the netlist, the outline, pins, pin order, supply pins, M7 keep-out, feed points, SRAM places
and the limits, and it redoes the layout from the clock tree on. The placement before the tree is release
1.4's, byte for byte (``place.def``), so the tree, the SRAM clocks and the swap are the only changes.

============================== ============================ ========================================
Figure                         Release 1.4                  Target of release 1.5
============================== ============================ ========================================
Port-register spread, clk_core 31.0 ps at SS                at most 20 ps at every corner
Clock-tree buffers, TT         6.38 mW                      at most 5.84 mW
Cell leakage at SS, no SRAMs   1.85 mW                      at most 1.41 mW
SLVT share                     20.6 %                       reported; about 11 % expected
Setup at SS                    +40.3 ps                     at least 0; about +25 to +30 ps expected
Hold at FF                     +11.96 ps                    goal +10 ps, by the hold ECO
Static drop VDD / VSS          2.04 / 2.62 %                under 3 %; about 2.60 % VSS expected
Power, workload at TT          98.51 mW                     below release 1.4's; about 97.9 mW
============================== ============================ ========================================

Tree. The tree builder names what bounds a leaf of the tree: a slew of 32.6 ps at the registers, or 24
sinks (``-sink_clustering_size``), whichever comes first. Release 1.4's tree drove 446 of its dense leaves
in the register block with BUFx4, which reaches that slew at about ten register clock pins (0.46 fF each at
SS), where the compact derivative drove the same registers with BUFx8 at 24. The other candidates were read
on release 1.4's placement with the tree step alone (run 39): switching off the 60 ps sink slew or the 30 ps
skew bound changed nothing, a diameter of 80 um instead of 40 um or the compact's 909 ps constraints left
about 300 ten-sink leaves, and the register spread (distance to the 1st, 9th and 23rd nearest register) and
the clock-pin load are the compact's. With BUFx4 off the buffer list the same placement gives 2,058 buffers,
leaves of about 20 sinks and 79,536 um of clock wire (81,188 um before). So the part's layout settings list
BUFx8 and BUFx12 alone (``CTS_BUF_LIST`` in ``flow/compact1200.mk``). The builder's own options are chosen
by part and grade in ``tools/tools.mk`` and stay the released string for every part, the skew bound of 30 ps
with them. On placement estimates the tree's buffers then take 4.7 % less power than release 1.4's, about
6.08 mW at TT, which misses the 5.84 mW target: the rest of the gap to the compact is clock wire, 79,536
against 73,642 um, which follows the part's register placement that the respin keeps.

SRAM clocks. Each SRAM's clock buffer hangs one level above the leaves, on a net that drives a parent of a
leaf, so that the SRAM is clocked a buffer stage ahead of the registers around it. Release 1.4 took the net
above the parent of the nearest leaf wherever its driver stood, which put ``clkbuf_sram_6`` on a driver
136.5 um away. The part now takes, among those nets, the one whose driver is nearest the SRAM's clock pin,
within a reach, and the flow stops when no driver is that near (``SRAM_CLOCK_RULE = driver``). Release 1.5
used the tree's clustering diameter of 40 um. Release 2.4's placement leaves the nearest such driver 60.8 um
from the descriptor SRAM and 80.1 um from the low SRAM of hold-buffer pair 0, so the reach is 100 um, under
the 136.5 um wire of release 1.4 (run 47). Releases 1.1 to 1.3 keep their rule (``leaf``, the default in
``flow/cts.mk``), since the new one would change their layouts. Ranking every net of the tree by its
driver's distance would pick a leaf almost always and clock the SRAMs a stage late. After the tree, ``make
tree`` reports each port register's offset from the mean arrival of every ``clk_core`` register and each
SRAM's arrival against the leaf of the registers nearest it, at SS on estimates, and stops this part's flow
on an SRAM that is not earlier (``SRAM_CLOCK_LATE = stop``).

Leakage recovery. A stage on the routed database, before the hold ECO, swaps SLVT cells to the LVT cell of
the same footprint, most setup slack first, on the flow's own extraction, and undoes every swap that takes an
end under the margin (``flow/vt_swap.tcl``, ``make swap``). No cell moves or changes size and no wire is
routed again; fill, extraction and the GDS run again as in the flow. Repair's own power recovery is not used:
it also downsizes cells, times a routed design on estimates, and saved about a tenth of the leakage on this
kit. The margin follows from release 1.4's record. The flow's extraction read +35.7 ps where sign-off read
+40.3 ps, so sign-off reads about 4.6 ps more. The hold ECO then spends setup on the ends that it pads. The
swap therefore keeps 25 ps on the flow's extraction, which is about +29.6 ps at sign-off before the ECO, and
it leaves alone every cell in the fan-in of an end under the ECO's 12 ps hold margin at FF, and the other
loads of those cones' nets, whose input capacitance would speed up the cones. The worst setup at sign-off is
then expected at about +25 to +30 ps. With 45 % of the SLVT cells swapped, the cells' leakage at SS falls
about 0.44 mW (SLVT leaks 6.3 to 6.4 times as much as LVT at SS).

Budgets. Without ``clkbuf_sram_6`` on the detour, the 43-register branch is about +13 ps on placement
estimates, and a tree without the 101.5 um leaf-to-leaf wire should put it with the rest (-12.4 to +9.5 ps).
A new tree moves every register's arrival, so the first routed trial is timed by class against run 32 before
the swap. Power should fall about 0.5 mW in the tree and 0.44 mW in leakage (about 97.9 mW in all), and the
drop with it (VSS about 2.60 %).

Release 1.5's manifest and views are in ``release/1.5``, and the part's manifest check and ``[[rebuilt]]``
entries read them; ``release/1.4`` stays as released and is rebuilt from its release commit.

Result. The first routed trial (run 40) built the tree that run 39 read, hung every SRAM's buffer on a driver
4.4 to 39.3 um from its pin, and read the SRAMs 33.8 to 160.3 ps ahead of their neighbours. The rule takes the
nearest driver at whatever depth, so an SRAM whose nearest candidate is high in the tree is clocked far ahead;
its inputs pay that in setup, and none fell under +74.6 ps. Before the swap the trial read +46.7 ps at SS on
sign-off's extraction, with 321 ends under +76 ps against run 32's 1,452. The swap (run 41) returned 9,456 of
11,466 SLVT cells to LVT, far more than the 45 % planned, because the new tree left most paths with more slack.

============================== ============================ ============================ ========
Figure                         Release 1.4                  Release 1.5 (run 41)         Target
============================== ============================ ============================ ========
Port-register spread           31.0 ps at SS                17.9 / 15.7 / 14.8 ps        met
                                                            (SS / TT / FF)
Clock-tree buffers, TT         6.38 mW                      6.06 mW                      missed
Cell leakage at SS, no SRAMs   1.85 mW                      1.14 mW                      met
SLVT share                     20.6 %                       3.3 %                        reported
Setup at SS                    +40.3 ps                     +28.9 ps                     met
Hold at FF                     +11.96 ps                    +11.76 ps                    met
Static drop VDD / VSS          2.04 / 2.62 %                2.05 / 2.59 %                met
Power, workload at TT          98.51 mW                     97.83 mW                     met
============================== ============================ ============================ ========

The tree's power target stays open at 6.06 mW. The other trees that run 39 tried (BUFx8 or BUFx12 at every
sink cluster, a 25 um diameter) took more power on the same estimates, and all of them kept the builder's leaf
slew aim of 32.6 ps, which it takes from the libraries. The aim, not the clock wire, bounds the figure. Sign-off
limits the clock-pin slew to 60 ps at TT, about 88 ps at SS where the builder times, and the released sink slew
setting caps the aim at 48 ps. A 48 ps aim costs a register-to-register path about 1.6 ps at SS (clock-to-output
up 2.9 ps, setup down 1.3 ps, for SDFHx1). Tried on release 1.5's placement (run 43), it kept the same clock
wire with 1,764 buffers instead of 2,074 and read about 5.74 mW scaled to sign-off's basis, at about 1.5 ps of
register-to-register setup on estimates. Its SRAM clock step needs a 70 um reach for the descriptor SRAM. A
respin with it is a later job.

The SRAM rule by driver distance does not bound the depth of the net that it picks. Release 1.5's SRAMs hang
as high as the tree's first levels, 34 to 160 ps ahead of their neighbours, where one buffer stage was meant.
Sign-off passes, and the release keeps it as it stands.
