Protocol models
===============

The fault path of Pollux-PFE is checked by two small Murphi models. The protocol model
(``model/pfe_protocol.m``) follows the messages between the block and its neighbours, one event at a
time, and treats a message that its receiver does not expect as an error. The pipeline model
(``model/pfe_pipeline.m``) follows the fault intake, the joins, the QP-state words and the resume walk
cycle by cycle, with the registers, stalls and bypasses that the design plan (*Pollux-PFE design plan*) states and
no others. Both
are checked exhaustively by the Rumur model checker at the smallest sizes at which requests collide.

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

The model holds the fault table, the QP lists, the per-slot flags and held packets, the walk and the
replay engine of the block, and the following neighbours:

* the translation unit, which sends fault records and starts diverting a slot's packets,
* the receive pipeline, which sends diverted packets and end-of-diversion markers in one stream,
* the driver, which reads descriptors, rings the doorbell once per fault and repeats an old doorbell,
* the scheduler and the responder, which take resume requests,
* the consumer of the replay stream, which checks every replayed packet.

Records, joins, descriptors, doorbells, resume requests and the receive stream are in-order queues.
The intake decides hit or miss atomically. A join then waits in a queue that stands for F2 and F3, and
the walk does not start on an entry while a join for it is queued. Each walk step resumes one slot.

========= ===== ==============================================================
Size      Value Reason
========= ===== ==============================================================
Entries   2     Two open faults, a walk racing a new allocation.
Slots     2     One requester and one responder flow.
Pages     2     A record that hits and one that misses. Pages are symmetric.
Records   3     Enough for a slot to fault twice and a second slot to coalesce.
Packets   2     Per slot, so that order can be checked.
Doorbells 1     One repeated doorbell per run, besides one per fault.
========= ===== ==============================================================

The pipeline model
------------------

One rule is one ``clk_core`` cycle. Its parameters are the inputs of that cycle: a fault record or
none, a doorbell (the real one, a repeated one or none), a packet or marker in R1 or none, the
``ready`` of both resume outputs, and the slot whose packet replay removes, if any. The state holds
F0 to F3, the candidate register and its valid bit, every fault-table entry (state, tag, generation,
list head and head valid), the QP-state word of every slot, the listed, resumed and ended flags, the
doorbell register, the walk (idle, read, data, load), its word register and both output registers.

The model implements these rules of the design plan:

* ``flt_ready`` needs two free entries.
* A miss in F1 writes the candidate entry at the end of F1, and the next record compares against it
  without a bypass. The candidate follows the round-robin search with the allocated entry masked.
* A doorbell is checked in the cycle after it is taken and closes the entry at the end of that cycle.
* F3 writes the whole word for a slot that is not listed and skips a listed slot.
* The walk selects the lowest closed entry in a cycle in which no join for it is in F2 or F3, reads a
  slot only in a cycle without an F3 write, spends one cycle with the data, and loads the request when
  the output register is empty or transferring. It frees the entry at the load of the last request.
* The memory returns the word as it was at the read, even if F3 writes the slot in the next cycle.

========= ===== ==============================================================
Size      Value Reason
========= ===== ==============================================================
Entries   2     With two free entries needed for intake, two faults can be open.
Slots     2     One per resume output.
Pages     2     A hit and a miss.
Records   3     A slot relinked to a second fault while a third record races it.
Packets   1     Per slot. Packets only move the hold flags in this model.
Doorbells 1     One repeated doorbell per run.
Stalls    2     Cycles in which both resume outputs are not ready.
========= ===== ==============================================================

With three entries the pipeline model has 1,133,817 states and takes 107 s, so three entries
remain within the time limit. Three entries add nothing with three records, however, because the
two-free rule is then never reached (see the variant ``pipeline_ready_one_free``).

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
replay in order, once                                    yes               assertion at the consumer
replay after the slot's resume                           yes               assertion at the consumer
no deadlock, nothing left held, listed or owed           yes      yes      deadlock check (below)
======================================================== ======== ======== ======================================

Each run is finite because every neighbour has a budget (records, packets, repeated doorbells and
stalls). A state in which every budget is spent and everything has drained enables a rule that marks
it as the end. The protocol model runs with deadlock detection ``stuck``, and the pipeline model, in
which an idle cycle is always possible, with ``stuttering``. There its end rule toggles a spare bit,
so a drained state is not taken for a stuck one. A run that ends with a fault open, a packet held, a
slot listed or resumed, or a join not yet answered by a resume request is therefore reported as a
deadlock.

The pipeline model keeps a ghost copy of each list (the slots in order) beside the list head flip-flops and the
next pointers in the QP-state words, and every walk step compares the pointers with it.

Results
-------

=============== ============ ====================== ===================
Model           States       Rules fired            Run time, 4 threads
=============== ============ ====================== ===================
protocol        21,253,625   98,713,960             157 s
pipeline        323,403      2,611,149              21 s
=============== ============ ====================== ===================

Both pass with the assumption described under *Open point*. Generating and compiling take about 20 s
more per model.

Decisions
---------

These points are not settled by *Pollux-PFE interface* and *Pollux-PFE design plan*, so the models
take the reading given here.

* The receive pipeline sends one marker after every resume request of a slot, including a request
  that comes from a late join while it is not diverting. Without that marker a slot listed again by a
  late record would stay resumed, and a later fault's packets would be replayed at once.
* A join clears the ended flag along with resumed. Otherwise a marker taken before the join would end
  the next hold early.
* When a join and the end of a hold meet on one slot in one cycle, the join wins. The variant
  ``pipeline_hold_end_wins`` shows that the other order leaves a slot on a list without its listed
  flag, after which a second join relinks it.
* A marker and the removal of the last packet in one cycle end the hold in that cycle. A packet that
  is linked in the same cycle keeps the hold.
* The walk selects an entry in one cycle and reads its head slot from the next. An entry with an empty
  list is freed at the edge of the selecting cycle.
* A record that is taken in the cycle in which its slot's resume request transfers belongs to the old
  diversion.
* The replay engine may choose any eligible slot, which covers the round-robin order.
* The generation range is larger than the number of records in a run, so it never wraps. Aliasing
  after 256 reuses of an entry is outside the models.

What the models leave out
-------------------------

The hold buffer cells, the memory pairs and their write conflicts, the replay FIFO and its latency,
the descriptor queue and the event writer (the protocol model has an in-order queue in their place,
and the limit of 61 queued descriptors is not modelled), the register port, resets and all counters.
Page tags are reduced to page numbers and PSNs to record numbers. Sizes beyond those in the tables are
not checked.

Open point
----------

Both models fail when a slot can fault again before the block has ended its last hold. The constant
``SEPARATE_HOLDS`` in each model rules this out by letting a slot that is not diverted fault only
when it is neither listed nor resumed and no marker for it is on its way. Real traffic does not obey
this, because records and the receive stream travel separately and the receive stream can be held
back by ``rx_tready``. The variants ``overlapping_holds`` and ``pipeline_overlapping_holds`` set the
constant to false and give the two counterexamples below.

Protocol model, a packet replayed before its fault is acknowledged:

#. Slot 0 faults on page 1. Its record allocates entry 0 and lists the slot, and one packet is
   diverted.
#. The driver acknowledges entry 0. The walk resumes slot 0 and sends its request, and the receive
   pipeline stops diverting and sends the marker behind the packet.
#. Slot 0 faults again on page 1. Its record waits at the intake, and a second packet is diverted
   behind the marker.
#. The block holds the first packet, takes the marker (the list is not empty, so the end waits), and
   appends the second packet to the list of the resumed slot.
#. Replay sends both packets. The second is sent although no resume request has been issued since
   its fault, whose record has not even been taken.

Pipeline model, a packet held for ever:

#. Slot 0 faults twice on page 1 in consecutive cycles. The first record allocates entry 0 and the
   second coalesces, so its join is skipped.
#. The driver acknowledges entry 0, the walk resumes slot 0, and the request transfers. The receive
   pipeline now owes marker 1, which is delayed in the receive stream.
#. Slot 0 faults on page 0. The record allocates entry 1, and its join lists slot 0 again. The driver
   acknowledges entry 1, and the walk reads slot 0 in cycle 15, so the slot is resumed by the second
   fault.
#. Marker 1 arrives in cycle 17. The slot is resumed and its list is empty, so the hold ends.
#. In cycle 18 the second request transfers, and a packet diverted under the second fault arrives.
   The slot is neither listed nor resumed, so the packet is held and waits for a join.
#. Marker 2 arrives in cycle 19 and counts as stray. No join will come, and the packet is never
   replayed.

In both cases the block cannot tell which fault a marker or a packet belongs to. The specification
must state how a new fault of a slot is kept apart from the end of its previous hold before the
assumption can be dropped.

Broken variants
---------------

``make -f model/model.mk model-variants`` copies a model to ``build/model_check/variants/``, applies
one change, checks that the change matched exactly one place, and passes only if the run fails on the
named property. Every property above fails in at least one variant.

================================= ======================================================= ==============================================
Variant                           Change                                                  Fails on
================================= ======================================================= ==============================================
``relink``                        a join relinks a listed slot                            a slot is on at most one list
``walk_keeps_listed``             the walk leaves a resumed slot listed                   listed means on a list
``join_keeps_resumed``            a join leaves the resumed flag set                      listed and resumed are exclusive
``allocate_on_hit``               a record allocates even when it hits                    open pages are distinct
``same_generation``               allocation keeps the old generation                     a doorbell closes only its own fault
``walk_early``                    the walk starts before the entry's joins land           a join lands before the walk
``skip_moves_owner``              a skipped join moves the slot to the new fault          a listed slot is resumed once by its own fault
``wrong_direction``               every request goes to ``sch_``                          resume names a record of its slot
``replay_twice``                  replay does not remove the packet                       replay in order, once
``replay_unresumed``              replay does not wait for the resume                     replay after the slot's resume
``marker_drops_packets``          a marker ends the hold with packets still listed        deadlock
``free_early``                    the walk frees the entry before its list is empty       an entry is freed only after its walk
``overlapping_holds``             ``SEPARATE_HOLDS`` false (open point)                   replay after the slot's resume
``pipeline_ready_one_free``       ``flt_ready`` needs one free entry                      a miss takes a free candidate
``pipeline_candidate_unmasked``   the allocated entry is not masked in the search         the candidate is free
``pipeline_late_allocation``      F1 does not see the entry allocated in the cycle before open pages are distinct
``pipeline_relink``               F3 relinks a listed slot                                a slot is on at most one list
``pipeline_hold_end_wins``        the end of a hold overrides a join in the same cycle    listed means on a list
``pipeline_join_keeps_resumed``   F3 leaves the resumed flag set                          listed and resumed are exclusive
``pipeline_walk_early``           the walk ignores joins in F2 and F3                     a join lands before the walk
``pipeline_head_kept``            F3 writes the list head only into an empty list         a list head matches its list
``pipeline_walk_restarts``        the walk goes back to the list head after a load        a listed slot is resumed once by its own fault
``pipeline_skip_writes_word``     a skipped join writes index and generation              a resume request carries its own word
``pipeline_free_at_first_load``   the walk frees the entry at its first load              an entry is freed only after its walk
``pipeline_marker_drops_packets`` a marker ends the hold with packets still listed        deadlock
``pipeline_overlapping_holds``    ``SEPARATE_HOLDS`` false (open point)                   deadlock
================================= ======================================================= ==============================================

All 26 variants fail as listed. Together they take about 2 minutes.
