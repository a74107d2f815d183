-- Pollux-PFE fault and replay protocol

const
  ENTRIES: 2;
  SLOTS: 2;
  PAGES: 2;
  RECORDS: 3;
  PACKETS: 2;
  STALE: 1;

  -- Let a slot fault again only after the block has ended its last hold.
  -- Set it to false to let the next fault overtake the end of the last one,
  -- which the specification does not yet cover.
  SEPARATE_HOLDS: true;

  -- Keep GENS above RECORDS so that a generation never wraps within one run.
  GENS: 4;

  DOORBELLS: RECORDS + STALE;
  RX_ITEMS: SLOTS * PACKETS + RECORDS;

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
  Epoch: 0..RECORDS;
  Dir: 0..1;
  EntryState: enum { Free, Open, Closed };
  RxKind: enum { Packet, Marker };

  FaultRecord: record
    page: Page;
    slot: Slot;
    psn: Psn;
  end;

  Join: record
    slot: Slot;
    entry: Entry;
    gen: Gen;
    psn: Psn;
    fault: Fault;
  end;

  Descriptor: record
    entry: Entry;
    gen: Gen;
    fault: Fault;
  end;

  Doorbell: record
    index: Index;
    gen: Gen;
    fault: Fault;
  end;

  Resume: record
    slot: Slot;
    psn: Psn;
    entry: Entry;
    gen: Gen;
  end;

  RxItem: record
    kind: RxKind;
    slot: Slot;
    seq: Seq;
    epoch: Epoch;
  end;

  HeldPacket: record
    seq: Seq;
    epoch: Epoch;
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
    ended: boolean;
    entry: Entry;
    fault: Fault;
    psn: Psn;
    held: array [0..PACKETS-1] of HeldPacket;
    count: 0..PACKETS;
  end;

  FlowRow: record
    diverting: boolean;
    epoch: Epoch;
    sent: Seq;
    replayed: Seq;
    resumedEpoch: Epoch;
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
  bellQueue: array [0..DOORBELLS-1] of Doorbell;
  bellCount: 0..DOORBELLS;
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

function HoldEnded(s: Slot): boolean;
begin
  for i: 0..RX_ITEMS-1 do
    if i < rxCount & rxQueue[i].kind = Marker & rxQueue[i].slot = s then
      return false;
    end;
  end;
  return !slots[s].listed & !slots[s].resumed;
end;

procedure EndHold(s: Slot);
begin
  slots[s].listed := false;
  slots[s].resumed := false;
  slots[s].ended := false;
  undefine slots[s].entry;
  undefine slots[s].fault;
  undefine slots[s].psn;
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

procedure PushJoin(s: Slot; e: Entry; p: Psn);
begin
  joinQueue[joinCount].slot := s;
  joinQueue[joinCount].entry := e;
  joinQueue[joinCount].gen := entries[e].gen;
  joinQueue[joinCount].psn := p;
  joinQueue[joinCount].fault := entries[e].fault;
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

procedure PushBell(i: Index; g: Gen; f: Fault);
begin
  bellQueue[bellCount].index := i;
  bellQueue[bellCount].gen := g;
  bellQueue[bellCount].fault := f;
  bellCount := bellCount + 1;
end;

procedure PopBell();
begin
  for i: 0..DOORBELLS-2 do
    bellQueue[i] := bellQueue[i+1];
  end;
  bellCount := bellCount - 1;
  undefine bellQueue[bellCount];
end;

procedure PopResume(d: Dir);
begin
  for i: 0..RECORDS-2 do
    resumeQueue[d][i] := resumeQueue[d][i+1];
  end;
  resumeCount[d] := resumeCount[d] - 1;
  undefine resumeQueue[d][resumeCount[d]];
end;

procedure PushRx(k: RxKind; s: Slot);
begin
  rxQueue[rxCount].kind := k;
  rxQueue[rxCount].slot := s;
  if k = Packet then
    rxQueue[rxCount].seq := flows[s].sent;
    rxQueue[rxCount].epoch := flows[s].epoch;
  end;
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

procedure PopHeld(s: Slot);
begin
  for i: 0..PACKETS-2 do
    slots[s].held[i] := slots[s].held[i+1];
  end;
  slots[s].count := slots[s].count - 1;
  undefine slots[s].held[slots[s].count];
end;

startstate
begin
  undefine recordQueue;
  undefine joinQueue;
  undefine descQueue;
  undefine bellQueue;
  undefine resumeQueue;
  undefine rxQueue;
  undefine recordSlot;
  records := 0;
  recordCount := 0;
  joinCount := 0;
  descCount := 0;
  bellCount := 0;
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
    EndHold(s);
    slots[s].count := 0;
    flows[s].diverting := false;
    flows[s].epoch := 0;
    flows[s].sent := 0;
    flows[s].replayed := 0;
    flows[s].resumedEpoch := 0;
    flows[s].owed := 0;
  end;
end;

-- miss in translation and divert the slot
ruleset s: Slot; p: Page do
  rule "record"
    records < RECORDS & (flows[s].diverting | !SEPARATE_HOLDS | HoldEnded(s))
  ==>
  begin
    records := records + 1;
    recordSlot[records] := s;
    recordQueue[recordCount].page := p;
    recordQueue[recordCount].slot := s;
    recordQueue[recordCount].psn := records;
    recordCount := recordCount + 1;
    if !flows[s].diverting then
      flows[s].diverting := true;
      flows[s].epoch := flows[s].epoch + 1;
    end;
  end;
end;

-- divert a packet
ruleset s: Slot do
  rule "divert packet"
    flows[s].diverting & flows[s].sent < PACKETS
  ==>
  begin
    PushRx(Packet, s);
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
  PushJoin(recordQueue[0].slot, e, recordQueue[0].psn);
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
    PushJoin(recordQueue[0].slot, e, recordQueue[0].psn);
    PopRecord();
  end;
end;

-- carry out a join in F3
rule "join"
  joinCount > 0
==>
var j: Join;
begin
  j := joinQueue[0];
  PopJoin();
  flows[j.slot].owed := flows[j.slot].owed + 1;
  if !slots[j.slot].listed then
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
    slots[j.slot].ended := false;
    slots[j.slot].entry := j.entry;
    slots[j.slot].fault := j.fault;
    slots[j.slot].psn := j.psn;
  end;
end;

-- read a descriptor and acknowledge it
rule "driver acknowledges"
  descCount > 0
==>
var d: Descriptor;
begin
  d := descQueue[0];
  PopDesc();
  PushBell(d.entry, d.gen, d.fault);
  lastAck[d.entry].valid := true;
  lastAck[d.entry].gen := d.gen;
  lastAck[d.entry].fault := d.fault;
end;

-- repeat an old acknowledgement
ruleset e: Entry do
  rule "driver repeats"
    lastAck[e].valid & stale < STALE
  ==>
  begin
    stale := stale + 1;
    PushBell(e, lastAck[e].gen, lastAck[e].fault);
  end;
end;

-- check a doorbell
rule "doorbell"
  bellCount > 0
==>
var b: Doorbell;
begin
  b := bellQueue[0];
  PopBell();
  if b.index != ENTRIES then
    if entries[b.index].state = Open & entries[b.index].gen = b.gen then
      assert "a doorbell closes only its own fault" entries[b.index].fault = b.fault;
      entries[b.index].state := Closed;
    end;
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
  flows[s].resumedEpoch := flows[s].epoch;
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
    PushRx(Marker, r.slot);
  end;
end;

-- hold a packet or take a marker
rule "rx intake"
  rxCount > 0
==>
var x: RxItem;
begin
  x := rxQueue[0];
  PopRx();
  if x.kind = Packet then
    slots[x.slot].held[slots[x.slot].count].seq := x.seq;
    slots[x.slot].held[slots[x.slot].count].epoch := x.epoch;
    slots[x.slot].count := slots[x.slot].count + 1;
  elsif slots[x.slot].resumed then
    if slots[x.slot].count = 0 then
      EndHold(x.slot);
    else
      slots[x.slot].ended := true;
    end;
  end;
end;

-- start replay of an eligible slot
ruleset s: Slot do
  rule "replay starts"
    !replayBusy & slots[s].resumed & slots[s].count > 0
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
var p: HeldPacket;
begin
  s := replaySlot;
  p := slots[s].held[0];
  assert "replay in order, once" p.seq = flows[s].replayed;
  assert "replay after the slot's resume" p.epoch <= flows[s].resumedEpoch;
  flows[s].replayed := flows[s].replayed + 1;
  PopHeld(s);
  replayBusy := false;
  undefine replaySlot;
  if slots[s].resumed & slots[s].ended & slots[s].count = 0 then
    EndHold(s);
  end;
end;

function Drained(): boolean;
begin
  return records = RECORDS & recordCount = 0 & joinCount = 0 & descCount = 0
    & bellCount = 0 & resumeCount[0] = 0 & resumeCount[1] = 0 & rxCount = 0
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
