-- Pollux-PFE fault and QP-state pipeline

const
  ENTRIES: 2;
  SLOTS: 2;
  PAGES: 2;
  RECORDS: 3;
  PACKETS: 1;
  STALE: 1;
  STALLS: 2;

  SLOT_RECORDS: 3;

  -- Count epochs past the resumes of one run, as in the protocol model.
  EPOCHS: SLOT_RECORDS + 1;

  -- Keep GENS above RECORDS so that a generation never wraps within one run.
  GENS: 4;

  RECORD_CHOICES: 1 + SLOTS * PAGES;
  BELL_CHOICES: 1 + 2 * ENTRIES;
  LIST: PACKETS + SLOT_RECORDS;

type
  Entry: 0..ENTRIES-1;
  Index: 0..ENTRIES;
  Slot: 0..SLOTS-1;
  Page: 0..PAGES-1;
  Gen: 0..GENS-1;
  Psn: 1..RECORDS;
  RecordCount: 0..RECORDS;
  Dir: 0..1;
  Epoch: 0..EPOCHS-1;
  Hold: 0..SLOT_RECORDS;
  Diversion: 0..SLOT_RECORDS;
  EntryState: enum { Free, Open, Closed };
  WalkState: enum { Idle, Read, Data, Load };
  ItemKind: enum { Packet, Marker };

  -- a packet or marker on the receive stream or in a slot's list
  Item: record
    kind: ItemKind;
    diversion: Diversion;
    epoch: Epoch;
    hold: Hold;
  end;

  Stage: record
    valid: boolean;
    slot: Slot;
    page: Page;
    psn: Psn;
    entry: Entry;
    miss: boolean;
    gen: Gen;
    epoch: Epoch;
  end;

  EntryRow: record
    state: EntryState;
    page: Page;
    gen: Gen;
    head: Slot;
    headValid: boolean;
    acked: boolean;
    list: array [0..RECORDS-1] of Slot;
    length: 0..RECORDS;
  end;

  Word: record
    index: Entry;
    gen: Gen;
    next: Slot;
    nextValid: boolean;
    dir: Dir;
    psn: Psn;
  end;

  SlotRow: record
    listed: boolean;
    resumed: boolean;
    epoch: Epoch;
    holds: Hold;
    list: array [0..LIST-1] of Item;
    count: 0..LIST;
    psn: Psn;
    records: 0..SLOT_RECORDS;
    diverting: boolean;
    rxEpoch: Epoch;
    diversion: Diversion;
    resumedDiversion: Diversion;
    sent: 0..PACKETS;
    stream: array [0..LIST-1] of Item;
    streamCount: 0..LIST;
    owed: 0..RECORDS;
  end;

  Request: record
    valid: boolean;
    slot: Slot;
    psn: Psn;
    entry: Entry;
    gen: Gen;
    epoch: Epoch;
    hold: Hold;
  end;

  Bell: record
    valid: boolean;
    index: Index;
    gen: Gen;
  end;

var
  records: RecordCount;
  stale: 0..STALE;
  stalls: 0..STALLS;
  rest: boolean;
  lastGen: array [Entry] of Gen;
  lastAckValid: array [Entry] of boolean;

  f1: Stage;
  f2: Stage;
  f3: Stage;
  bell: Bell;
  candidate: Entry;
  candidateValid: boolean;
  entries: array [Entry] of EntryRow;
  qp: array [Slot] of Word;
  slots: array [Slot] of SlotRow;

  walk: WalkState;
  walkEntry: Entry;
  walkSlot: Slot;
  walkPsn: Psn;
  walkEpoch: Epoch;
  word: Word;
  out: array [Dir] of Request;
  markerStep: boolean;
  markerSlot: Slot;

-- helpers
function DirOf(s: Slot): Dir;
begin
  return s % 2;
end;

function FreeCount(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entries[e].state = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

-- find the first free entry after start
function Search(start: Entry; mask: boolean): Index;
var e: Entry;
begin
  for i: 1..ENTRIES do
    e := (start + i) % ENTRIES;
    if entries[e].state = Free & !(mask & e = start) then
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

function WalkTarget(): Index;
begin
  for e: Entry do
    if entries[e].state = Closed then
      if (f2.valid & f2.entry = e) | (f3.valid & f3.entry = e) then
        return ENTRIES;
      end;
      return e;
    end;
  end;
  return ENTRIES;
end;

function SlotFree(s: Slot): boolean;
begin
  return !slots[s].listed & !slots[s].resumed & slots[s].count = 0;
end;

procedure ClearStage(var x: Stage);
begin
  undefine x;
  x.valid := false;
end;

procedure EndHold(s: Slot; h: Hold);
begin
  assert "a marker ends only its own hold" h = slots[s].holds;
  slots[s].resumed := false;
end;

procedure PopHead(s: Slot);
begin
  for i: 0..LIST-2 do
    slots[s].list[i] := slots[s].list[i+1];
  end;
  slots[s].count := slots[s].count - 1;
  undefine slots[s].list[slots[s].count];
end;

procedure PushStream(s: Slot; x: Item);
begin
  slots[s].stream[slots[s].streamCount] := x;
  slots[s].streamCount := slots[s].streamCount + 1;
end;

procedure PopList(e: Entry);
begin
  for i: 0..RECORDS-2 do
    if i+1 < entries[e].length then
      entries[e].list[i] := entries[e].list[i+1];
    end;
  end;
  entries[e].length := entries[e].length - 1;
  undefine entries[e].list[entries[e].length];
end;

procedure PushList(e: Entry; s: Slot);
begin
  for i: 0..RECORDS-2 do
    if RECORDS-2-i < entries[e].length then
      entries[e].list[RECORDS-1-i] := entries[e].list[RECORDS-2-i];
    end;
  end;
  entries[e].list[0] := s;
  entries[e].length := entries[e].length + 1;
end;

-- advance one clk_core cycle
procedure Cycle(recordIn: 0..RECORD_CHOICES-1; bellIn: 0..BELL_CHOICES-1;
                rxIn: 0..SLOTS; divertIn: 0..SLOTS; ready: boolean; replayIn: 0..SLOTS);
var hit: Index;
var alloc: Index;
var close: Index;
var target: Index;
var freeing: Index;
var current: boolean;
var link: boolean;
var loaded: boolean;
var next: Index;
var d: Dir;
var s: Slot;
var transfer: array [Dir] of boolean;
var readSlot: Index;
var x: Item;
var stray: boolean;
var marker: Item;
var diverts: boolean;
var recordEpoch: Epoch;
var f1Next: Stage;
var f2Next: Stage;
var f3Next: Stage;
begin
  -- keep a record of a diverted slot in its diversion and epoch
  undefine recordEpoch;
  diverts := false;
  if recordIn != 0 then
    s := (recordIn - 1) / PAGES;
    diverts := !slots[s].diverting;
    recordEpoch := slots[s].rxEpoch;
  end;

  -- compare in F1 and pick the next candidate
  alloc := ENTRIES;
  undefine hit;
  if f1.valid then
    hit := HitEntry(f1.page);
    if hit = ENTRIES then
      assert "a miss takes a free candidate" candidateValid & entries[candidate].state = Free;
      alloc := candidate;
    end;
  end;
  if alloc != ENTRIES then
    next := Search(alloc, true);
  elsif candidateValid then
    next := candidate;
  else
    next := Search(candidate, false);
  end;

  -- check the doorbell
  close := ENTRIES;
  if bell.valid & bell.index != ENTRIES then
    if entries[bell.index].state = Open & entries[bell.index].gen = bell.gen then
      close := bell.index;
    end;
  end;

  -- decide the F3 join on the listed flag and epoch before the edge
  current := f3.valid & f3.epoch = slots[f3.slot].epoch;
  link := current & !slots[f3.slot].listed;

  -- transfer the resume requests
  for i: Dir do
    transfer[i] := out[i].valid & ready;
  end;

  -- decide the walk step
  freeing := ENTRIES;
  loaded := false;
  undefine target;
  if walk = Idle then
    target := WalkTarget();
  elsif walk = Load then
    d := word.dir;
    loaded := !out[d].valid | transfer[d];
  end;

  -- find the slot that the walk reads
  readSlot := SLOTS;
  if walk = Read & !link then
    readSlot := walkSlot;
  end;

  -- judge a marker in R1 on the flags before the edge
  undefine x;
  stray := false;
  if rxIn != 0 then
    s := rxIn - 1;
    x := slots[s].stream[0];
    stray := x.kind = Marker & SlotFree(s);
  end;

  -- finish a marker step; a join or walk read of the slot takes precedence
  if markerStep then
    s := markerSlot;
    marker := slots[s].list[0];
    PopHead(s);
    if marker.epoch = slots[s].epoch & !(link & f3.slot = s) & readSlot != s then
      EndHold(s, marker.hold);
    end;
    markerStep := false;
    undefine markerSlot;
  end;

  -- take a slot for replay: a packet leaves at once, a marker after one cycle
  if replayIn != 0 then
    s := replayIn - 1;
    if slots[s].list[0].kind = Packet then
      assert "replay after the slot's resume" slots[s].list[0].diversion <= slots[s].resumedDiversion;
      PopHead(s);
    else
      markerStep := true;
      markerSlot := s;
    end;
  end;

  -- link in R1 behind whatever replay removed
  if rxIn != 0 then
    s := rxIn - 1;
    for i: 0..LIST-2 do
      slots[s].stream[i] := slots[s].stream[i+1];
    end;
    slots[s].streamCount := slots[s].streamCount - 1;
    undefine slots[s].stream[slots[s].streamCount];
    if !stray then
      slots[s].list[slots[s].count] := x;
      slots[s].count := slots[s].count + 1;
    end;
  end;

  -- divert a packet, ahead of a marker sent in the same cycle
  if divertIn != 0 then
    s := divertIn - 1;
    undefine x;
    x.kind := Packet;
    x.diversion := slots[s].diversion;
    PushStream(s, x);
    slots[s].sent := slots[s].sent + 1;
  end;

  -- stop diverting after a resume request and send its marker
  if !ready then
    stalls := stalls + 1;
  end;
  for i: Dir do
    if transfer[i] then
      s := out[i].slot;
      slots[s].diverting := false;
      slots[s].rxEpoch := out[i].epoch;
      marker.kind := Marker;
      marker.epoch := out[i].epoch;
      marker.hold := out[i].hold;
      PushStream(s, marker);
      undefine out[i];
      out[i].valid := false;
    end;
  end;

  -- step the walk
  switch walk
  case Idle:
    if target != ENTRIES then
      if entries[target].headValid then
        walk := Read;
        walkEntry := target;
        walkSlot := entries[target].head;
      else
        freeing := target;
      end;
    end;
  case Read:
    if !link then
      s := walkSlot;
      assert "a listed slot is resumed once by its own fault" slots[s].listed
        & entries[walkEntry].length > 0 & entries[walkEntry].list[0] = s;
      PopList(walkEntry);
      word := qp[s];
      walkPsn := slots[s].psn;
      slots[s].listed := false;
      slots[s].resumed := true;
      slots[s].epoch := (slots[s].epoch + 1) % EPOCHS;
      slots[s].holds := slots[s].holds + 1;
      walkEpoch := slots[s].epoch;
      slots[s].resumedDiversion := slots[s].diversion;
      walk := Data;
    end;
  case Data:
    walk := Load;
  case Load:
    if loaded then
      s := walkSlot;
      d := word.dir;
      assert "a resume request carries its own word" word.index = walkEntry
        & word.gen = entries[walkEntry].gen & word.psn = walkPsn & d = DirOf(s)
        & word.nextValid = (entries[walkEntry].length > 0)
        & (!word.nextValid | word.next = entries[walkEntry].list[0]);
      out[d].valid := true;
      out[d].slot := s;
      out[d].psn := word.psn;
      out[d].entry := walkEntry;
      out[d].gen := word.gen;
      out[d].epoch := walkEpoch;
      out[d].hold := slots[s].holds;
      slots[s].owed := 0;
      if word.nextValid then
        walkSlot := word.next;
        walk := Read;
      else
        freeing := walkEntry;
        walk := Idle;
        undefine walkEntry;
        undefine walkSlot;
      end;
      undefine word;
      undefine walkPsn;
      undefine walkEpoch;
    end;
  end;
  if freeing != ENTRIES then
    assert "an entry is freed only after its walk" walk = Idle & entries[freeing].length = 0;
    entries[freeing].state := Free;
    undefine entries[freeing].page;
    undefine entries[freeing].head;
    entries[freeing].headValid := false;
  end;

  -- link the F3 join
  if current then
    slots[f3.slot].owed := slots[f3.slot].owed + 1;
  end;
  if link then
    s := f3.slot;
    assert "a join lands before the walk" entries[f3.entry].state != Free
      & !(walk != Idle & walkEntry = f3.entry) & entries[f3.entry].gen = f3.gen;
    qp[s].index := f3.entry;
    qp[s].gen := f3.gen;
    qp[s].nextValid := entries[f3.entry].headValid;
    if entries[f3.entry].headValid then
      qp[s].next := entries[f3.entry].head;
    else
      undefine qp[s].next;
    end;
    qp[s].dir := DirOf(s);
    qp[s].psn := f3.psn;
    entries[f3.entry].head := s;
    entries[f3.entry].headValid := true;
    PushList(f3.entry, s);
    slots[s].listed := true;
    slots[s].resumed := false;
    slots[s].psn := f3.psn;
  end;

  -- close at the edge
  if close != ENTRIES then
    entries[close].state := Closed;
  end;

  -- allocate and move the candidate
  if alloc != ENTRIES then
    entries[alloc].state := Open;
    entries[alloc].page := f1.page;
    entries[alloc].gen := (entries[alloc].gen + 1) % GENS;
    entries[alloc].acked := false;
    undefine entries[alloc].head;
    entries[alloc].headValid := false;
  end;
  if next = ENTRIES then
    candidateValid := false;
  else
    candidateValid := true;
    candidate := next;
  end;

  -- shift the record stages
  f3Next := f2;
  if f2.valid then
    f3Next.gen := entries[f2.entry].gen;
  end;
  ClearStage(f2Next);
  if f1.valid then
    f2Next := f1;
    f2Next.miss := alloc != ENTRIES;
    if alloc != ENTRIES then
      f2Next.entry := alloc;
    else
      f2Next.entry := hit;
    end;
  end;
  ClearStage(f1Next);
  if recordIn != 0 then
    records := records + 1;
    f1Next.valid := true;
    f1Next.slot := (recordIn - 1) / PAGES;
    f1Next.page := (recordIn - 1) % PAGES;
    f1Next.psn := records;
    f1Next.epoch := recordEpoch;
    slots[f1Next.slot].records := slots[f1Next.slot].records + 1;
    if diverts then
      slots[f1Next.slot].diverting := true;
      slots[f1Next.slot].diversion := slots[f1Next.slot].diversion + 1;
    end;
  end;
  f1 := f1Next;
  f2 := f2Next;
  f3 := f3Next;

  -- register the doorbell
  undefine bell;
  bell.valid := false;
  if bellIn != 0 & bellIn <= ENTRIES then
    bell.valid := true;
    bell.index := bellIn - 1;
    bell.gen := entries[bellIn - 1].gen;
    entries[bellIn - 1].acked := true;
    lastGen[bellIn - 1] := entries[bellIn - 1].gen;
    lastAckValid[bellIn - 1] := true;
  elsif bellIn > ENTRIES then
    stale := stale + 1;
    bell.valid := true;
    bell.index := bellIn - ENTRIES - 1;
    bell.gen := lastGen[bellIn - ENTRIES - 1];
  end;
end;

function RecordLegal(k: 0..RECORD_CHOICES-1): boolean;
var s: Slot;
begin
  if k = 0 then
    return true;
  end;
  s := (k - 1) / PAGES;
  return records < RECORDS & FreeCount() >= 2 & slots[s].records < SLOT_RECORDS;
end;

function BellLegal(k: 0..BELL_CHOICES-1): boolean;
begin
  if k = 0 then
    return true;
  elsif k <= ENTRIES then
    return entries[k-1].state = Open & !entries[k-1].acked;
  else
    return stale < STALE & lastAckValid[k-ENTRIES-1];
  end;
end;

function RxLegal(k: 0..SLOTS): boolean;
begin
  return k = 0 | slots[k-1].streamCount > 0;
end;

function DivertLegal(k: 0..SLOTS): boolean;
begin
  return k = 0 | (slots[k-1].diverting & slots[k-1].sent < PACKETS);
end;

-- The engine takes an eligible slot only when it is not passing a marker.
function ReplayLegal(k: 0..SLOTS): boolean;
begin
  return k = 0 | (!markerStep & slots[k-1].resumed & slots[k-1].count > 0);
end;

startstate
begin
  records := 0;
  stale := 0;
  stalls := 0;
  rest := false;
  undefine lastGen;
  ClearStage(f1);
  ClearStage(f2);
  ClearStage(f3);
  undefine bell;
  bell.valid := false;
  candidate := 0;
  candidateValid := true;
  for e: Entry do
    undefine entries[e];
    entries[e].state := Free;
    entries[e].gen := 0;
    entries[e].headValid := false;
    entries[e].acked := false;
    entries[e].length := 0;
    lastAckValid[e] := false;
  end;
  undefine qp;
  for s: Slot do
    undefine slots[s];
    slots[s].listed := false;
    slots[s].resumed := false;
    slots[s].epoch := 0;
    slots[s].holds := 0;
    slots[s].count := 0;
    slots[s].records := 0;
    slots[s].diverting := false;
    slots[s].rxEpoch := 0;
    slots[s].diversion := 0;
    slots[s].resumedDiversion := 0;
    slots[s].sent := 0;
    slots[s].streamCount := 0;
    slots[s].owed := 0;
  end;
  walk := Idle;
  undefine walkEntry;
  undefine walkSlot;
  undefine walkPsn;
  undefine walkEpoch;
  undefine word;
  markerStep := false;
  undefine markerSlot;
  for d: Dir do
    undefine out[d];
    out[d].valid := false;
  end;
end;

ruleset recordIn: 0..RECORD_CHOICES-1; bellIn: 0..BELL_CHOICES-1; rxIn: 0..SLOTS;
        divertIn: 0..SLOTS; ready: boolean; replayIn: 0..SLOTS do
  rule "cycle"
    (ready | (stalls < STALLS & (out[0].valid | out[1].valid)))
    & ReplayLegal(replayIn) & RxLegal(rxIn) & DivertLegal(divertIn) & BellLegal(bellIn)
    & RecordLegal(recordIn)
  ==>
  begin
    Cycle(recordIn, bellIn, rxIn, divertIn, ready, replayIn);
  end;
end;

function Drained(): boolean;
begin
  return records = RECORDS & !f1.valid & !f2.valid & !f3.valid & !bell.valid & walk = Idle
    & !out[0].valid & !out[1].valid & !markerStep
    & (forall e: Entry do entries[e].state = Free end)
    & (forall s: Slot do !slots[s].listed & !slots[s].resumed & slots[s].count = 0
         & slots[s].streamCount = 0 & !slots[s].diverting & slots[s].owed = 0 end);
end;

-- Toggle a spare bit once drained, so that a stuck cycle is reported as a
-- deadlock and a drained one is not.
rule "drained"
  Drained()
==>
begin
  rest := !rest;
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

invariant "a list head matches its list"
  forall e: Entry do
    (walk != Idle & walkEntry = e)
    | (entries[e].headValid = (entries[e].length > 0)
       & (!entries[e].headValid | entries[e].head = entries[e].list[0]))
  end;

invariant "the candidate is free"
  !candidateValid | entries[candidate].state = Free;

