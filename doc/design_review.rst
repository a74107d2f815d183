Design review
=============

The plan was reviewed twice before the RTL, each time by readers who had only the requirements and the plan.
Each row gives a failing case that they worked through, its severity, the fix that the specification now
carries, and the test or run that covers it. Runs are named by their plusargs (``+test=NAME``) in the
testbench; the models are those described in *Pollux-PFE protocol models*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back misses on two pages take the same fault-table entry, because the free search still shows the
       first one free.
     - high
     - One registered candidate; the search that computes the next one masks the current candidate, and only the
       final select depends on the hit (plan, *Fault intake*). Intake stalls below two free entries.
     - ``coalesce``; pipeline model
   * - R2
     - A stale copy of a QP-state word is written back over a join, or a freed head cell is written back after replay.
     - high
     - The memory holds only what joins write whole; list heads, tails and flags are flip-flops updated in one
       place, with a stated outcome when a link and a removal meet (plan, *QP state and the resume walk*).
     - ``qp_order``; pipeline model
   * - R3
     - The QP-state port is oversubscribed by rx and joins, so intake falls below one beat or record per cycle.
     - high
     - The receive path never uses the memory; a join costs one write and joins take priority. The demand table in
       the plan counts it.
     - ``workload`` (both intake figures), ``join_burst``
   * - R4
     - A slot that joins during the resume walk is never resumed and its packets are held for ever.
     - high
     - An acknowledgement closes the entry to new matches; the walk starts only when no join for the entry is in
       F2 or F3; the entry is freed at the end of its list.
     - ``ack_race``; protocol model
   * - R5
     - One domain's reset leaves the register handshake out of step, so a write is acknowledged unperformed or
       repeated.
     - high
     - The register reset clears both halves, reaching the core through a synchronizer; the core reset leaves the
       handshake alone, so an access in flight completes after it.
     - ``reg_reset``
   * - R6
     - Read-write conflicts on a memory pair break intake or the replay bound.
     - high
     - Writes always win; the first beat is read ahead into a holding register, so the replay latency is 2.
     - ``pair_conflict``; every run prints the latency
   * - R7
     - An output accepts or offers a transfer at the edge that enters reset.
     - medium
     - Ready and valid outputs are ANDed with the asynchronously asserting reset synchronizer.
     - ``reset_phase``
   * - R8
     - A repeated acknowledgement is taken for a later fault on a reused entry.
     - low
     - Round-robin allocation and an 8-bit generation in the fault id; stale doorbells are counted and dropped.
     - ``stale_ack``
   * - R9
     - A capacity adjustment on M7 leaves the top no free track across the block.
     - medium
     - Routing obstructions on every third M7 track over the full height, kept in the abstract; a check counts
       the tracks free from edge to edge.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A slot listed on page A faults on page B; the join overwrites its single next pointer, so A's walk stops early
       and the rest of A's slots are never resumed.
     - high
     - A listed slot is never relinked: the join is skipped and counted, the slot keeps its first fault and PSN, and
       a retry that faults again joins after its resume.
     - ``qp_order``; pipeline model
   * - 2
     - With an entry freed during a burst, the two-choice allocation hands one entry to two back-to-back misses.
     - high
     - The single masked candidate of R1 replaces the two-choice scheme.
     - ``coalesce``
   * - 3
     - A packet that arrives after a slot's last replay opens a hold that no fault will ever release.
     - high
     - A resumed slot stays resumed and replays late packets until the receive pipeline's end-of-diversion marker.
     - ``late_packet``; protocol model
   * - 4
     - A reset of one domain reaches the other's handshake registers unsynchronized, so a request is seen that
       nobody made.
     - high
     - The register reset enters ``clk_core`` through a two-stage synchronizer that stops request detection before
       the register half, reset through its own two-stage synchronizer, clears its toggle.
     - ``reg_reset``
   * - 5
     - Three writes in a row to one pair push the replay latency to 6.
     - high
     - The first beat waits in a holding register before ``rpl_req`` rises.
     - ``pair_conflict``
   * - 6
     - With the table nearly full, the walk waits on a replay FIFO that waits on the receive pipeline, which waits
       on fault intake, which waits for the entry that the walk would free.
     - high
     - Replay eligibility is a resumed flag per slot served round-robin; the walk never waits for replay.
     - ``full_table``; protocol model

Found by the protocol models
----------------------------

The Murphi models (*Pollux-PFE protocol models*) were run on the specification after the reviews and found
the following cases. They are kept here with the reviews' cases because they changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A slot faults again before the marker of its previous resume arrives. Either a packet diverted for the new
       fault is replayed before that fault is acknowledged, or a delayed marker ends the next resume's hold and
       leaves the next packet held for ever.
     - high
     - Markers take a cell and join the slot's list in stream order; the resume request carries the slot's epoch,
       the marker echoes it, and only the marker of the matching epoch ends the hold when replay reaches it.
     - ``overlap_hold``; both models
   * - M2
     - With a one-bit epoch, a slot resumed twice before its markers arrive and then resumed a third time matches
       its oldest marker, which ends the third hold early (also seen in the ``workload`` run).
     - high
     - The epoch counts resumes in four bits. The remaining limit (sixteen resumes while one marker waits) is
       stated in the interface.
     - ``workload``; model variants ``three_resumes`` and ``pipeline_three_resumes`` (a one-bit epoch fails)
   * - M3
     - A second record of one diversion arrives after the first fault's walk and relists the slot; a second walk
       resumes it. If the slot faults again after the first request but before the second reaches the receive
       pipeline, the first marker is stale under the second epoch and a packet of the new fault is replayed early.
     - medium
     - Every fault record carries the slot's epoch as the receive pipeline knew it when it diverted the packet, and
       a join whose record epoch differs from the slot's is skipped (a late record), so a diversion is resumed
       once. The epoch wrap is a stated requirement on the receive pipeline (interface, *Diversions and epochs*).
       This changed the architecture and was reviewed again (below).
     - both protocol models with late resumes allowed, variants ``late_record_joins`` and
       ``pipeline_late_record_joins``; sequence ``late_record`` in ``late_packet``, late records in ``workload``

Found by the simulator
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Every cell in use, then two cells freed in one cycle: the cell candidate had taken the empty search's
       result as its position, so the next search started from the wrong place and allocated another cell than
       the interface specifies; a later first-beat read met a receive write on its pair and ``rpl_req`` rose a
       cycle late. The fault table's candidate had the same fault, which the ports cannot show, because the
       walk frees one entry at a time.
     - medium
     - Both candidates keep their position when the search finds nothing.
     - ``double_release`` in ``pair_conflict`` (fails on the frozen RTL); ``full_table_release`` in ``coalesce``;
       the simulator's ``workload`` run

Review of the record epoch
--------------------------

The late-record rule changes the fault record and the receive pipeline's obligations, so it was reviewed
by a reader who had no part in it and worked from the requirements, the specification and the RTL change.
The reader settled M3 in a directed simulation (one resume request per diversion with the late record in
F3 from three cycles before to three cycles after the walk read of its slot, against a second request on
the frozen RTL) and reported these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The first wording of the wrap requirement held back every record of epoch ``e - 1`` after marker ``e``.
       A late record of the old diversion, queued in the receive pipeline, was then held until a packet of a
       later diversion was replayed, which needs a record queued behind it: a deadlock in ordinary traffic.
     - high
     - The requirement holds back only the record of a packet diverted after the marker (the slot's sixteenth
       diversion since it); late records are harmless and are skipped.
     - the testbench's receive agent follows the requirement; ``epoch_limit`` in ``overlap_hold`` (fifteen
       resumes while a marker waits)
   * - E2
     - A core reset in mid-traffic: a record of epoch 1 offered across the reset is taken afterwards as late and
       its slot is never resumed; a marker owed from before the reset can match a new epoch.
     - medium
     - A core reset ends every diversion: the receive pipeline restarts its epochs and sends nothing made before
       the reset (interface, *Diversions and epochs* and *Resets*).
     - ``reset_phase`` (the bench's agents drop every record, packet and marker made before a core reset)
   * - E3
     - A receive pipeline that leaves the old reserved bits at zero, or a bench that fills them at random, sees
       its slots' joins skipped.
     - medium
     - Bits 156:153 are now a field of the record. The testbench fills it, and the integration notes name it.
     - every testbench run; the integration notes, *Receive pipeline*
   * - E4
     - The 256-to-1 epoch select and compare in F3 lengthen the path to the QP-state memory's enable (link
       arrival 475 ps to 567 ps at global routing, enable slack +212 ps to +90 ps).
     - low
     - None needed while the path meets; computing the late flag in F2 with a bypass for a walk read is the
       fallback.
     - run 19: the F3 path to the QP-state write keeps +106.1 ps at SS (``make risk-paths``)


Review of the 1.2 GHz grade
---------------------------

The plan's *Speed grade: 1.2 GHz* section was reviewed by a reader who had the requirements, the plan and
release 1.1, and who traced the grade against its budgets. The port shares, the limits, the slack
projections and the static drop at the faster clock were recomputed and held (VSS about 2.5 %, port-register
skew allowance 41.7 ps against 22 ps measured). The faults found:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Only the grade's design file held 833 ps. Synthesis, placement, repair and the reports read the
       functional SDC with 909 ps written in it and the 1.1 GHz budgets, so the grade would be built at 909 ps
       and fail the ``sdc`` check, and editing that SDC instead would rebuild release 1.1 differently and fail
       its ``record`` check.
     - high
     - The functional constraints hold both grades' periods and budgets, and ``SPEED_GRADE`` (default 1100)
       chooses one for every step through ``PFE_SPEED_GRADE``. Release 1.1's rebuilt DEFs are checked against
       a committed manifest of their checksums in ``make signoff``.
     - run 23 (``make signoff`` from a clean checkout: manifest, ``record`` and ``rebuilt`` pass); the grade's
       ``sdc`` check in runs 22 and 24
   * - G2
     - The pin placer places pins within their edge regions after global placement, so a netlist synthesized
       at 833 ps moves them; release 1.1 kept release 1.0's pins only because its ECO moved no cell. The grade
       would fail ``pins`` and ``pin_order`` and be no drop-in.
     - high
     - Release 1.1's pin placement is committed, and the grade's flow places every pin from it, fixed, before
       the pin placer runs.
     - the grade's ``frozen`` check (ports, pins, pin order, outline) in runs 22 and 24
   * - G3
     - The flow repairs hold to 5 ps, and a fresh build (run 19) gave +4.5 ps at FF with 172 ends under
       10 ps. Release 1.1's margin came from an ECO wired to release 1.0's database, so the grade's hold goal
       had no mechanism.
     - high
     - The grade's routed database goes through the same hold ECO on sign-off's extraction with a 12 ps
       margin, and setup on the padded input ports is read after it.
     - the grade's ``goals`` check (``hold_slack_ns``) in runs 22 and 24
   * - G4
     - A core-to-core path left 25 ps short after three attempts makes the block an 858 ps part, and a
       release run fails with any row open.
     - high
     - The grade is released only on a ``--release`` pass at 833 ps. Otherwise release 1.1 stays the product
       and the grade's record states the shortest period reached and the RTL change that would close it.
     - the grade's release run (*Release 1.2* record)
   * - G5
     - With the outline fixed, a netlist synthesized at 833 ps has only about 456 um2 of cell area before it
       leaves the 48 +/- 1 % band of the floorplan check (a risk, not shown).
     - low
     - The grade's starting utilization is measured and reported, and the outline stays release 1.1's.
     - the grade's floorplan check: 48.31 % against release 1.1's 48.20 % (runs 22 and 24)

Review of the compact derivative
--------------------------------

The plan's *Compact derivative* section was reviewed by a reader who had the requirements, the plan and
release 1.1, and who read the cell areas by region from release 1.1's final DEF. The outline (37,867 um2 at
an aspect ratio of 1.599), the pins per edge at two tracks a pin, the M7 reserve (806 of 2,417 tracks), the
M6 capacity over the hold columns, the frozen items and the hold ECO were recomputed and held. The faults
found:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The compact starts at 60.6 % (21,975 um2 in 36,285 um2 of core). The project's floorplan check, run in
       CI, held one part's target of 48 +/- 1 % and would fail it by 12.6 points, while 48 % needs release
       1.1's outline.
     - high
     - The 48 % start stays the product's target. The derivative's target is its slot (at most 37,943 um2,
       1.6:1, a locked goal); its start is measured and reported, and the floorplan check takes its targets per
       part (``--part``).
     - the floorplan check on both parts (release 1.1 in runs 27 and 28, the derivative in runs 25 and 29, and
       in CI through placement; seen failing with each part's targets on the other's DEF, run 25); the
       derivative's ``goals:die_area_um2`` in runs 25 and 29
   * - C2
     - Release 1.1 has 5,224 um2 of cells above y = 171 um in 14,502 um2 of rows; the compact keeps about
       8,270 um2 of rows there once the QP-state and descriptor SRAMs and their keep-outs are out, so the same
       cells would sit at 63 %, and the QP-state SRAM would leave 27.7 um to pass it east to west.
     - medium
     - A row budget per region before the first placement (the plan's *Row budget*), every region at or under
       about 55 %; the QP-state SRAM stands on the third hold column.
     - runs 25 and 26 (density by region at placement, global routing and the end; crowded gcells by region).
       The region above the hold buffer ends at 52.2 %; channel 2 ends at 60.0 %, over the budget, and run
       26's floorplan, which kept every region within 55.4 %, crowded M6 fourteen times as much and was not
       taken.
   * - C3
     - With 18 um channels the fourth column ends at x = 142.0 um and 9.7 um of rows remain east of it, where
       release 1.1's register block takes 17.5 x 45 um and the crossing bound's path (+75 ps) runs.
     - medium
     - Channel width and east strip are set together (16 um channels leave 18.3 um of rows), and the crossing
       bound and the pair-select read path are timed at placement.
     - runs 25 and 26 at placement (crossing bound +95.5 ps with an 18.3 um strip, +39.8 ps with 14.3 um;
       pair-select read +248.6 and +284.7 ps) and run 25's sign-off (+112.7 and +125.7 ps at SS)
   * - C4
     - The feed points sat in the sign-off file that every part includes, with release 1.1's coordinates: 144
       of 544 VDD and 152 of 512 VSS points fall outside the compact's M9 straps, and an included file cannot
       be overridden. The logic's power density rises 1.4 to 1.75 times, so the drop was estimated at 2.4 to
       2.9 %.
     - medium
     - The feed points move into each part's own sign-off file; the compact's come from the same bump pitch on
       its own die, and the drop is read on the first routed trial.
     - the derivative's ``ir`` check in run 25 (VDD 1.59 %, VSS 2.51 %) and run 29; release 1.1's and the
       grade's ``record`` and ``ir`` after the move (runs 27 and 28)

Review of the compact derivative at 1.2 GHz
-------------------------------------------

The plan's *Compact derivative at 1.2 GHz* section was reviewed by a reader who had the requirements, the plan
and the released project, and who traced the part against its budgets. The per-interface losses (51, 46, 43
and 39 ps), each listed class's estimate, the limits file against the grade's and the compact's, the power
estimate, the SLVT cap, the hold ECO and goal, the port-register skew (16.3 ps against a 41.7 ps allowance),
the M7 reserve and the feed points on the unchanged M9 straps were recomputed and held. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Run 29's class table held only the classes that release 1.1 failed at 833 ps and the hold buffer's
       SRAMs. The QP-state SRAM inputs (+106.1 ps in release 1.1) had no compact figure; the SRAM moved onto
       the third column, and if they lost what the pair-select read lost in the compaction (69 ps) they would
       miss by about 39 ps at 833 ps, worse than the counters.
     - medium
     - No shortfall is quoted before the first step: release 1.3's compact layout is timed at 833 ps with the
       grade's constraints, and every endpoint within 76 ps of failing at 909 ps is listed by class, the
       QP-state SRAM inputs included (design plan, *Starting point*).
     - run 31 (ten classes; the QP-state SRAM inputs +69.9 ps at 909 ps and -6.1 ps at 833 ps); run 32
       closed every class (worst +40.3 ps, no QP-state SRAM input within 76 ps)
   * - D2
     - 15 um channels widen the east strip from 18.3 to 21.7 um but put channel 2 at about 64 % and channels
       1 and 3 at 56 to 57 % of their rows, and fail the floorplan check's compact targets (16 +/- 0.5 um);
       17 um channels cut the crossing bound by 56 ps (run 26).
     - medium
     - The counters and the other core-to-core classes are planned on synthesis at 833 ps, Vt and sizing in
       the compact's floorplan; a floorplan move would redo the row budget first and give the floorplan check
       the part's own targets.
     - run 32 (placement, global routing and sign-off records): the compact's floorplan closed every class
       (counters -34.0 to +48.3 ps), the floorplan check passed with the compact's targets (start 60.81 %),
       and channels 1 to 3 end at 56.2 to 56.8 % of their rows; no floorplan move was needed
   * - D3
     - The drop is linear in current and the power rises 9.2 % (the SRAMs 9.4 %), so release 1.3's VSS
       2.51 % becomes about 2.74 % on the same layout, 1.8 mV under the limit before any added SLVT or buffer
       power; the plan had 2.6 to 2.8 % from the large grade's re-placed layout.
     - low
     - Plan on 2.74 %; read the drop on the first placed database where the flow can and on the first routed
       trial; keep a grid change below M8 ready that leaves the M9 supply pins and feed points unchanged.
     - run 32's ``ir`` check, the first routed trial (VSS 2.62 % at (8.91, 2.7), VDD 2.04 %, 98.5 mW); the
       grid was kept. Sign-off's drop takes the workload's power on the final netlist with extracted
       parasitics, so no placed database was read.
   * - D4
     - Under ``PART=compact SPEED_GRADE=1200`` the compact's layout settings chose the compact's pin script,
       which maps the south pins from the last hold column, so a channel change would move 96 of the 97 south
       pins; the grade's pin script read release 1.1's file and would put pins off the compact's die; the
       floorplan hash covered release 1.1's pin file only.
     - medium
     - One committed pin file per part and grade, read by the same pin script and covered by the floorplan
       hash; the compact's pin script only at 1.1 GHz; the floorplan stage compares every placed pin with the
       committed file.
     - the floorplan stage's and placement's pin comparison in runs 32 and 33 (1,511 of 1,511 pins), seen
       failing with ``clk_core`` one M5 track off; the part's ``frozen`` check (ports, pins, pin order,
       outline) in runs 32 and 33
   * - D5
     - Make passes command-line variables to sub-makes, and the compact's manifest check and layout targets
       passed only ``PART=compact``, so under ``SPEED_GRADE=1200`` they would build the new part and check
       release 1.3's DEFs that nothing rebuilt: missing in a clean checkout, stale in a used one, and the
       frozen start with them.
     - medium
     - Every sub-make that builds a released part names both variables; a pair without its own configuration
       and build folder stops with an error; release 1.3's checked rebuild is a prerequisite of the part's
       sign-off.
     - run 33 (``make signoff-compact-1200`` from a clean checkout, release 1.3's manifest checked first);
       ``make SPEED_GRADE=1200 compact-check`` checks release 1.3's own build; ``PART=compact
       SPEED_GRADE=1300`` stops in the Makefile; the manifest checks of releases 1.1, 1.2 (after the grade
       was rebuilt for the changed pin script) and 1.3 pass (run 34)

Compact 1.2 GHz respin review
-----------------------------

The respin of the compact part at 1.2 GHz (release 1.5) was reviewed in the same way. The reviewer had the
requirements, the plan and the released project, and recomputed the respin's figures, the skew allowance
(41.65 ps), the tree power target (5.35 x 1.2 / 1.1 = 5.84 mW), the cells' leakage at SS (1.85, 1.41 and
1.13 mW), the SLVT-to-LVT leakage ratio at SS (6.33 to 6.39 in the kit's Liberty), the power and drop
estimates, the list of what stays frozen, and the order of the stages (tree, routing, Vt swap, hold ECO). They
held. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Ranking every net of the tree by its driver's distance picks a leaf almost always (2,139 of release
       1.4's 2,368 buffers are leaves): ``u_hold.u_pair2.u_low.u_macro`` would hang on ``leaf_43``'s net,
       about 55 ps later than released, the pair-select read at 833 ps (+45.6 ps) would fall to about +6 to
       +16 ps, and every SRAM input would lose hold margin.
     - high
     - The candidates stay one level above the leaves (nets that drive parents of leaves); the nearest driver
       within 40 um wins; the tree report shows each SRAM's clock ahead of its neighbours' leaf and stops the
       part's flow otherwise.
     - ``make tree`` in run 40: every SRAM 33.8 to 160.3 ps ahead of its neighbours' leaf, drivers 4.4 to
       39.3 um from the pin; seen failing on ``tests/cases/sram_late_clock.tcl``; setup by class against run
       32 (run 40: 321 ends under +76 ps against 1,452, the worst +46.7 ps) and in the part's sign-off run
       (run 41: +28.9 ps after the swap, the QP-state SRAM inputs +38.5 ps, the hold buffer's SRAM inputs
       above +40 ps)
   * - E2
     - The builder's own options reach the flow on make's command line from ``tools/tools.mk``, which
       silently overrides a layout file's setting (the same 548 leaves, no error); putting them into the
       layout file moves the tool's options out of ``tools/``; editing the shared string changes all four
       trees and fails the manifests of releases 1.1 to 1.3.
     - medium
     - The builder's options by part and grade in ``tools/tools.mk``, every part keeping today's string;
       OpenROAD's options alone in the part's layout file (its buffer list, from run 39's cause).
     - run 39 (the leaf buffer picked under the builder's default slew aim; run 43 later set the aim itself);
       run 42, a clean rebuild of the four parts:
       the DEFs of releases 1.1 to 1.3 match their manifests, and the part's tree stage log shows its buffer
       list (BUFx8 and BUFx12) with the builder's options unchanged
   * - E3
     - Repair's power recovery saved about 10 % of the leakage on this kit (1.85 to 1.67 mW against 1.41),
       downsizes cells unless told not to, and times a routed design on estimates; the repair on extracted
       parasitics cannot be held to Vt swaps.
     - medium
     - A scripted Vt swap by slack on the flow's extraction (same-footprint LVT cell, most slack first, undone
       under the margin); no resize, no move.
     - run 41: 9,456 SLVT cells swapped, each to its LVT twin; the swap's layout against the flow's: 0 cells
       added, removed or moved, 0 nets with other wiring (``scripts/eco_cells.py``); the power table by class
       of releases 1.4 and 1.5 in *Pollux-PFE integration*
   * - E4
     - Release 1.4 read +35.7 ps on the flow's extraction, so every path lies above a 20 ps margin and a swap
       down to it gives about +24.6 ps at sign-off; the hold ECO then spends setup on the ends that it pads.
     - medium
     - A margin of 25 ps on the flow's extraction, the cones of the ends under the ECO's hold margin at FF
       left alone, a worst setup of about +25 to +30 ps at sign-off stated; the part's record renewed from the
       new layout's whole run.
     - run 41: the swap ended at +25.05 ps on the flow's extraction, sign-off's extraction read +27.1 ps
       before the ECO and +28.9 ps after it; the part's row of ``runs/signoff.csv`` written from that layout;
       run 42's whole sign-off run of the same DEF
   * - E5
     - The part's manifest check and ``[[rebuilt]]`` still pointed at release 1.4: a new tree moves the mean
       arrival about 4.5 % and the abstract's M7 metal, so sign-off would stop at the manifest or fail
       ``rebuilt``.
     - low
     - Release 1.5's manifest and views in ``release/1.5``, the check and ``[[rebuilt]]`` pointed there;
       ``release/1.4`` kept; release 1.4 rebuilt from its release commit.
     - run 42 (``make signoff-compact-1200`` from a clean checkout: the three DEFs match
       ``release/1.5/layout.sha256``, ``rebuilt`` on release 1.5's views); ``release/1.4`` unchanged

Grade leakage recovery review
-----------------------------

The leakage recovery of the 1.2 GHz grade (release 1.6) was reviewed in the same way, by two reviewers with
the requirements, the plan and the released project. They recomputed the release 1.2 figures in the plan's
table (1.41 = 2.70 - 1.29 mW, 11.7 % = 6,853 / 58,815, hold +11.5 ps, drop 1.88 / 2.39 %, 97.48 mW) and
checked the per-part switch of the swap (``VT_SWAP_MARGIN`` by part and grade, the grade timed at 833 ps),
that the flow's DEF stays out of every hash that the change touches, that the other parts' ECOs and release
1.5's swap rerun on unchanged inputs, and the shift mode and the TT and FF corners. They held. The faults
found:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The leakage estimate borrowed release 1.5's swap rate of 82 %, which came with a new tree (321 ends
       under +76 ps against 1,452). The grade keeps its tree and its worst end lies 11.6 ps above the 25 ps
       margin (16.2 ps there). At 63 to 68 nW per swap, 1.15 mW needs about 60 % swapped; at 45 % the grade
       would read about 1.17 to 1.22 mW.
     - medium
     - Run the swap first on release 1.2's routed database, read its count and leakage, and state the
       expected figure from that reading before the ECO and sign-off.
     - run 44: 5,256 of 6,853 SLVT cells swapped (76.7 %), 1.408 to 1.059 mW on the flow's extraction, about
       1.07 mW stated in the plan before the ECO; the power table by class of the grade's sign-off run
       (runs 45 and 46)
   * - F2
     - The plan added release 1.2's 9.5 ps offset between the flow's extraction and sign-off's to the margin
       (+30 to +35 ps). After a swap, sign-off's worst is the end with the smallest offset, so about +25 to
       +30 ps; and the grade's row of ``runs/signoff.csv`` (+46.1 ps) with ``record``'s 16.7 ps would fail
       any reading under +29.4 ps.
     - low
     - Expected setup about +25 to +30 ps; the grade's row renewed from the swapped layout's whole record run
       before the sign-off and release runs; release 1.2's figures kept in its release record.
     - run 45 (sign-off's extraction read +23.9 ps before the ECO, the whole record run wrote the row); the
       grade's sign-off and release runs with ``record`` passing on the renewed row (run 46, release 1.6)
   * - F3
     - The grade's ``[frozen]`` compared only ports, pins, pin order and outline with release 1.1's layout; a
       swap or ECO that moved cells or touched the tree would pass, and only the project's cell count looked,
       counting Vt swaps as resizes.
     - medium
     - ``[frozen]`` against release 1.2's flow DEF, which its manifest pins, keeping ports, pins, pin order,
       outline, placement, clock tree and logic; goals of no cell moved and of resized cells equal to the
       swaps plus the ECO's; the cell count lists Vt swaps apart.
     - runs 45 and 46: ``frozen`` with 0 cells moved and 5,256 resized, all Vt swaps by
       ``scripts/eco_cells.py``; ``make signoff-1200`` checks the flow's DEF against release 1.2's manifest
   * - F4
     - The swap's hold list read the functional constraints with scan enable held at 0 on the flow's
       extraction, where the ECO frees scan enable and times on sign-off's extraction, which reads hold 1 to
       3 ps worse. In release 1.2, 314 of the ECO's 476 ends were shift hops, so the list could hold at most
       162 of them.
     - low
     - For this part and grade alone, the hold ends listed with scan enable free and under 15 ps (the ECO's
       12 ps and 3 ps); release 1.5's swap unchanged.
     - run 44 (1,562 ends listed); run 45: 471 of the ECO's 475 padded ends were in the list, and the ECO read
       the same 461 ends under its margin at FF as on release 1.2; release 1.5's swap and ECO DEFs rebuilt to
       their manifest (run 46)
   * - F5
     - Run 39's tree power is at SS on placement estimates with default activity; release 1.5's tree reads
       4.98 mW there and 6.06 mW in sign-off's TT workload figure, so any tree would seem to beat 5.84 mW.
     - low
     - Judge a scratch tree against the target scaled to the same basis, or time it at TT with the
       workload's activity; read the setup cost against release 1.5's tree on the same estimates.
     - run 43: release 1.5's tree stage read 5.158 mW on its basis (factor 1.175 to sign-off's figure, so
       the target is 4.97 mW there); the 48 ps aim read 4.887 mW, about 5.74 mW scaled, and about 1.5 ps
       less register-to-register setup


Review of the release 2 repairs
-------------------------------

Release 2 repairs three faults of the RTL that every earlier part shared: a descriptor write answered with an
error lost its fault, two read paths loaded SRAM read data in cycles without a read, and the core reset's
asynchronous assertion reached the registers of the register handshake. The changed sections of the plan and
the interface were reviewed by a reader who had the requirements, the plan and the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A retry that took its address anew from the ring registers, while the driver moves the ring with two
       writes (``RING_BASE_LO``, then ``RING_BASE_HI``), goes to a torn base; an OKAY there loses the fault.
     - high
     - A retry keeps the address and descriptor of its first write (interface, *Event writer* and *Where
       requests meet*).
     - ``bad_response`` (ring base written between a failed write and its retry)
   * - G2
     - A ring that answers every write with DECERR takes a retry every three cycles until a core reset.
     - low
     - None: a retry limit or a back-off would drop or delay the fault that the retry keeps. ``AXI_ERRORS``
       shows the failure, and a core reset ends it.
     - ``bad_response`` (errors in a row)
   * - G3
     - A write answered with SLVERR may still have reached memory. A driver that takes descriptors by their
       valid bit takes it, and again after the retry, and returns a credit too many.
     - medium
     - The interface tells the driver to take descriptors only up to ``PRODUCER``.
     - the testbench's host takes a descriptor only at its OKAY response
   * - G4
     - The retry's address and the ring-base row of *Where requests meet* could be read two ways, and EXOKAY
       is neither SLVERR nor DECERR.
     - low
     - The row states that a retry keeps its address; any response but OKAY is retried.
     - ``bad_response``
   * - G5
     - A core reset after the address transfer and before the data transfer drops ``axi_wvalid`` before its
       transfer, so a slave that runs on pairs the address with the next write's data.
     - low
     - The integration notes make ``rst_core_n`` the reset of the ``axi_`` interface and its slave.
     - integration notes, *Resets*
   * - G6
     - The plan's sentence on the macros' read port could be read as acting in the cycle of the read.
     - low
     - The plan states the output of the cycle after a read, a write and an idle cycle.
     - SRAM models of the testbench
   * - G7
     - A handshake copy of the core reset taken from ``rst_core_n`` and released near an edge can run one
       cycle before the core leaves reset, so a pending write is performed while the core still clears it.
     - high
     - The copy is taken from the core reset synchronizer's output; the handshake runs from the core's third
       cycle out of reset.
     - ``make reset-cone``; ``reset_phase`` and ``reset_access``
   * - G8
     - The edges at which the handshake still acts after ``rst_core_n`` falls were left open.
     - low
     - The interface names them, with one edge more or less where the fall is close to an edge.
     - ``reset_access``
   * - G9
     - A read of ``STATUS`` during a core reset returns the free counts, while the register table gave every
       reset value as zero.
     - low
     - The table gives ``STATUS`` after reset (``N`` free entries, 128 free cells).
     - ``reset_access``
   * - G10
     - Whether a register reset clears the core half of the handshake while the core is in reset was open.
     - low
     - The interface states that it does, whatever the core reset does.
     - ``reset_phase`` (both resets)
   * - G11
     - The plan said every other flip-flop is reset from the reset synchronizer, which the handshake's plain
       synchronizers contradict.
     - low
     - The plan and the interface were reworded.
     - review of the text
