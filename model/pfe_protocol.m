-- Pollux-PFE fault and replay protocol

const
  ENTRIES: 2;
  SLOTS: 2;
  PAGES: 2;
  RECORDS: 3;
  PACKETS: 2;
  STALE: 1;

  SLOT_RECORDS: 3;

  -- Count epochs past the resumes of one run so that a marker never matches a
  -- later hold. The design's epoch wraps at 16, a limit that the receive
  -- pipeline must keep.
  EPOCHS: SLOT_RECORDS + 1;

  -- Keep GENS above RECORDS so that a generation never wraps within one run.
  GENS: 4;

  RX_ITEMS: SLOTS * PACKETS + RECORDS;
  LIST: PACKETS + SLOT_RECORDS;

type
  Entry: 0..ENTRIES-1;
  Index: 0..ENTRIES;
  Slot: 0..SLOTS-1;
  Page: scalarset(PAGES);
  Gen: 0..GENS-1;
  Psn: 1..RECORDS;
  RecordCount: 0..RECORDS;
  Fault: 0..RECORDS;
  Seq: 0..PACKETS;
  Diversion: 0..SLOT_RECORDS;
  Hold: 0..SLOT_RECORDS;
  Epoch: 0..EPOCHS-1;
  Dir: 0..1;
  EntryState: enum { Free, Open, Closed };
  RxKind: enum { Packet, Marker };

  FaultRecord: record
    page: Page;
    slot: Slot;
    psn: Psn;
    epoch: Epoch;
  end;

  Join: record
    slot: Slot;
    entry: Entry;
    gen: Gen;
    psn: Psn;
    fault: Fault;
    epoch: Epoch;
  end;

  Descriptor: record
    entry: Entry;
    gen: Gen;
    fault: Fault;
  end;

  Resume: record
    slot: Slot;
    psn: Psn;
    entry: Entry;
    gen: Gen;
    epoch: Epoch;
    hold: Hold;
  end;

  -- A marker has epoch and hold, a packet seq and diversion.
  RxItem: record
    kind: RxKind;
    slot: Slot;
    seq: Seq;
    diversion: Diversion;
    epoch: Epoch;
    hold: Hold;
  end;

  EntryRow: record
    state: EntryState;
    page: Page;
    gen: Gen;
    fault: Fault;
    list: array [0..RECORDS-1] of Slot;
    length: 0..RECORDS;
  end;

  SlotRow: record
    listed: boolean;
    resumed: boolean;
    epoch: Epoch;
    holds: Hold;
    entry: Entry;
    fault: Fault;
    psn: Psn;
    list: array [0..LIST-1] of RxItem;
    count: 0..LIST;
  end;

  FlowRow: record
    records: 0..SLOT_RECORDS;
    diverting: boolean;
    epoch: Epoch;
    diversion: Diversion;
    sent: Seq;
    replayed: Seq;
    resumedDiversion: Diversion;
    owed: 0..RECORDS;
  end;

  PendingAck: record
    valid: boolean;
    gen: Gen;
    fault: Fault;
  end;

var
  -- environment
  records: RecordCount;
  recordSlot: array [Psn] of Slot;
  flows: array [Slot] of FlowRow;
  lastAck: array [Entry] of PendingAck;
  stale: 0..STALE;

  -- links
  recordQueue: array [0..RECORDS-1] of FaultRecord;
  recordCount: RecordCount;
  joinQueue: array [0..RECORDS-1] of Join;
  joinCount: RecordCount;
  descQueue: array [0..RECORDS-1] of Descriptor;
  descCount: RecordCount;
  resumeQueue: array [Dir] of array [0..RECORDS-1] of Resume;
  resumeCount: array [Dir] of RecordCount;
  rxQueue: array [0..RX_ITEMS-1] of RxItem;
  rxCount: 0..RX_ITEMS;

  -- block
  faults: Fault;
  entries: array [Entry] of EntryRow;
  slots: array [Slot] of SlotRow;
  walking: boolean;
  walkEntry: Entry;
  replayBusy: boolean;
  replaySlot: Slot;

-- helpers
function DirOf(s: Slot): Dir;
begin
  return s % 2;
end;

function OnLists(s: Slot): 0..ENTRIES*RECORDS;
var n: 0..ENTRIES*RECORDS;
begin
  n := 0;
  for e: Entry do
    for i: 0..RECORDS-1 do
      if i < entries[e].length & entries[e].list[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function JoinPending(e: Entry): boolean;
begin
  for i: 0..RECORDS-1 do
    if i < joinCount & joinQueue[i].entry = e then
      return true;
    end;
  end;
  return false;
end;

function LowestClosed(): Index;
begin
  for e: Entry do
    if entries[e].state = Closed then
      return e;
    end;
  end;
  return ENTRIES;
end;

function HitEntry(p: Page): Index;
begin
  for e: Entry do
    if entries[e].state = Open & entries[e].page = p then
      return e;
    end;
  end;
  return ENTRIES;
end;

function SlotFree(s: Slot): boolean;
begin
  return !slots[s].listed & !slots[s].resumed & slots[s].count = 0;
end;

procedure EndHold(s: Slot; h: Hold);
begin
  assert "a marker ends only its own hold" h = slots[s].holds;
  slots[s].resumed := false;
end;

-- queue operations
procedure PopRecord();
begin
  for i: 0..RECORDS-2 do
    recordQueue[i] := recordQueue[i+1];
  end;
  recordCount := recordCount - 1;
  undefine recordQueue[recordCount];
end;

procedure PushJoin(r: FaultRecord; e: Entry);
begin
  joinQueue[joinCount].slot := r.slot;
  joinQueue[joinCount].entry := e;
  joinQueue[joinCount].gen := entries[e].gen;
  joinQueue[joinCount].psn := r.psn;
  joinQueue[joinCount].fault := entries[e].fault;
  joinQueue[joinCount].epoch := r.epoch;
  joinCount := joinCount + 1;
end;

procedure PopJoin();
begin
  for i: 0..RECORDS-2 do
    joinQueue[i] := joinQueue[i+1];
  end;
  joinCount := joinCount - 1;
  undefine joinQueue[joinCount];
end;

procedure PopDesc();
begin
  for i: 0..RECORDS-2 do
    descQueue[i] := descQueue[i+1];
  end;
  descCount := descCount - 1;
  undefine descQueue[descCount];
end;

procedure Doorbell(e: Entry; g: Gen; f: Fault);
begin
  if entries[e].state = Open & entries[e].gen = g then
    assert "a doorbell closes only its own fault" entries[e].fault = f;
    entries[e].state := Closed;
  end;
end;

procedure PopResume(d: Dir);
begin
  for i: 0..RECORDS-2 do
    resumeQueue[d][i] := resumeQueue[d][i+1];
  end;
  resumeCount[d] := resumeCount[d] - 1;
  undefine resumeQueue[d][resumeCount[d]];
end;

procedure PushPacket(s: Slot);
begin
  rxQueue[rxCount].kind := Packet;
  rxQueue[rxCount].slot := s;
  rxQueue[rxCount].seq := flows[s].sent;
  rxQueue[rxCount].diversion := flows[s].diversion;
  rxCount := rxCount + 1;
end;

procedure PushMarker(r: Resume);
begin
  rxQueue[rxCount].kind := Marker;
  rxQueue[rxCount].slot := r.slot;
  rxQueue[rxCount].epoch := r.epoch;
  rxQueue[rxCount].hold := r.hold;
  rxCount := rxCount + 1;
end;

procedure PopRx();
begin
  for i: 0..RX_ITEMS-2 do
    rxQueue[i] := rxQueue[i+1];
  end;
  rxCount := rxCount - 1;
  undefine rxQueue[rxCount];
end;

procedure PopList(s: Slot);
begin
  for i: 0..LIST-2 do
    slots[s].list[i] := slots[s].list[i+1];
  end;
  slots[s].count := slots[s].count - 1;
  undefine slots[s].list[slots[s].count];
end;

startstate
begin
  undefine recordQueue;
  undefine joinQueue;
  undefine descQueue;
  undefine resumeQueue;
  undefine rxQueue;
  undefine recordSlot;
  records := 0;
  recordCount := 0;
  joinCount := 0;
  descCount := 0;
  rxCount := 0;
  stale := 0;
  faults := 0;
  walking := false;
  undefine walkEntry;
  replayBusy := false;
  undefine replaySlot;
  for d: Dir do
    resumeCount[d] := 0;
  end;
  for e: Entry do
    undefine entries[e];
    entries[e].state := Free;
    entries[e].gen := 0;
    entries[e].length := 0;
    undefine lastAck[e];
    lastAck[e].valid := false;
  end;
  for s: Slot do
    undefine slots[s];
    slots[s].listed := false;
    slots[s].resumed := false;
    slots[s].epoch := 0;
    slots[s].holds := 0;
    slots[s].count := 0;
    flows[s].records := 0;
    flows[s].diverting := false;
    flows[s].epoch := 0;
    flows[s].diversion := 0;
    flows[s].sent := 0;
    flows[s].replayed := 0;
    flows[s].resumedDiversion := 0;
    flows[s].owed := 0;
  end;
end;

-- miss in translation and divert the slot
ruleset s: Slot; p: Page do
  rule "record"
    records < RECORDS & flows[s].records < SLOT_RECORDS
  ==>
  begin
    records := records + 1;
    flows[s].records := flows[s].records + 1;
    recordSlot[records] := s;
    recordQueue[recordCount].page := p;
    recordQueue[recordCount].slot := s;
    recordQueue[recordCount].psn := records;
    recordQueue[recordCount].epoch := flows[s].epoch;
    recordCount := recordCount + 1;
    if !flows[s].diverting then
      flows[s].diverting := true;
      flows[s].diversion := flows[s].diversion + 1;
    end;
  end;
end;

-- divert a packet
ruleset s: Slot do
  rule "divert packet"
    flows[s].diverting & flows[s].sent < PACKETS
  ==>
  begin
    PushPacket(s);
    flows[s].sent := flows[s].sent + 1;
  end;
end;

-- coalesce on an open entry
rule "record hits"
  recordCount > 0 & HitEntry(recordQueue[0].page) != ENTRIES
==>
var e: Entry;
begin
  e := HitEntry(recordQueue[0].page);
  PushJoin(recordQueue[0], e);
  PopRecord();
end;

-- allocate a free entry
ruleset e: Entry do
  rule "record allocates"
    recordCount > 0 & HitEntry(recordQueue[0].page) = ENTRIES & entries[e].state = Free
  ==>
  begin
    faults := faults + 1;
    entries[e].state := Open;
    entries[e].page := recordQueue[0].page;
    entries[e].gen := (entries[e].gen + 1) % GENS;
    entries[e].fault := faults;
    entries[e].length := 0;
    undefine entries[e].list;
    descQueue[descCount].entry := e;
    descQueue[descCount].gen := entries[e].gen;
    descQueue[descCount].fault := faults;
    descCount := descCount + 1;
    PushJoin(recordQueue[0], e);
    PopRecord();
  end;
end;

-- Carry out a join in F3. A late record, whose diversion the walk has already
-- read, is skipped, and no resume request is owed for it.
rule "join"
  joinCount > 0
==>
var j: Join;
begin
  j := joinQueue[0];
  PopJoin();
  if j.epoch = slots[j.slot].epoch then
    flows[j.slot].owed := flows[j.slot].owed + 1;
  end;
  if !slots[j.slot].listed & j.epoch = slots[j.slot].epoch then
    assert "a join lands before the walk" entries[j.entry].state != Free
      & !(walking & walkEntry = j.entry)
      & entries[j.entry].fault = j.fault;
    for i: 0..RECORDS-2 do
      if RECORDS-2-i < entries[j.entry].length then
        entries[j.entry].list[RECORDS-1-i] := entries[j.entry].list[RECORDS-2-i];
      end;
    end;
    entries[j.entry].list[0] := j.slot;
    entries[j.entry].length := entries[j.entry].length + 1;
    slots[j.slot].listed := true;
    slots[j.slot].resumed := false;
    slots[j.slot].entry := j.entry;
    slots[j.slot].fault := j.fault;
    slots[j.slot].psn := j.psn;
  end;
end;

-- Read a descriptor and ring its doorbell. The doorbell is checked in the same
-- step, because a queue of doorbells would only delay the close.
rule "driver acknowledges"
  descCount > 0
==>
var d: Descriptor;
begin
  d := descQueue[0];
  PopDesc();
  lastAck[d.entry].valid := true;
  lastAck[d.entry].gen := d.gen;
  lastAck[d.entry].fault := d.fault;
  Doorbell(d.entry, d.gen, d.fault);
end;

-- repeat an old doorbell
ruleset e: Entry do
  rule "driver repeats"
    lastAck[e].valid & stale < STALE
  ==>
  begin
    stale := stale + 1;
    Doorbell(e, lastAck[e].gen, lastAck[e].fault);
  end;
end;

-- start the walk on the lowest closed entry
rule "walk starts"
  !walking & LowestClosed() != ENTRIES & !JoinPending(LowestClosed())
==>
begin
  walking := true;
  walkEntry := LowestClosed();
end;

-- resume the head slot
rule "walk resumes slot"
  walking & entries[walkEntry].length > 0
==>
var s: Slot;
var d: Dir;
begin
  s := entries[walkEntry].list[0];
  assert "a listed slot is resumed once by its own fault" slots[s].listed
    & slots[s].entry = walkEntry & slots[s].fault = entries[walkEntry].fault;
  d := DirOf(s);
  resumeQueue[d][resumeCount[d]].slot := s;
  resumeQueue[d][resumeCount[d]].psn := slots[s].psn;
  resumeQueue[d][resumeCount[d]].entry := walkEntry;
  resumeQueue[d][resumeCount[d]].gen := entries[walkEntry].gen;
  slots[s].epoch := (slots[s].epoch + 1) % EPOCHS;
  slots[s].holds := slots[s].holds + 1;
  resumeQueue[d][resumeCount[d]].epoch := slots[s].epoch;
  resumeQueue[d][resumeCount[d]].hold := slots[s].holds;
  resumeCount[d] := resumeCount[d] + 1;
  for i: 0..RECORDS-2 do
    if i+1 < entries[walkEntry].length then
      entries[walkEntry].list[i] := entries[walkEntry].list[i+1];
    end;
  end;
  entries[walkEntry].length := entries[walkEntry].length - 1;
  undefine entries[walkEntry].list[entries[walkEntry].length];
  slots[s].listed := false;
  slots[s].resumed := true;
  undefine slots[s].entry;
  undefine slots[s].fault;
  undefine slots[s].psn;
  flows[s].resumedDiversion := flows[s].diversion;
  flows[s].owed := 0;
end;

-- free the entry at the end of its list
rule "walk frees entry"
  walking & entries[walkEntry].length = 0
==>
begin
  assert "an entry is freed only after its walk" entries[walkEntry].length = 0
    & forall s: Slot do !slots[s].listed | slots[s].entry != walkEntry end;
  entries[walkEntry].state := Free;
  undefine entries[walkEntry].page;
  undefine entries[walkEntry].fault;
  undefine entries[walkEntry].list;
  walking := false;
  undefine walkEntry;
end;

-- deliver a resume request
ruleset d: Dir do
  rule "resume delivered"
    resumeCount[d] > 0
  ==>
  var r: Resume;
  begin
    r := resumeQueue[d][0];
    PopResume(d);
    assert "resume names a record of its slot" DirOf(r.slot) = d & recordSlot[r.psn] = r.slot;
    flows[r.slot].diverting := false;
    flows[r.slot].epoch := r.epoch;
    PushMarker(r);
  end;
end;

-- link a packet or marker, or drop a stray marker
rule "rx intake"
  rxCount > 0
==>
var x: RxItem;
begin
  x := rxQueue[0];
  PopRx();
  if x.kind = Marker & SlotFree(x.slot) then
    undefine x;
  else
    slots[x.slot].list[slots[x.slot].count] := x;
    slots[x.slot].count := slots[x.slot].count + 1;
  end;
end;

-- start replay of an eligible slot
ruleset s: Slot do
  rule "replay starts"
    !replayBusy & slots[s].resumed & slots[s].count > 0 & slots[s].list[0].kind = Packet
  ==>
  begin
    replayBusy := true;
    replaySlot := s;
  end;
end;

-- deliver the replayed packet
rule "replay ends"
  replayBusy
==>
var s: Slot;
var x: RxItem;
begin
  s := replaySlot;
  x := slots[s].list[0];
  assert "replay in order, once" x.seq = flows[s].replayed;
  assert "replay after the slot's resume" x.diversion <= flows[s].resumedDiversion;
  flows[s].replayed := flows[s].replayed + 1;
  PopList(s);
  replayBusy := false;
  undefine replaySlot;
end;

-- Pass a marker in one step. A join or walk read that comes before its cycle
-- ends leaves the same flags as one that comes after, so the step is atomic.
ruleset s: Slot do
  rule "replay passes marker"
    !replayBusy & slots[s].resumed & slots[s].count > 0 & slots[s].list[0].kind = Marker
  ==>
  var x: RxItem;
  begin
    x := slots[s].list[0];
    PopList(s);
    if x.epoch = slots[s].epoch then
      EndHold(s, x.hold);
    end;
  end;
end;

function Drained(): boolean;
begin
  return records = RECORDS & recordCount = 0 & joinCount = 0 & descCount = 0
    & resumeCount[0] = 0 & resumeCount[1] = 0 & rxCount = 0
    & !walking & !replayBusy
    & (forall e: Entry do entries[e].state = Free end)
    & (forall s: Slot do !slots[s].listed & !slots[s].resumed & slots[s].count = 0
         & !flows[s].diverting & flows[s].owed = 0 & flows[s].replayed = flows[s].sent end);
end;

rule "drained"
  Drained()
==>
begin
end;

-- properties
invariant "a slot is on at most one list"
  forall s: Slot do OnLists(s) <= 1 end;

invariant "listed means on a list"
  forall s: Slot do slots[s].listed = (OnLists(s) = 1) end;

invariant "listed and resumed are exclusive"
  forall s: Slot do !(slots[s].listed & slots[s].resumed) end;

invariant "open pages are distinct"
  forall e: Entry do forall f: Entry do
    e = f | entries[e].state != Open | entries[f].state != Open | entries[e].page != entries[f].page
  end end;
