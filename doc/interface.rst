Pollux-PFE interface
====================

This document specifies what you see at the ports and registers of ``pollux_pfe``. It is exact to the
cycle, so that a model written from it predicts every output in every cycle. Internal names that appear
here (F1, the candidate entry, the replay engine) are defined in the design plan and are used only to
state the timing.

Conventions
-----------

A *cycle* is one period of the named clock. Cycle ``n`` ends at the rising edge that the design samples
as edge ``n+1``. A transfer on a valid/ready link happens in cycle ``n`` when both signals are high in
that cycle. A register "at edge ``n+1``" takes its new value there and shows it in cycle ``n+1``.

Every output is defined in every cycle. A data output is zero in every cycle in which its valid is low,
and a valid or ready output is low while the logic behind it is in reset.

``N`` stands for the parameter ``FT_ENTRIES`` (24 to 48, 24 as built) and ``W`` for the width of an
entry index, ``$clog2(N)``.

Ports
-----

Clocks, resets and scan (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ======== ==========================================================
Port           Dir   Width    Description
============== ===== ======== ==========================================================
``clk_core``   in    1        Core clock, 1.1 GHz (909 ps). 100 MHz in scan shift.
``clk_reg``    in    1        Register-port clock, 250 MHz, asynchronous to ``clk_core``.
``rst_core_n`` in    1        Core reset, active low, asynchronous assertion.
``rst_reg_n``  in    1        Register-port reset, active low, asynchronous assertion.
``scan_en``    in    1        Scan shift enable. Held at 0 in functional mode.
``scan_mode``  in    1        Test mode: bypasses the reset synchronizers. Held at 0 in functional mode.
``scan_in``    in    8        Scan chain inputs. Chains 0 to 6 are on ``clk_core``, chain 7 on ``clk_reg``.
``scan_out``   out   8        Scan chain outputs. Each chain inverts (its flip-flops have an inverting output).
============== ===== ======== ==========================================================

Fault intake (north edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =======================================
Port           Dir   Width Description
============== ===== ===== =======================================
``flt_valid``  in    1     A fault record is offered.
``flt_ready``  out   1     The block takes a record in this cycle.
``flt_data``   in    192   The fault record.
============== ===== ===== =======================================

================ =========== ============================================================
Field            Bits        Meaning
================ =========== ============================================================
``va``           63:0        Faulting virtual address.
``mkey``         95:64       Memory key.
``qpn``          119:96      Queue pair number, copied into the descriptor.
``psn``          143:120     PSN of the faulting packet.
``slot``         151:144     Flow slot of the faulting flow (requester and responder flows of one QP use different slots).
``dir``          152         0: requester flow (resumed through ``sch_``), 1: responder flow (resumed through ``rsp_``).
``epoch``        156:153     The slot's epoch when the receive pipeline diverted the faulting packet (see *Diversions and epochs*).
reserved         191:157     Ignored.
================ =========== ============================================================

The page tag of a record is ``{mkey[31:8], va[51:12]}``, 64 bits. The block reads ``flt_data`` only in the
cycle of the transfer, so the source may change or withdraw a record before it is taken.

Receive stream (west edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Stream slave: ``rx_tvalid``, ``rx_tready``, ``rx_tdata[255:0]``, ``rx_tkeep[31:0]``, ``rx_tlast``,
``rx_tuser[31:0]``. ``rx_tuser[7:0]`` is the flow slot and ``rx_tuser[31:8]`` the PSN; both are read on
the first beat of a packet only.

A packet has 2 to 128 beats (64 to 4,096 bytes). Every beat but the last has all 32 bytes valid, and the
last has bytes 0 to ``k-1`` valid, ``1 <= k <= 32``. Other ``tkeep`` patterns are not supported.

A one-beat transfer that starts a packet and has ``rx_tkeep`` all zero is an *end-of-diversion marker*
for slot ``rx_tuser[7:0]``, whatever ``rx_tlast`` says; ``rx_tuser[11:8]`` carries the ``epoch`` of the
resume request that it answers, and its data is not stored. The receive pipeline sends one marker after
each resume request of a slot, once it has stopped diverting that slot's packets for that fault. Packets
that it diverts for a later fault of the slot follow the marker on the stream, and their fault record may
reach ``flt_`` before or after the marker reaches ``rx_``.

Diversions and epochs
~~~~~~~~~~~~~~~~~~~~~

The receive pipeline keeps a 4-bit epoch for each slot, zero after reset, which it sets to the ``epoch``
of each resume request of the slot when it sends that request's marker. A *diversion* is the run of a
slot's packets that it diverts between two such markers, so a packet that it still diverts after taking a
request and before sending its marker belongs to the old diversion, and so does its record. Every fault record carries the epoch that the slot had
when its packet was diverted, so all records of one diversion carry the same epoch, and that epoch is one
less than the epoch of the resume request that ends the diversion. The block uses it to tell a record of
a diversion that it has already resumed (a *late record*) from the first record of a new one.

Records, markers and packets of a slot must reach the block in the order in which the receive pipeline
made them, each on its own link: records in order on ``flt_``, and markers and packets in order on
``rx_``. A late record is harmless: it is skipped and counted, and its packets are replayed under the
resume request that its diversion already has.

A reset of the core ends every diversion. The receive pipeline must then restart every slot's epoch at
zero, and must send nothing after the reset that it made before it: no record (a record offered on
``flt_`` across the reset is withdrawn), no packet and no marker, including a marker still owed for a
request taken before the reset.

A marker stays in the block until the replay engine reaches it, and a slot must not be resumed sixteen
times in that time, because the marker's 4-bit epoch would then match again and end a later hold. The
receive pipeline meets this if, after it sends the marker of epoch ``e`` for a slot, it holds back the
record of any packet of that slot that it diverts after the marker with epoch ``e - 1`` (modulo 16), the
slot's sixteenth diversion since the marker, until the first packet that it diverted after that marker
has come back on the replay stream. Records of that slot diverted before the marker, and records of other
slots, are not held back. Every resume of the slot needs a record whose epoch is the slot's current one,
and the packets that it diverts after the marker are replayed only once the replay engine has passed the
marker, so the packet waited for is ahead of the held record's diversion and is replayed while grants
come. The requirement binds only a slot that faults fifteen more times while
its own replay is held up, for example while ``rpl_gnt`` stays low. Widening the epoch would move the
limit but not remove it, and removing it would cost a slot tag in every cell.

Replay stream (west edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =============================================================
Port           Dir   Width Description
============== ===== ===== =============================================================
``rpl_req``    out   1     A packet is ready to replay.
``rpl_gnt``    in    1     The receive pipeline grants the packet. Only read while ``rpl_req`` is high.
``rpl_tvalid`` out   1     AXI4-Stream master valid.
``rpl_tready`` in    1     AXI4-Stream master ready.
``rpl_tdata``  out   256   Beat data, as received.
``rpl_tkeep``  out   32    All ones, except on the last beat, where it is as received.
``rpl_tlast``  out   1     Last beat of the packet.
``rpl_tuser``  out   32    ``[7:0]`` slot on every beat; ``[31:8]`` the packet's PSN on its first beat and zero on the others.
============== ===== ===== =============================================================

Scheduler and responder links (east edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sch_valid``, ``sch_ready``, ``sch_data[63:0]`` carry retransmit requests for requester flows, and
``rsp_valid``, ``rsp_ready``, ``rsp_data[63:0]`` RNR NAK requests for responder flows. Both use the
*resume request* format:

=========== ============ ==============================================
Field       Bits         Meaning
=========== ============ ==============================================
``slot``    7:0          Flow slot.
``psn``     31:8         PSN of the record that put the slot on the fault's list.
``index``   37:32        Fault-table entry (upper bits zero).
``gen``     47:40        Generation of the entry.
``epoch``   51:48        The slot's hold epoch after this request; it counts the resumes of the slot, modulo 16.
zero        63:52, 39:38
=========== ============ ==============================================

Event-ring writes (north edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4 write master with one 256-bit beat per write: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[63:0]``,
``axi_awlen[7:0]`` (0), ``axi_awsize[2:0]`` (5), ``axi_awburst[1:0]`` (1, INCR), ``axi_wvalid``,
``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]`` (all ones), ``axi_wlast`` (1), ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``. The constant values shown are driven while the channel's valid is
high and are zero otherwise.

Each write carries one 32-byte fault descriptor:

=========== ========= ==============================================
Field       Bits      Meaning
=========== ========= ==============================================
``va``      63:0      From the record that allocated the entry.
``mkey``    95:64
``qpn``     119:96
``psn``     143:120
``slot``    151:144
``dir``     152
``index``   165:160   Fault-table entry.
``gen``     175:168   Generation of the entry. The pair (index, gen) is the fault id.
``valid``   255       Always 1.
zero        all other bits
=========== ========= ==============================================

Doorbell (north edge, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``db_valid``, ``db_ready``, ``db_data[63:0]``. The driver acknowledges fault (``db_data[7:0]`` = index,
``db_data[15:8]`` = gen). Bits 63:16 are ignored. ``db_ready`` is high in every cycle out of reset.

Register port (south edge, ``clk_reg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ============================================================
Port           Dir   Width Description
============== ===== ===== ============================================================
``reg_req``    in    1     Access request, held high until ``reg_ack`` is seen.
``reg_ack``    out   1     High from the completion of the access until ``reg_req`` is seen low.
``reg_we``     in    1     1 for a write. Held with ``reg_req``.
``reg_addr``   in    8     Byte address; bits 1:0 are ignored. Held with ``reg_req``.
``reg_wdata``  in    32    Write data. Held with ``reg_req``.
``reg_rdata``  out   32    Read data, valid while ``reg_ack`` is high (zero for a write and while ``reg_ack`` is low).
============== ===== ===== ============================================================

Registers
---------

The registers live in the ``clk_core`` domain. Addresses not listed read as zero and ignore writes.

======== ================= ====== ===============================================================
Address  Name              Access Description (reset value 0 but for ``STATUS``)
======== ================= ====== ===============================================================
0x00     ``RING_BASE_LO``  RW     Ring base address, bits 31:0. Bits 4:0 are read as zero.
0x04     ``RING_BASE_HI``  RW     Ring base address, bits 63:32.
0x08     ``RING_SIZE``     RW     Bits 4:0: log2 of the ring's entries (0 to 16; larger values act as 16).
0x0C     ``CREDIT``        RW     Read: ring credits. Write: adds ``wdata[15:0]`` to the credits, which saturate at 65,535.
0x10     ``PRODUCER``      RO     Descriptors written with an OKAY response, modulo 2^32.
0x14     ``STATUS``        RO     Bits 5:0 free fault entries, bits 15:8 free cells, bits 22:16 queued descriptors (``N`` and 128 free after reset).
0x18     ``FAULTS``        RO     Entries allocated.
0x1C     ``COALESCED``     RO     Records that hit an open entry.
0x20     ``STALE_ACKS``    RO     Doorbells that named no open entry of that generation.
0x24     ``JOINS_SKIPPED`` RO     Joins that did nothing: the slot was already on a fault's list, or the record was late.
0x28     ``RESUMED``       RO     Resume requests sent on ``sch_`` and ``rsp_``.
0x2C     ``REPLAYED``      RO     Packets replayed (counted at the transfer of the last beat).
0x30     ``AXI_ERRORS``    RO     Write responses other than OKAY. The writer sends each such descriptor again.
0x34     ``STRAY_MARKERS`` RO     End-of-diversion markers that ended no hold: for a free slot, or of another epoch.
======== ================= ====== ===============================================================

The counters are 32 bits wide and wrap. A read returns the value in the ``clk_core`` cycle in which the
access is performed; a write takes effect at the end of that cycle. An event counts at the edge that ends
the cycle in which it happens: a fault or a coalesced record at the end of F1, a stale doorbell at the end
of its check cycle, a skipped join at the end of F3, a resume request at its load, a replayed packet at
the transfer of its last beat, a marker at the end of R1 (free slot) or at the end of its replay step
(other epoch), and a response at the end of its transfer.
``RING_SIZE`` reads back the five bits as written. A credit write in the cycle in which the writer takes a
credit leaves ``min(credits - 1 + added, 65535)``. The ring address of descriptor
number ``p`` (the value of ``PRODUCER`` when it is issued) is
``{RING_BASE_HI, RING_BASE_LO} | ((p mod 2^RING_SIZE) * 32)``, so the base must be aligned to the ring's
size in bytes. The address is taken from the registers in the cycle in which the writer reads the
descriptor from the queue.

Behaviour
---------

Fault intake and coalescing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table has ``N`` entries. An entry is *free*, *open* (allocated and not yet acknowledged) or *closed*
(acknowledged, waiting for its resume walk). Each has an 8-bit generation, zero after reset.

* ``flt_ready`` is high in cycle ``n`` when the core is out of reset, at least two entries are free, and
  at most 61 descriptors are queued. A descriptor counts as queued from the end of its F2 cycle until the
  end of the cycle in which the writer reads it.
* A record taken in cycle ``n`` is registered (F0) and compared in cycle ``n+1`` (F1) with the tags of all
  open entries. A *hit* joins that entry. A *miss* allocates the candidate entry at edge ``n+2``: it becomes
  open with the record's tag, its generation is incremented, its QP list is empty and ``FAULTS`` counts it.
  A record in F1 therefore sees every entry that the record before it allocated, so back-to-back records
  on one page coalesce. A hit counts in ``COALESCED``.
* In cycle ``n+2`` (F2) a miss writes its descriptor into the descriptor queue, and every record, hit or
  miss, sends a *join* (slot, entry, generation, PSN, direction) that is carried out in cycle ``n+3`` (F3).
* Allocation is round-robin. After reset the candidate is entry 0. In every cycle the next candidate is
  computed from the entries free in that cycle: after an allocation it is the first free entry after the
  allocated one, in increasing index order with wrap-around, the allocated one excluded. Without an
  allocation the candidate stays, or, if there was none, it is the first free entry after the old
  candidate's index (that index searched last).

Joins and the QP lists
~~~~~~~~~~~~~~~~~~~~~~

Each slot (0 to 255) is *listed* when it is on a fault's list, *resumed* after its resume request until
its hold ends, and holds a list of received packets. A join in F3:

* for a listed slot, does nothing but count in ``JOINS_SKIPPED``. A slot stays on the first fault that it
  joined, with that record's PSN, until its resume request;
* for a late record, whose ``epoch`` differs from the slot's epoch in the block, also does nothing but
  count in ``JOINS_SKIPPED``. A resume request of the slot has already been read for that diversion, and
  its packets are replayed under that request. The record's entry is still allocated or joined in F1, and
  its descriptor is still written, so the driver acknowledges a fault whose list may be empty as it does
  any other;
* otherwise puts the slot at the head of the entry's list, with the record's PSN and direction, and makes
  it listed and not resumed. Packets already held for the slot stay held.

Packets that arrive for a slot that is neither listed nor resumed are held; the slot waits for its join.

Acknowledgement and resume walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A doorbell taken in cycle ``n`` is checked in cycle ``n+1``. If it names an open entry of that generation,
the entry is closed at edge ``n+2`` and no record matches it from cycle ``n+2`` on; a later record on the
page allocates a new fault. Any other doorbell (a free or closed entry, another generation, an index of
``N`` or more) counts in ``STALE_ACKS`` and does nothing else.

The resume walk takes one closed entry at a time: the one of lowest index, in a cycle in which no join for
that entry is in F2 or F3 (it waits for that entry rather than take a higher one). An entry with an empty
list becomes free at the edge after the take. Otherwise, for each slot on its list, from the head, it:

#. reads the slot's word, in the first cycle after the take (or after the previous slot's load) in which
   F3 does not write the QP-state memory. Only a join that lists its slot writes the QP-state memory. At
   that edge the slot stops being listed and becomes resumed;
#. has the word in the next cycle, and from the cycle after that loads the resume request into the
   ``sch_`` or ``rsp_`` output register, by the slot's direction, in the first cycle in which that register
   is empty or is transferring. ``RESUMED`` counts it, and the request is valid from the next cycle.

The entry becomes free at the edge of the last load. The walk never waits for replay.

Hold buffer and replay
~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 128 cells of eight beats. Every packet starts a new cell and takes
``ceil(beats / 8)`` cells. ``rx_tready`` is high in cycle ``n`` when the core is out of reset and either
the next beat fits in the current cell or a candidate free cell exists. Cells are allocated round-robin in
the same way as fault entries (candidate 0 after reset). A cell freed in cycle ``n`` can be a candidate
from cycle ``n+2``.

A packet joins its slot's list when its last beat has been written, two cycles after that beat is taken.
A slot's packets are replayed when the slot is resumed and its list is not empty (the slot is
*eligible*). The replay engine serves one packet at a time:

#. When idle it takes the registered round-robin choice among the eligible slots, if that slot is still
   eligible. The choice starts after the slot last served (slot 0 first after reset).
#. From the next cycle it reads the packet's first beat into a holding register (waiting while a receive
   write takes that pair), then raises ``rpl_req`` at the edge after a cycle in which the holding register
   is full, the output FIFO holds nothing of the previous packet (a beat transferring in that cycle still
   counts) and no read is in flight.
#. A grant is taken in a cycle in which ``rpl_req`` and ``rpl_gnt`` are both high; ``rpl_req`` falls at the
   next edge. The first beat is presented in the second cycle after the grant cycle (a replay latency of
   2 cycles, whatever the receive stream does). The following beats are read in order from the cycle after
   the grant cycle, one per cycle while their pair is free of receive writes and the FIFO's beats plus the
   reads in flight are fewer than three (a transfer in the same cycle is not credited), and each enters the
   FIFO two cycles after its read.
#. Each cell is freed at the edge that issues its last read. At the edge that issues the packet's last
   read, the packet leaves the slot's list and the engine is idle again.

A slot stays resumed, and its packets keep being replayed, until the replay engine reaches the marker
that ends the hold. Each slot keeps a 4-bit epoch, zero after reset, which the walk's read of the slot
increments; the resume request carries the new value. Markers are kept in order with the slot's packets:

* A marker takes a cell like a packet start (so it needs a candidate cell for ``rx_tready``). In R1, the
  cycle in which a packet or marker joins its slot's list, two cycles after its last beat is taken, if
  the slot is free (neither listed nor resumed, with an empty list), the marker counts in
  ``STRAY_MARKERS`` and its cell is freed at the end of R1. Otherwise it joins the slot's list like a
  one-cell packet.
* When the replay engine takes a slot whose next list element is a marker, it spends the next cycle on it
  and sends nothing: at the end of that cycle the marker's cell is freed, the marker leaves the list, and
  if its epoch equals the slot's epoch the hold ends (the slot is no longer resumed); otherwise it counts
  in ``STRAY_MARKERS``. The engine is idle from the next cycle.
* Packets behind a marker that ended the hold wait for the next fault's join and walk.

The epoch counts modulo 16. The limit that this sets on the receive pipeline is stated under
*Diversions and epochs*.

A join for a resumed slot makes it listed again and no longer resumed; a packet that the replay engine has
taken is still sent, and the rest wait for the new fault's walk. A join or a walk read of a slot takes
precedence over a marker's effect on the same slot in the same cycle.

Event writer
~~~~~~~~~~~~

The writer has one write outstanding at a time. When it is idle, a descriptor is queued, the credits are
not zero and F2 does not write the queue in that cycle, it reads the oldest descriptor and takes one
credit. Two cycles later ``axi_awvalid`` and ``axi_wvalid`` rise together, with the address of descriptor
``PRODUCER`` and the descriptor read. Each stays high, with its address or data unchanged, until its own
transfer. ``axi_bready`` is high from the cycle after both transfers until the response. At an OKAY
response ``PRODUCER`` increments, and the writer is idle in the next cycle.

Any other response (EXOKAY, SLVERR or DECERR) counts in ``AXI_ERRORS``, and the writer sends the same write
again, with the same address and descriptor and without taking a credit: ``axi_awvalid`` and
``axi_wvalid`` rise together two cycles after the response. The writer retries until a write gets OKAY,
however many responses fail, and later descriptors wait in the queue meanwhile. Every fault therefore
reaches the ring, and you can mend the mapping of a ring page that fails without a core reset. A write that
failed may still have reached memory, so take descriptors from the ring only up to ``PRODUCER``, never by
their valid bit alone, to avoid taking one twice.

Register access
~~~~~~~~~~~~~~~

An access starts in a ``clk_reg`` cycle in which ``reg_req`` is high, ``reg_ack`` is low, the previous
access has finished and the port is out of reset. The request is passed to ``clk_core`` by a toggle through a
two-stage synchronizer and compared with a third register, performed in the ``clk_core`` cycle after the
change is seen, and answered by a toggle back through a two-stage synchronizer in ``clk_reg``. ``reg_ack``
rises at the ``clk_reg`` edge after that change is seen, stays high while ``reg_req`` is high, and falls at
the edge after ``reg_req`` is seen low. Address, write flag, write data and read data are held stable in
their registers while the toggles travel. The round trip takes about four ``clk_reg`` cycles.

Where requests meet
-------------------

========================================================= ==============================================================
Case                                                      Outcome
========================================================= ==============================================================
Two records on one page in consecutive cycles             The second hits the entry that the first allocated.
A record on a page in the cycle its entry is acknowledged The record hits (F1 is before the close); its join lands before the walk reads the list.
A record on a page after its acknowledgement              A miss: a new entry and a new descriptor.
Two records of one slot on different pages                The slot stays on the first page's list; the second join is skipped.
A record and a packet of one slot in the same cycle       Independent: the packet is held; the join lists the slot.
A packet for a resumed slot                               Queued for replay behind the slot's earlier packets.
A packet linked in the cycle its slot's list empties      It becomes the head of the list.
A late record (of a diversion already resumed)            The join is skipped and counted; the slot is not resumed again for it.
A slot faults again before its marker arrives             The marker joins the list in stream order; packets before it are replayed for the old fault, packets after it wait for the new fault; a marker of the old epoch reached under the new resume is stray.
A join for a slot during its replay                       The packet in progress is finished; the rest wait for the new fault.
A doorbell repeated, or for a reused entry                Stale: counted, no effect.
Two doorbells for one entry in consecutive cycles         The first closes it; the second is stale.
A receive write and a replay read on one memory pair      The write wins; the read waits. Beat ``b`` of cell ``c`` lies in memory pair ``(c + b) mod 4`` and is written in the cycle after it is taken.
A descriptor write and the writer's read in one cycle     The write wins; the read waits a cycle.
A register write to the ring base during a write          It applies to descriptors issued afterwards. A retry keeps the address of its first write.
Resume requests of several entries                        One walk at a time, lowest closed entry first.
Eligible slots for replay                                 Round-robin by packet.
========================================================= ==============================================================

Resets
------

Each reset may be asserted at any time and is released through a two-stage synchronizer in its own clock.
While the core is in reset, ``flt_ready``, ``rx_tready``, ``db_ready``, ``rpl_req``, ``rpl_tvalid``,
``sch_valid``, ``rsp_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low, from the moment
``rst_core_n`` falls, and the data outputs are zero. The core leaves reset two ``clk_core`` edges after
``rst_core_n`` rises; in the first cycle after that, ``flt_ready``, ``rx_tready`` and ``db_ready`` are high.

=================== ======================= =================================================================
Reset               Minimum length          Effect
=================== ======================= =================================================================
``rst_core_n``      4 ``clk_core`` cycles   Empties the fault table, descriptor queue, hold buffer, QP lists and replay; sets every register, counter and slot epoch to zero, and ends every diversion (see *Diversions and epochs*). The register port is not reset, and ``reg_ack`` is not affected. The core half of its handshake stops on a copy of the core reset taken through a plain two-stage synchronizer in ``clk_core``: it still acts at the edges that end the cycle in which ``rst_core_n`` falls and the cycle after it (one edge more or less where the fall is close to an edge), and runs again from the core's third cycle out of reset. An access performed at those edges is acknowledged, its write is lost to the reset, and its read returns the value of its cycle. An access detected and not yet performed when the handshake stops is performed in the core's third cycle out of reset. A request that comes later waits undetected, is detected in the core's third cycle out of reset and performed in the fourth. Every access is performed once and acknowledged once.
``rst_reg_n``       4 ``clk_reg`` cycles    Resets the register port and both halves of its handshake, whether or not the core is in reset. ``reg_ack`` and ``reg_rdata`` are low from the moment ``rst_reg_n`` falls. An access that the core half has performed before the reset reaches it stays performed but is not acknowledged; any other access in flight is abandoned. No access starts until the reset ends; if ``reg_req`` is still high then, a new access starts, so the master must drop its request during the reset to avoid repeating it. The core registers keep their values.
both                the longer of the two   Everything above.
=================== ======================= =================================================================

The register reset reaches the core half of the handshake through a two-stage synchronizer in
``clk_core``, which stops request detection within three ``clk_core`` cycles. The register half clears its
toggles only after its own two-stage synchronizer, at least two ``clk_reg`` edges after the assertion, so
the core never takes the cleared toggle for a request. This order holds because a ``clk_reg`` period is longer
than three ``clk_core`` periods in functional mode. In scan mode the synchronizers are bypassed and the
handshake is not used.

