# Protocol models

MODEL_DIR := build/model_check
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODELS := pfe_protocol pfe_pipeline
RUMUR := rumur

pfe_protocol.deadlock := stuck
pfe_pipeline.deadlock := stuttering

.PHONY: model model-variants model-tool

# Fail at once without the model checker
model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur not found on PATH (Debian package rumur)"; exit 1; }

model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m | model-tool
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $($(notdir $*).deadlock) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run a model and accept only a complete run without errors
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	@echo "model: checking $*"
	@rc=0; timeout $(MODEL_LIMIT) ./$< > $@.run 2>&1 || rc=$$?; \
	grep -A2 "State Space Explored" $@.run | tail -1 | sed "s/^[[:space:]]*/model: $*: /"; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -m1 -A2 "error trace for" $@.run; \
	  echo "model: $* FAILED (exit $$rc), see $@.run"; exit 1; \
	fi
	@mv $@.run $@

# Broken variants, each of which must fail on its own property
VARIANTS := \
  relink walk_keeps_listed join_keeps_resumed allocate_on_hit same_generation walk_early \
  skip_moves_owner wrong_direction replay_twice replay_unresumed marker_drops_packets free_early \
  marker_ends_empty_hold marker_ignores_epoch three_resumes late_record_joins \
  pipeline_ready_one_free pipeline_candidate_unmasked pipeline_late_allocation pipeline_relink \
  pipeline_join_keeps_resumed pipeline_walk_early pipeline_head_kept \
  pipeline_walk_restarts pipeline_skip_writes_word pipeline_free_at_first_load \
  pipeline_marker_drops_packets pipeline_marker_ends_empty_hold pipeline_marker_ignores_epoch \
  pipeline_request_old_epoch pipeline_three_resumes pipeline_late_record_joins

relink.model := pfe_protocol
relink.from := if !slots[j.slot].listed & j.epoch = slots[j.slot].epoch then
relink.to := if j.epoch = slots[j.slot].epoch then
relink.expect := a slot is on at most one list

walk_keeps_listed.model := pfe_protocol
define walk_keeps_listed.from
  slots[s].listed := false;
  slots[s].resumed := true;
endef
walk_keeps_listed.to :=   slots[s].resumed := true;
walk_keeps_listed.expect := listed means on a list

join_keeps_resumed.model := pfe_protocol
define join_keeps_resumed.from
    slots[j.slot].resumed := false;

endef
join_keeps_resumed.to :=
join_keeps_resumed.expect := listed and resumed are exclusive

allocate_on_hit.model := pfe_protocol
allocate_on_hit.from := recordCount > 0 & HitEntry(recordQueue[0].page) = ENTRIES & entries[e].state = Free
allocate_on_hit.to := recordCount > 0 & entries[e].state = Free
allocate_on_hit.expect := open pages are distinct

same_generation.model := pfe_protocol
same_generation.from := entries[e].gen := (entries[e].gen + 1) % GENS;
same_generation.to := entries[e].gen := entries[e].gen;
same_generation.expect := a doorbell closes only its own fault

walk_early.model := pfe_protocol
walk_early.from := & !JoinPending(LowestClosed())
walk_early.to :=
walk_early.expect := a join lands before the walk

skip_moves_owner.model := pfe_protocol
define skip_moves_owner.from
    slots[j.slot].psn := j.psn;
  end;
endef
define skip_moves_owner.to
    slots[j.slot].psn := j.psn;
  else
    slots[j.slot].entry := j.entry;
    slots[j.slot].fault := j.fault;
  end;
endef
skip_moves_owner.expect := a listed slot is resumed once by its own fault

wrong_direction.model := pfe_protocol
wrong_direction.from := d := DirOf(s);
wrong_direction.to := d := 0;
wrong_direction.expect := resume names a record of its slot

replay_twice.model := pfe_protocol
define replay_twice.from
  PopList(s);
  replayBusy := false;
endef
replay_twice.to :=   replayBusy := false;
replay_twice.expect := replay in order, once

replay_unresumed.model := pfe_protocol
replay_unresumed.from := !replayBusy & slots[s].resumed & slots[s].count > 0 & slots[s].list[0].kind = Packet
replay_unresumed.to := !replayBusy & slots[s].count > 0 & slots[s].list[0].kind = Packet
replay_unresumed.expect := replay after the slot's resume

marker_drops_packets.model := pfe_protocol
marker_drops_packets.from := if x.kind = Marker & SlotFree(x.slot) then
define marker_drops_packets.to
if x.kind = Marker & slots[x.slot].resumed & x.epoch = slots[x.slot].epoch then
    EndHold(x.slot, x.hold);
  elsif x.kind = Marker & SlotFree(x.slot) then
endef
marker_drops_packets.expect := deadlock

marker_ends_empty_hold.model := pfe_protocol
marker_ends_empty_hold.from := if x.kind = Marker & SlotFree(x.slot) then
define marker_ends_empty_hold.to
if x.kind = Marker & slots[x.slot].resumed & slots[x.slot].count = 0 then
    slots[x.slot].resumed := false;
  elsif x.kind = Marker & SlotFree(x.slot) then
endef
marker_ends_empty_hold.expect := deadlock

marker_ignores_epoch.model := pfe_protocol
marker_ignores_epoch.from := if x.epoch = slots[s].epoch then
marker_ignores_epoch.to := if true then
marker_ignores_epoch.expect := a marker ends only its own hold

three_resumes.model := pfe_protocol
three_resumes.from := EPOCHS: SLOT_RECORDS + 1;
three_resumes.to := EPOCHS: 2;
three_resumes.expect := a marker ends only its own hold

late_record_joins.model := pfe_protocol
late_record_joins.from := if !slots[j.slot].listed & j.epoch = slots[j.slot].epoch then
late_record_joins.to := if !slots[j.slot].listed then
late_record_joins.expect := replay after the slot's resume

free_early.model := pfe_protocol
define free_early.from
  walking & entries[walkEntry].length = 0
==>
endef
define free_early.to
  walking
==>
endef
free_early.expect := an entry is freed only after its walk

pipeline_ready_one_free.model := pfe_pipeline
pipeline_ready_one_free.from := records < RECORDS & FreeCount() >= 2
pipeline_ready_one_free.to := records < RECORDS & FreeCount() >= 1
pipeline_ready_one_free.expect := a miss takes a free candidate

pipeline_candidate_unmasked.model := pfe_pipeline
pipeline_candidate_unmasked.from := next := Search(alloc, true);
pipeline_candidate_unmasked.to := next := Search(alloc, false);
pipeline_candidate_unmasked.expect := the candidate is free

pipeline_late_allocation.model := pfe_pipeline
pipeline_late_allocation.from := if entries[e].state = Open & entries[e].page = p then
pipeline_late_allocation.to := if entries[e].state = Open & entries[e].page = p & !(f2.valid & f2.miss & f2.entry = e) then
pipeline_late_allocation.expect := open pages are distinct

pipeline_relink.model := pfe_pipeline
pipeline_relink.from := link := current & !slots[f3.slot].listed;
pipeline_relink.to := link := current;
pipeline_relink.expect := a slot is on at most one list

pipeline_join_keeps_resumed.model := pfe_pipeline
define pipeline_join_keeps_resumed.from
    slots[s].resumed := false;
    slots[s].psn := f3.psn;
endef
pipeline_join_keeps_resumed.to :=     slots[s].psn := f3.psn;
pipeline_join_keeps_resumed.expect := listed and resumed are exclusive

pipeline_walk_early.model := pfe_pipeline
pipeline_walk_early.from := if (f2.valid & f2.entry = e) | (f3.valid & f3.entry = e) then
pipeline_walk_early.to := if false then
pipeline_walk_early.expect := a join lands before the walk

pipeline_head_kept.model := pfe_pipeline
pipeline_head_kept.from := entries[f3.entry].head := s;
pipeline_head_kept.to := if !entries[f3.entry].headValid then entries[f3.entry].head := s; end;
pipeline_head_kept.expect := a list head matches its list

pipeline_walk_restarts.model := pfe_pipeline
pipeline_walk_restarts.from := walkSlot := word.next;
pipeline_walk_restarts.to := walkSlot := entries[walkEntry].head;
pipeline_walk_restarts.expect := a listed slot is resumed once by its own fault

pipeline_skip_writes_word.model := pfe_pipeline
define pipeline_skip_writes_word.from
  if link then
    s := f3.slot;
endef
define pipeline_skip_writes_word.to
  if f3.valid & !link then
    qp[f3.slot].index := f3.entry;
    qp[f3.slot].gen := f3.gen;
  end;
  if link then
    s := f3.slot;
endef
pipeline_skip_writes_word.expect := a resume request carries its own word

pipeline_free_at_first_load.model := pfe_pipeline
define pipeline_free_at_first_load.from
      slots[s].owed := 0;
      if word.nextValid then
endef
define pipeline_free_at_first_load.to
      slots[s].owed := 0;
      freeing := walkEntry;
      if word.nextValid then
endef
pipeline_free_at_first_load.expect := an entry is freed only after its walk

pipeline_marker_drops_packets.model := pfe_pipeline
pipeline_marker_drops_packets.from := stray := x.kind = Marker & SlotFree(s);
define pipeline_marker_drops_packets.to
stray := x.kind = Marker & (SlotFree(s) | slots[s].resumed);
    if x.kind = Marker & slots[s].resumed & x.epoch = slots[s].epoch then
      EndHold(s, x.hold);
    end;
endef
pipeline_marker_drops_packets.expect := deadlock

pipeline_marker_ends_empty_hold.model := pfe_pipeline
pipeline_marker_ends_empty_hold.from := stray := x.kind = Marker & SlotFree(s);
define pipeline_marker_ends_empty_hold.to
stray := x.kind = Marker & (SlotFree(s) | (slots[s].resumed & slots[s].count = 0));
    if x.kind = Marker & slots[s].resumed & slots[s].count = 0 then
      slots[s].resumed := false;
    end;
endef
pipeline_marker_ends_empty_hold.expect := deadlock

pipeline_marker_ignores_epoch.model := pfe_pipeline
pipeline_marker_ignores_epoch.from := if marker.epoch = slots[s].epoch & !(link & f3.slot = s)
pipeline_marker_ignores_epoch.to := if !(link & f3.slot = s)
pipeline_marker_ignores_epoch.expect := a marker ends only its own hold

pipeline_request_old_epoch.model := pfe_pipeline
define pipeline_request_old_epoch.from
      slots[s].epoch := (slots[s].epoch + 1) % EPOCHS;
      slots[s].holds := slots[s].holds + 1;
      walkEpoch := slots[s].epoch;
endef
define pipeline_request_old_epoch.to
      walkEpoch := slots[s].epoch;
      slots[s].epoch := (slots[s].epoch + 1) % EPOCHS;
      slots[s].holds := slots[s].holds + 1;
endef
pipeline_request_old_epoch.expect := replay after the slot's resume

pipeline_three_resumes.model := pfe_pipeline
pipeline_three_resumes.from := EPOCHS: SLOT_RECORDS + 1;
pipeline_three_resumes.to := EPOCHS: 2;
pipeline_three_resumes.expect := a marker ends only its own hold

pipeline_late_record_joins.model := pfe_pipeline
pipeline_late_record_joins.from := current := f3.valid & f3.epoch = slots[f3.slot].epoch;
pipeline_late_record_joins.to := current := f3.valid;
pipeline_late_record_joins.expect := replay after the slot's resume

model-variants: $(VARIANTS:%=$(MODEL_DIR)/variants/%.log)

# Patch one copy of a model, check that the patch applied once, and accept
# only a run that fails on the expected property.
$(MODEL_DIR)/variants:
	@mkdir -p $@

$(MODEL_DIR)/variants/%.log: model/pfe_protocol.m model/pfe_pipeline.m | model-tool $(MODEL_DIR)/variants
	@echo "model: variant $* must fail: $($*.expect)"
	$(file >$(@D)/$*.from,$($*.from))
	$(file >$(@D)/$*.to,$($*.to))
	@python3 -c 'import sys; src, old, new, out = sys.argv[1:]; text = open(src).read(); old = open(old).read().rstrip("\n"); new = open(new).read().rstrip("\n"); n = text.count(old); sys.exit("model: variant $*: patch matches %d places" % n) if n != 1 else open(out, "w").write(text.replace(old, new))' \
	  model/$($*.model).m $(@D)/$*.from $(@D)/$*.to $(@D)/$*.m
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $($($*.model).deadlock) --output $(@D)/$*.c $(@D)/$*.m
	@cc -O2 -mcx16 -o $(@D)/$*.bin $(@D)/$*.c -lpthread
	@rc=0; timeout $(MODEL_LIMIT) ./$(@D)/$*.bin > $@.run 2>&1 || rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "model: variant $* timed out"; exit 1; fi; \
	if grep -q "No error found" $@.run; then echo "model: variant $* passed, expected a failure"; exit 1; fi; \
	found=$$(grep -m1 -A2 "error trace for" $@.run | sed -n 3p); \
	case "$$found" in *"$($*.expect)"*) echo "model: variant $* failed as expected:$$found" ;; \
	  *) echo "model: variant $* failed on something else:$$found"; exit 1 ;; esac
	@mv $@.run $@
