Protocol models
===============

The fault path of Pollux-PFE is checked by two small Murphi models. The protocol model
(``model/pfe_protocol.m``) follows the messages between the block and its neighbours, one event at a
time, and treats a message that its receiver does not expect as an error. The pipeline model
(``model/pfe_pipeline.m``) follows the fault intake, the joins, the QP-state words, the resume walk and
the slot lists cycle by cycle, with the registers, stalls and bypasses that the design plan (*Pollux-PFE
design plan*) states and no others. Both are checked exhaustively by the Rumur model checker at the
smallest sizes at which requests collide.

Both models follow the marker rules of *Pollux-PFE interface*, section *Hold buffer and replay*. A
marker joins its slot's list in stream order, each walk read inverts the slot's epoch bit and the resume
request carries the new value, and only the marker whose epoch matches ends the hold, when replay
reaches it. A marker for a free slot is stray. The models keep a one-bit epoch, the smallest that shows
the rule; the design counts resumes in four bits, which moves the wrap described under the open points
from three resumes to seventeen. The models therefore bound the records of one slot at two.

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
* the receive pipeline, which sends diverted packets and end-of-diversion markers in one stream,
* the driver, which reads descriptors, rings the doorbell once per fault and repeats an old doorbell,
* the scheduler and the responder, which take resume requests,
* the consumer of the replay stream, which checks every replayed packet.

Records, joins, descriptors, resume requests and the receive stream are in-order queues. The intake
decides hit or miss atomically. A join then waits in a queue that stands for F2 and F3, and the walk
does not start on an entry while a join for it is queued. Each walk step resumes one slot and inverts
its epoch. The driver's doorbell is checked in the step that rings it, because a queue of doorbells
would only delay the close. The receive pipeline stops diverting a slot when a resume request for it
arrives, and sends the marker with the request's epoch behind the packets that it has already diverted.

========================= ===== ==============================================================
Size                      Value Reason
========================= ===== ==============================================================
Entries                   2     Two open faults, a walk racing a new allocation.
Slots                     2     One requester and one responder flow.
Pages                     2     A record that hits and one that misses. Pages are symmetric.
Records                   3     Enough for a slot to fault twice and a second slot to coalesce.
Records per slot          2     Two resumes of one slot, the most that one epoch bit tells apart.
Packets                   2     Per slot, so that order can be checked.
Repeated doorbells        1     One per run, besides one per fault.
========================= ===== ==============================================================

The pipeline model
------------------

One rule is one ``clk_core`` cycle. Its parameters are the inputs of that cycle: a fault record or
none, a doorbell (the real one, a repeated one or none), the slot whose next packet or marker reaches
R1, the slot whose next packet the receive pipeline diverts, the ``ready`` of both resume outputs, and
the slot that the replay engine takes. The state holds F0 to F3, the candidate register and its valid
bit, every fault-table entry (state, tag, generation, list head and head valid), the QP-state word of
every slot, the listed and resumed flags and the epoch of every slot, the doorbell register, the walk
(idle, read, data, load), its word and epoch registers, both output registers, the replay engine's
marker step, and for every slot the packets and markers on the receive stream and in its list.

The model implements these rules of the design plan and the interface:

* ``flt_ready`` needs two free entries.
* A miss in F1 writes the candidate entry at the end of F1, and the next record compares against it
  without a bypass. The candidate follows the round-robin search with the allocated entry masked.
* A doorbell is checked in the cycle after it is taken and closes the entry at the end of that cycle.
* F3 writes the whole word for a slot that is not listed and skips a listed slot.
* The walk selects the lowest closed entry in a cycle in which no join for it is in F2 or F3, reads a
  slot only in a cycle without an F3 write, spends one cycle with the data, and loads the request when
  the output register is empty or transferring. It frees the entry at the load of the last request.
  The read inverts the slot's epoch, and the request carries the new value.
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
Records per slot          2     Two resumes of one slot, as in the protocol model.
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
replay after the slot's resume                           yes               assertion at the consumer
no deadlock, nothing left held, listed or owed           yes      yes      deadlock check (below)
======================================================== ======== ======== ======================================

A marker carries, besides its epoch bit, the number of the resume that sent it, and the slot counts its
walk reads. These counts exist only in the models. "A marker ends only its own hold" compares them
where a marker ends a hold. "Replay after the slot's resume" numbers each slot's diversions, and
requires that a replayed packet's diversion had begun before the slot's latest walk read.

Each run is finite because every neighbour has a budget (records, packets, repeated doorbells and
stalls). A state in which every budget is spent and everything has drained enables a rule that marks
it as the end. The protocol model runs with deadlock detection ``stuck``, and the pipeline model, in
which an idle cycle is always possible, with ``stuttering``. There its end rule toggles a spare bit,
so a drained state is not taken for a stuck one. A run that ends with a fault open, a packet or marker
held or on its way, a slot listed or resumed, or a join not yet answered by a resume request is
therefore reported as a deadlock.

The pipeline model keeps a copy of each QP list (the slots in order) beside the list head flip-flops and
the next pointers in the QP-state words, and every walk step compares the pointers with it.

Results
-------

=============== ============ ====================== ===================
Model           States       Rules fired            Run time, 4 threads
=============== ============ ====================== ===================
protocol        14,760,157   67,289,768             113 s
pipeline        1,396,475    8,727,401              141 s
=============== ============ ====================== ===================

Both pass. The times were taken on a shared machine under full load, and generating and compiling
take about 20 s more per model. The protocol model passes with the assumption ``LATE_RESUMES`` false
and both models with two records per slot, which the section *Open points* explains.

Decisions
---------

These points are not settled by *Pollux-PFE interface* and *Pollux-PFE design plan*, so the models
take the reading given here.

* The receive pipeline sends one marker after every resume request of a slot, including a request
  that comes from a late join while it is not diverting.
* A record that is taken in the cycle in which its slot's resume request transfers belongs to the old
  diversion, and a packet diverted in that cycle goes ahead of the marker.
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
included. In the pipeline model a diversion starts when its record is taken, so a record never waits at
``flt_`` behind its packets. The protocol model covers that case. Page tags are reduced to page numbers
and PSNs to record numbers. Sizes beyond those in the tables are not checked.

Findings
--------

The earlier models found that a slot which faults again before its previous hold has ended breaks the
first marker rule, in which a marker ended the hold as soon as the slot's list was empty. The rule in
the interface now keeps markers in the lists with an epoch, and the earlier assumption that a slot
faults again only after its last hold has ended is gone. The variants ``marker_ends_empty_hold`` and
``pipeline_marker_ends_empty_hold`` put the first rule back (without the epoch) and still fail: a
marker that finds its slot resumed and the list empty ends a later hold, and a packet of that hold is
never replayed.

Open points
-----------

Two cases still fail, and the models exclude them with the constants below. Both need a slot to be
resumed again for a record that is taken late, and the receive stream and ``flt_ready`` both allow
that.

**One epoch bit wraps** (``SLOT_RECORDS``, variants ``three_resumes`` and ``pipeline_three_resumes``).
With three records of one slot in a run, the protocol model fails "a marker ends only its own hold":

#. Slot 0 faults on page 1. The record allocates entry 0 and lists the slot, and two more records of
   the same diversion, both on page 1, wait at the intake.
#. The driver acknowledges entry 0. The second record then misses, allocates entry 1 and is
   acknowledged. The walk of entry 0 resumes slot 0 (epoch 1), and the second record's join, which
   lands after that read, lists the slot again on entry 1.
#. The third record misses and allocates entry 0 again. The walk of entry 1 resumes slot 0 (epoch 0),
   the third join lists it again, and the walk of the new entry 0 resumes it a third time (epoch 1).
#. Only now is the first request delivered. Its marker (epoch 1) reaches the block, joins the list of
   the resumed slot, and ends the third hold when replay reaches it.

A marker two resumes old matches the epoch again. In this trace no packet is harmed, because the
diversion had ended, but packets of later faults that lie between the first and the third marker
would stay held. A slot must not be resumed twice more before the replay engine reaches its marker,
or the epoch must count further.

**A late resume releases a new fault's packets** (``LATE_RESUMES``, variant ``late_resumes``). When a
slot may fault again while a resume request for it is still to come, the protocol model fails "replay
after the slot's resume":

#. Slot 0 faults on page 1, and packet A is diverted and held. A second record of the same diversion,
   also on page 1, waits at the intake.
#. The first record allocates entry 0 and lists the slot, and the driver acknowledges entry 0. The
   second record then misses, allocates entry 1 and is acknowledged.
#. The walk of entry 0 resumes slot 0 (epoch 1). The second record's join lands after that read and
   lists the slot again. The walk of entry 1 resumes it again (epoch 0).
#. The first request is delivered. The receive pipeline stops diverting and sends marker 1.
#. Slot 0 faults again on page 1. Its record waits at the intake, and packet B is diverted behind
   marker 1, before the second request is delivered.
#. The block links marker 1 and packet B. Replay sends A, passes marker 1 as stray (epoch 1 against
   0), and sends B, whose fault record has not even been taken.

The second resume comes from a record of the first diversion, but the walk read that makes the slot
resumed comes before the new fault, and neither the block nor the receive pipeline can tell which
fault packet B belongs to. The passing run lets a slot that is not diverted fault again only when no
record, join or resume request of it is pending in the block and it is not listed.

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
``three_resumes``                   three records per slot (open point)                     a marker ends only its own hold
``late_resumes``                    three records per slot, ``LATE_RESUMES`` true           replay after the slot's resume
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
``pipeline_request_old_epoch``      the request carries the epoch from before the read      deadlock
``pipeline_three_resumes``          three records per slot (open point)                     a marker ends only its own hold
=================================== ======================================================= ==============================================

All 31 variants fail as listed. Together they take about 8 minutes.
