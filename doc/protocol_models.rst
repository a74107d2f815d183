Protocol models
===============

The fault path of Pollux-PFE is checked by two small Murphi models. The protocol model
(``model/pfe_protocol.m``) follows the messages between the block and its neighbours, one event at a
time, and treats a message that its receiver does not expect as an error. The pipeline model
(``model/pfe_pipeline.m``) follows the fault intake, the joins, the QP-state words, the resume walk and
the slot lists cycle by cycle, with the registers, stalls and bypasses that the design plan (*Pollux-PFE
design plan*) states and no others. Both are checked exhaustively by the Rumur model checker at the
smallest sizes at which requests collide.

Both models follow the marker and epoch rules of *Pollux-PFE interface*, sections *Diversions and
epochs* and *Hold buffer and replay*. A marker joins its slot's list in stream order, each walk read
advances the slot's epoch and the resume request carries the new value, and only the marker whose epoch
matches ends the hold, when replay reaches it. A marker for a free slot is stray. The receive pipeline
sets its own epoch of the slot from each resume request that it takes, and every fault record carries
that epoch from the time its packet was diverted. A join whose record epoch differs from the slot's
epoch in the block belongs to a late record and is skipped.

The models count epochs modulo one more than the records of a slot, so an epoch never wraps within a
run. The design counts in four bits. The limit that this sets on the receive pipeline is a requirement
in the interface and is left to the testbench.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. The make include ``model/model.mk`` provides
two targets:

=================== ============================================================================
Target              Effect
=================== ============================================================================
``model``           Generates, compiles and runs both models under ``build/model_check/``.
``model-variants``  Builds every broken variant listed below and checks that each one fails on
                    its own property.
=================== ============================================================================

From the repository root, run ``make -f model/model.mk model`` (or ``make model`` where the top-level
makefile includes the file). Each run uses four threads. Do not add ``-j``, because every variant
already uses four threads. The target fails if ``rumur`` is missing, if a run takes more than 300 s,
or if the output does not report a complete run without errors. The log of each run is kept as
``build/model_check/<model>.log``, and a failing run leaves ``<model>.log.run`` with the trace.

The protocol model
------------------

The model holds the fault table, the QP lists, the per-slot flags, epoch and list of packets and
markers, the walk and the replay engine of the block, and the following neighbours:

* the translation unit, which sends fault records and starts diverting a slot's packets,
* the receive pipeline, which sends diverted packets and end-of-diversion markers in one stream and
  keeps an epoch for every slot,
* the driver, which reads descriptors, rings the doorbell once per fault and repeats an old doorbell,
* the scheduler and the responder, which take resume requests,
* the consumer of the replay stream, which checks every replayed packet.

Records, joins, descriptors, resume requests and the receive stream are in-order queues. The intake
decides hit or miss atomically. A join then waits in a queue that stands for F2 and F3, and the walk
does not start on an entry while a join for it is queued. Each walk step resumes one slot and advances
its epoch. The driver's doorbell is checked in the step that rings it, because a queue of doorbells
would only delay the close. The receive pipeline stops diverting a slot when a resume request for it
arrives, takes the request's epoch, and sends the marker with that epoch behind the packets that it has
already diverted. A record of a slot that is not diverted starts a new diversion. A slot can fault again
at any time, also while a record, join or resume request of an earlier diversion is still on its way.

========================= ===== ==============================================================
Size                      Value Reason
========================= ===== ==============================================================
Entries                   2     Two open faults, a walk racing a new allocation.
Slots                     2     One requester and one responder flow.
Pages                     2     A record that hits and one that misses. Pages are symmetric.
Records                   3     Enough for a slot to fault twice and a second slot to coalesce.
Records per slot          3     Three diversions of one slot, or a late record and a new
                                diversion behind it.
Epochs                    4     One more than the resumes of a slot, so no epoch wraps.
Packets                   2     Per slot, so that order can be checked.
Repeated doorbells        1     One per run, besides one per fault.
========================= ===== ==============================================================

The pipeline model
------------------

One rule is one ``clk_core`` cycle. Its parameters are the inputs of that cycle: a fault record or
none, a doorbell (the real one, a repeated one or none), the slot whose next packet or marker reaches
R1, the slot whose next packet the receive pipeline diverts, the ``ready`` of both resume outputs, and
the slot that the replay engine takes. The state holds F0 to F3 with the epoch of each record, the
candidate register and its valid bit, every fault-table entry (state, tag, generation, list head and
head valid), the QP-state word of every slot, the listed and resumed flags and the epoch of every slot,
the doorbell register, the walk (idle, read, data, load), its word and epoch registers, both output
registers, the replay engine's marker step, and for every slot the receive pipeline's epoch and the
packets and markers on the receive stream and in its list.

The model implements these rules of the design plan and the interface:

* ``flt_ready`` needs two free entries.
* A record carries the receive pipeline's epoch of its slot as it was at the start of the cycle in
  which the record is taken. A resume request sets that epoch at the edge of its transfer.
* A miss in F1 writes the candidate entry at the end of F1, and the next record compares against it
  without a bypass. The candidate follows the round-robin search with the allocated entry masked.
* A doorbell is checked in the cycle after it is taken and closes the entry at the end of that cycle.
* F3 writes the whole word for a slot that is not listed and whose epoch equals the record's, and skips
  every other join. Both compares read the listed and epoch flip-flops before the edge.
* The walk selects the lowest closed entry in a cycle in which no join for it is in F2 or F3, reads a
  slot only in a cycle without an F3 write, spends one cycle with the data, and loads the request when
  the output register is empty or transferring. It frees the entry at the load of the last request.
  The read advances the slot's epoch, and the request carries the new value.
* The memory returns the word as it was at the read, even if F3 writes the slot in the next cycle.
* R1 judges a marker on the flags and list before its edge. A marker for a free slot is dropped, and
  any other packet or marker is linked behind whatever replay removes in the same cycle.
* The replay engine takes a resumed slot with a non-empty list. A packet leaves the list at once. A
  marker leaves at the end of the next cycle, in which the engine takes nothing, and ends the hold if
  its epoch matches, unless a join or a walk read of the slot falls in that cycle.

========================= ===== ==============================================================
Size                      Value Reason
========================= ===== ==============================================================
Entries                   2     With two free entries needed for intake, two faults can be open.
Slots                     2     One per resume output.
Pages                     2     A hit and a miss.
Records                   3     A slot relinked to a second fault while a third record races it.
Records per slot          3     As in the protocol model.
Epochs                    4     As in the protocol model.
Packets                   1     Per slot, enough to sit between two markers.
Repeated doorbells        1     One per run.
Stalls                    2     Cycles in which an output is valid and both outputs are not ready.
========================= ===== ==============================================================

Three entries add nothing with three records, because the two-free rule is then never reached (see
the variant ``pipeline_ready_one_free``).

Properties
----------

======================================================== ======== ======== ======================================
Property                                                 Protocol Pipeline How it is checked
======================================================== ======== ======== ======================================
a slot is on at most one list                            yes      yes      invariant over the lists
listed means on a list                                   yes      yes      invariant
listed and resumed are exclusive                         yes      yes      invariant
open pages are distinct                                  yes      yes      invariant, so no page has two faults
a doorbell closes only its own fault                     yes               assertion at the close
a join lands before the walk                             yes      yes      assertion at the join
a listed slot is resumed once by its own fault           yes      yes      assertion at the walk's read
resume names a record of its slot                        yes               assertion at the scheduler
a resume request carries its own word                             yes      assertion at the load
an entry is freed only after its walk                    yes      yes      assertion at the free
a miss takes a free candidate                                     yes      assertion in F1
the candidate is free                                             yes      invariant
a list head matches its list                                      yes      invariant for entries not walked
a marker ends only its own hold                          yes      yes      assertion where a marker ends a hold
replay in order, once                                    yes               assertion at the consumer
replay after the slot's resume                           yes      yes      assertion where a packet is replayed
no deadlock, nothing left held, listed or owed           yes      yes      deadlock check (below)
======================================================== ======== ======== ======================================

A marker carries, besides its epoch, the number of the resume that sent it, and the slot counts its
walk reads. These counts exist only in the models. "A marker ends only its own hold" compares them
where a marker ends a hold. "Replay after the slot's resume" numbers each slot's diversions, and
requires that a replayed packet's diversion had begun before the slot's latest walk read. The protocol
model checks it at the consumer and the pipeline model where the replay engine takes the packet.

Each run is finite because every neighbour has a budget (records, packets, repeated doorbells and
stalls). A state in which every budget is spent and everything has drained enables a rule that marks
it as the end. The protocol model runs with deadlock detection ``stuck``, and the pipeline model, in
which an idle cycle is always possible, with ``stuttering``. There its end rule toggles a spare bit,
so a drained state is not taken for a stuck one. A run that ends with a fault open, a packet or marker
held or on its way, a slot listed or resumed, or a join not yet answered by a resume request is
therefore reported as a deadlock. A join of a late record is not owed a request.

The pipeline model keeps a copy of each QP list (the slots in order) beside the list head flip-flops and
the next pointers in the QP-state words, and every walk step compares the pointers with it.

Results
-------

=============== ============ ====================== ===================
Model           States       Rules fired            Run time, 4 threads
=============== ============ ====================== ===================
protocol        12,548,801   57,973,772             125 s
pipeline        1,408,955    8,861,197              215 s
=============== ============ ====================== ===================

Both pass with late records allowed and three records per slot. The times were taken beside the
variant run on a shared machine with a load average of about 21 on 15 cores, and generating and
compiling take about 6 s more per model. Earlier runs of the same models took 96 s and 134 s.
The pipeline model is the one that comes closest to the 300 s limit. The protocol model has fewer
states than it had with two records per slot and late records excluded (14,760,157), because a late
record no longer resumes its slot a second time.

Decisions
---------

These points are not settled by *Pollux-PFE interface* and *Pollux-PFE design plan*, so the models
take the reading given here.

* The receive pipeline sends one marker after every resume request of a slot. Because only a record of
  the slot's current epoch lists the slot, every resume request now ends a diversion.
* A record that is taken in the cycle in which its slot's resume request transfers belongs to the old
  diversion. It carries the old epoch, so its join is skipped as late. A packet diverted in that cycle
  goes ahead of the marker.
* A late record's join is owed no resume request, because the request of its diversion has already
  been read. A join that is skipped because the slot is listed is answered by the listed slot's request.
* A marker in R1 is judged on the flags and the list before the edge. If replay removes the last
  element in that cycle, the list counts as not empty, so the marker is linked and becomes the head.
* The protocol model passes a marker in one step. A join that comes between the engine's take and the
  end of the marker's cycle clears resumed just as the marker does, so the flags end the same either way.
* A walk read cannot meet a marker step of its slot. The engine takes only a resumed slot, and the walk
  reads a slot at the earliest two cycles after the join that lists it. The pipeline model still gives
  the walk read precedence, but no variant can show the rule.
* The walk selects an entry in one cycle and reads its head slot from the next. An entry with an empty
  list is freed at the edge of the selecting cycle.
* The replay engine may choose any eligible slot, which covers the round-robin order.
* The generation range is larger than the number of records in a run, so it never wraps. Aliasing
  after 256 reuses of an entry is outside the models.

What the models leave out
-------------------------

The hold buffer cells and their next pointers (the slot lists are plain arrays in stream order), the
memory pairs and their write conflicts, the replay engine's reads, holding register, FIFO and latency
(the pipeline model removes a packet in the cycle in which the engine takes it), the descriptor queue
and the event writer (the protocol model has an in-order queue in their place, and the limit of 61
queued descriptors is not modelled), the register port, resets and all counters, ``STRAY_MARKERS``
and ``JOINS_SKIPPED`` included. In the pipeline model a diversion starts when its record is taken, so a
record never waits at ``flt_`` behind its packets. The protocol model covers that case. Neither model
ties a record to a diverted packet, so a diversion may have records and no packets. Page tags are
reduced to page numbers and PSNs to record numbers. The epoch wrap and the receive pipeline's limit
that guards against it are not checked, because the models count epochs without a wrap. Sizes beyond
those in the tables are not checked.

Findings
--------

The earlier models found that a slot which faults again before its previous hold has ended breaks the
first marker rule, in which a marker ended the hold as soon as the slot's list was empty. The rule in
the interface now keeps markers in the lists with an epoch, and the earlier assumption that a slot
faults again only after its last hold has ended is gone. The variants ``marker_ends_empty_hold`` and
``pipeline_marker_ends_empty_hold`` put the first rule back (without the epoch) and still fail: a
marker that finds its slot resumed and the list empty ends a later hold, and a packet of that hold is
never replayed.

They also found that a late resume could release a new fault's packets. A second record of one
diversion that joins after the walk has read the slot lists it again, and the second resume makes the
slot resumed before the slot's next fault is taken. The record epoch settles this, and the models no
longer exclude the case. The variants ``late_record_joins`` and ``pipeline_late_record_joins`` drop the
epoch compare from the join and fail "replay after the slot's resume". The protocol model's trace:

#. Slot 0 faults on page 1, and packet A is diverted and held. A second record of the same diversion,
   also on page 1 and with epoch 0, waits at the intake.
#. The first record allocates entry 0 and lists the slot, and the driver acknowledges entry 0. The
   second record then misses, allocates entry 1 and is acknowledged.
#. The walk of entry 0 resumes slot 0 (epoch 1). The second record's join lands after that read and,
   without the compare, lists the slot again. The walk of entry 1 resumes it again (epoch 2).
#. The first request is delivered. The receive pipeline stops diverting, takes epoch 1 and sends
   marker 1.
#. Slot 0 faults again on page 1, with epoch 1. Its record waits at the intake, and packet B is
   diverted behind marker 1, before the second request is delivered.
#. The block links marker 1 and packet B. Replay sends A, passes marker 1 as stray (epoch 1 against
   2), and sends B, whose fault record has not even been taken.

With the compare, the second join finds epoch 0 against the slot's 1 and is skipped, so the slot is
resumed once for the first diversion and B waits for its own fault. The pipeline model fails in the
same way. In its traces the second record is taken while the first request waits on a stalled output
or in the cycle in which it transfers, so the record carries the old epoch.

At a join, the slot's epoch in the block equals the record's epoch or is one ahead of it, because
records reach F3 in order and only a record of the slot's current epoch can list the slot for the next
walk read. The join's compare therefore never meets a wrapped epoch. Only a marker, which can wait in a
hold list for several resumes, can.

Open points
-----------

The models leave no case open at their sizes. The epoch wrap remains a limit of the design, which
*Pollux-PFE interface*, section *Diversions and epochs*, states as a requirement on the receive
pipeline. The variants ``three_resumes`` and ``pipeline_three_resumes`` show it with a one-bit epoch
and three diversions of one slot. The protocol model fails "a marker ends only its own hold":

#. Slot 1 faults on page 1 (record epoch 0), and packet A is diverted. The record allocates entry 1,
   the driver acknowledges it, and the walk resumes slot 1 (epoch 1). The receive pipeline takes the
   request, stops diverting and sends marker 1.
#. Slot 1 faults again (record epoch 1), and packet B is diverted behind marker 1. The record allocates
   entry 0 and is acknowledged. The block links A, marker 1 and B, and the replay engine takes A.
#. The second join lists the slot, and the walk of entry 0 resumes it (epoch 0). The receive pipeline
   takes the request and sends marker 2, which stays on the stream.
#. Slot 1 faults a third time (record epoch 0). The record allocates entry 0 again, its join lists the
   slot, and the walk resumes it (epoch 1).
#. Replay finishes A and reaches marker 1, whose epoch matches, so it ends the third hold, and B stays
   held.

The interface's rule forbids the third record: after marker 1 the receive pipeline must not send a
record of epoch 0 until B has come back on the replay stream. With four bits the same trace needs
sixteen resumes. The pipeline model fails in the same way, with marker 1 reaching the block in the
cycle of the third walk read.

Broken variants
---------------

``make -f model/model.mk model-variants`` copies a model to ``build/model_check/variants/``, applies
one change, checks that the change matched exactly one place, and passes only if the run fails on the
named property. Every property above fails in at least one variant.

=================================== ======================================================= ==============================================
Variant                             Change                                                  Fails on
=================================== ======================================================= ==============================================
``relink``                          a join relinks a listed slot                            a slot is on at most one list
``walk_keeps_listed``               the walk leaves a resumed slot listed                   listed means on a list
``join_keeps_resumed``              a join leaves the resumed flag set                      listed and resumed are exclusive
``allocate_on_hit``                 a record allocates even when it hits                    open pages are distinct
``same_generation``                 allocation keeps the old generation                     a doorbell closes only its own fault
``walk_early``                      the walk starts before the entry's joins land           a join lands before the walk
``skip_moves_owner``                a skipped join moves the slot to the new fault          a listed slot is resumed once by its own fault
``wrong_direction``                 every request goes to ``sch_``                          resume names a record of its slot
``replay_twice``                    replay does not remove the packet                       replay in order, once
``replay_unresumed``                replay does not wait for the resume                     replay after the slot's resume
``marker_drops_packets``            a marker of the slot's epoch ends the hold at intake    deadlock
``free_early``                      the walk frees the entry before its list is empty       an entry is freed only after its walk
``marker_ends_empty_hold``          the first marker rule: a marker ends the hold at once   deadlock
                                    when the list is empty, whatever its epoch
``marker_ignores_epoch``            replay ends the hold at any marker                      a marker ends only its own hold
``three_resumes``                   a one-bit epoch (``EPOCHS`` 2)                          a marker ends only its own hold
``late_record_joins``               a join ignores the record's epoch                       replay after the slot's resume
``pipeline_ready_one_free``         ``flt_ready`` needs one free entry                      a miss takes a free candidate
``pipeline_candidate_unmasked``     the allocated entry is not masked in the search         the candidate is free
``pipeline_late_allocation``        F1 does not see the entry allocated in the cycle before open pages are distinct
``pipeline_relink``                 F3 relinks a listed slot                                a slot is on at most one list
``pipeline_join_keeps_resumed``     F3 leaves the resumed flag set                          listed and resumed are exclusive
``pipeline_walk_early``             the walk ignores joins in F2 and F3                     a join lands before the walk
``pipeline_head_kept``              F3 writes the list head only into an empty list         a list head matches its list
``pipeline_walk_restarts``          the walk goes back to the list head after a load        a listed slot is resumed once by its own fault
``pipeline_skip_writes_word``       a skipped join writes index and generation              a resume request carries its own word
``pipeline_free_at_first_load``     the walk frees the entry at its first load              an entry is freed only after its walk
``pipeline_marker_drops_packets``   a marker of the slot's epoch ends the hold in R1        deadlock
``pipeline_marker_ends_empty_hold`` the first marker rule, as above                         deadlock
``pipeline_marker_ignores_epoch``   replay ends the hold at any marker                      a marker ends only its own hold
``pipeline_request_old_epoch``      the request carries the epoch from before the read      replay after the slot's resume
``pipeline_three_resumes``          a one-bit epoch, as above                               a marker ends only its own hold
``pipeline_late_record_joins``      F3 ignores the record's epoch                           replay after the slot's resume
=================================== ======================================================= ==============================================

All 32 variants fail as listed. Together they take about 8 minutes (7 min 40 s beside the model run
above). Each run uses four threads, so the trace of a failing variant can differ from one run to the
next. Any trace that a variant reports is a counterexample.

With the epoch in the records, ``pipeline_request_old_epoch`` no longer ends in a deadlock. The
receive pipeline keeps the old epoch, the next record of the slot carries it and is skipped as late,
the marker is stray, and a packet of the new diversion is replayed under the old resume.
