-- Sequence merge engine, cycle by cycle

const
  PORTS: 2;
  FRAGMENTS: 4;
  SEQ_SPACE: 8;
  SEQ_HALF: 4;
  SEQ_FIRST: 6;
  WINDOW: 3;
  WIRE_LOSSES: 1;

type
  port_t: 0..PORTS-1;
  index_t: 0..FRAGMENTS-1;
  last_t: -1..FRAGMENTS-1;
  seq_t: 0..SEQ_SPACE-1;
  slot_t: 0..WINDOW-1;
  slot_or_none_t: 0..WINDOW;

  -- The index is the fragment's identity, carried along for the checker only.
  descriptor_t: record
    valid: boolean;
    port: port_t;
    seq: seq_t;
    index: index_t;
  end;

  stage_t: record
    valid: boolean;
    port: port_t;
    seq: seq_t;
    index: index_t;
    read_valid: boolean;
    read_expected: seq_t;
  end;

  entry_t: record
    valid: boolean;
    in_order: boolean;
    port: port_t;
    seq: seq_t;
    index: index_t;
    successor: array [slot_t] of boolean;
    older: array [slot_t] of boolean;
    overtaken: 0..WINDOW-1;
  end;

  write_t: record
    valid: boolean;
    port: port_t;
    value: seq_t;
  end;

  loss_state_t: enum { LossIdle, LossDrain, LossApply };
  verdict_t: enum { NoInsert, FirstInOrder, InOrder, Waiting, LateDrop };
  fate_t: enum { Unsent, LostOnWire, InFlight, Committed, DroppedLate };

var
  -- pipeline
  released: descriptor_t;
  stage1: stage_t;
  slot: array [slot_t] of entry_t;
  port_valid: array [port_t] of boolean;
  expected: array [port_t] of seq_t;
  pending: write_t;
  loss_state: loss_state_t;

  -- checker
  fate: array [port_t] of array [index_t] of fate_t;
  skipped: array [port_t] of array [index_t] of boolean;
  last_committed: array [port_t] of last_t;
  first_index: array [port_t] of last_t;
  wire_losses: 0..WIRE_LOSSES;

-- arithmetic

function seq_of(index: index_t): seq_t;
begin
  return (SEQ_FIRST + index) % SEQ_SPACE;
end;

function index_of(seq: seq_t): index_t;
var offset: 0..SEQ_SPACE-1;
begin
  offset := (seq - SEQ_FIRST + SEQ_SPACE) % SEQ_SPACE;
  if offset >= FRAGMENTS then
    error "sequence number outside the sent range";
  end;
  return offset;
end;

function distance(seq: seq_t; base: seq_t): seq_t;
begin
  return (seq - base + SEQ_SPACE) % SEQ_SPACE;
end;

-- window status

function occupied(): slot_or_none_t;
var count: slot_or_none_t;
begin
  count := 0;
  for i: slot_t do
    if slot[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function any_in_order(): boolean;
begin
  return exists i: slot_t do slot[i].valid & slot[i].in_order end;
end;

function in_flight(): slot_or_none_t;
begin
  return (released.valid ? 1 : 0) + (stage1.valid ? 1 : 0);
end;

function in_ready(): boolean;
begin
  return loss_state = LossIdle & WINDOW - occupied() > in_flight();
end;

function effective_expected(p: port_t): seq_t;
begin
  if pending.valid & pending.port = p then
    return pending.value;
  end;
  return expected[p];
end;

function all_done(): boolean;
begin
  return (forall p: port_t do forall k: index_t do fate[p][k] != Unsent end end)
       & !released.valid & !stage1.valid & occupied() = 0 & !pending.valid
       & loss_state = LossIdle;
end;

-- reset

startstate "reset"
begin
  undefine released;
  released.valid := false;
  undefine stage1;
  stage1.valid := false;
  for i: slot_t do
    undefine slot[i];
    slot[i].valid := false;
  end;
  for p: port_t do
    port_valid[p] := false;
    undefine expected[p];
    last_committed[p] := -1;
    first_index[p] := -1;
    for k: index_t do
      fate[p][k] := Unsent;
      skipped[p][k] := false;
    end;
  end;
  undefine pending;
  pending.valid := false;
  loss_state := LossIdle;
  wire_losses := 0;
end;

-- A fragment that never reaches the aligner stands for one lost on the wire,
-- aborted or dropped for want of room.
ruleset p: port_t; k: index_t do
  rule "lose a fragment before the aligner"
    fate[p][k] = Unsent & wire_losses < WIRE_LOSSES
  ==>
  begin
    fate[p][k] := LostOnWire;
    wire_losses := wire_losses + 1;
  end;
end;

-- One clock cycle. The aligner may release any unsent fragment (send), the
-- commit queue may lack room, and the loss trigger stands for a full store,
-- a low block pool or the loss timeout.
ruleset send: boolean; p: port_t; k: index_t; room: boolean; trigger: boolean do
  rule "clock"
    (send -> (in_ready() & fate[p][k] = Unsent))
    & (!send -> (p = 0 & k = 0))
    & (trigger -> (loss_state = LossIdle & occupied() > 0 & !any_in_order()))
  ==>
  var verdict: verdict_t;
      forwarded: seq_t;
      gap: seq_t;
      committing: boolean;
      chosen: slot_t;
      commit_entry: entry_t;
      read: stage_t;
      applying: boolean;
      loss_port: port_t;
      oldest: slot_t;
      target: slot_or_none_t;
      seq: seq_t;
      new_slot: slot_t;
      new_in_order: boolean;
      next_pending: write_t;
      next_loss_state: loss_state_t;
  begin
    -- I2 verdict
    verdict := NoInsert;
    if stage1.valid then
      if !stage1.read_valid then
        verdict := FirstInOrder;
      else
        -- A commit made in the cycle when I1 read the table is still on its
        -- way to the table, so I2 takes it from the pending write.
        forwarded := stage1.read_expected;
        if pending.valid & pending.port = stage1.port then
          forwarded := pending.value;
          cover forwarded != stage1.read_expected "I2 takes a commit made during I1";
        end;
        gap := distance(stage1.seq, forwarded);
        if gap = 0 then
          verdict := InOrder;
        elsif gap >= SEQ_HALF then
          verdict := LateDrop;
        else
          verdict := Waiting;
        end;
      end;
    end;

    -- commit pick, the late drop takes the event slot
    committing := false;
    undefine chosen;
    if room & loss_state = LossIdle & verdict != LateDrop then
      for i: slot_t do
        if slot[i].valid & slot[i].in_order
           & !(exists j: slot_t do
                 slot[j].valid & slot[j].in_order & slot[j].older[i]
               end) then
          committing := true;
          chosen := i;
        end;
      end;
    end;
    cover verdict = LateDrop & room & loss_state = LossIdle & any_in_order()
      "a late drop holds a commit";
    if committing then
      commit_entry := slot[chosen];
    end;

    -- I1 read with forwarding
    undefine read;
    read.valid := released.valid;
    if released.valid then
      read.port := released.port;
      read.seq := released.seq;
      read.index := released.index;
      read.read_valid := port_valid[released.port];
      if port_valid[released.port] then
        read.read_expected := expected[released.port];
      end;
      if pending.valid & pending.port = released.port then
        read.read_expected := pending.value;
        cover pending.value != expected[released.port] "I1 takes a commit in flight";
      end;
      if verdict = FirstInOrder & stage1.port = released.port then
        read.read_valid := true;
        read.read_expected := stage1.seq;
        cover true "I1 takes the first fragment written by I2";
      end;
    end;

    -- loss search
    -- An entry that came in order during the drain cancels the loss, because
    -- a skip would pass over it.
    applying := false;
    if loss_state = LossApply & !any_in_order() then
      applying := true;
      for i: slot_t do
        if slot[i].valid
           & !(exists j: slot_t do slot[j].valid & slot[j].older[i] end) then
          oldest := i;
        end;
      end;
      loss_port := slot[oldest].port;
      target := WINDOW;
      for i: slot_t do
        if slot[i].valid & slot[i].port = loss_port then
          gap := distance(slot[i].seq, expected[loss_port]);
          if gap > 0 & gap < SEQ_HALF then
            if target = WINDOW then
              target := i;
            elsif gap < distance(slot[target].seq, expected[loss_port]) then
              target := i;
            end;
          end;
        end;
      end;
      if target = WINDOW then
        error "loss found no entry ahead of the expected value";
      end;
    end;
    cover loss_state = LossApply & any_in_order() "a loss is abandoned after the drain";

    -- checker: committed fragment
    if committing then
      if fate[commit_entry.port][commit_entry.index] != InFlight then
        error "fragment committed twice";
      end;
      if commit_entry.index <= last_committed[commit_entry.port] then
        error "fragments of a Port-ID committed out of order";
      end;
      if skipped[commit_entry.port][commit_entry.index] then
        error "fragment committed after its loss was declared";
      end;
      if seq_of(commit_entry.index) != commit_entry.seq then
        error "committed data is not the fragment";
      end;
      fate[commit_entry.port][commit_entry.index] := Committed;
      last_committed[commit_entry.port] := commit_entry.index;
    end;

    -- checker: late fragment
    if verdict = LateDrop then
      if !skipped[stage1.port][stage1.index]
         & stage1.index >= first_index[stage1.port] then
        error "late drop of a fragment that no loss declared";
      end;
      fate[stage1.port][stage1.index] := DroppedLate;
    end;

    -- checker: declared loss
    if applying then
      seq := expected[loss_port];
      while seq != slot[target].seq do
        if fate[loss_port][index_of(seq)] = Committed then
          error "loss skips a committed fragment";
        end;
        skipped[loss_port][index_of(seq)] := true;
        seq := (seq + 1) % SEQ_SPACE;
      end;
    end;

    -- expected table, written one cycle after the commit or skip
    if pending.valid then
      expected[pending.port] := pending.value;
    end;
    undefine next_pending;
    next_pending.valid := false;
    if committing then
      next_pending.valid := true;
      next_pending.port := commit_entry.port;
      next_pending.value := (commit_entry.seq + 1) % SEQ_SPACE;
    elsif applying then
      next_pending.valid := true;
      next_pending.port := loss_port;
      next_pending.value := slot[target].seq;
    end;
    pending := next_pending;
    if verdict = FirstInOrder then
      if port_valid[stage1.port] then
        error "a second fragment was taken as the first of its Port-ID";
      end;
      port_valid[stage1.port] := true;
      expected[stage1.port] := stage1.seq;
      first_index[stage1.port] := stage1.index;
    end;

    -- window: age, overtaken count and retirement
    if committing then
      for i: slot_t do
        if slot[i].valid & slot[i].in_order & i != chosen then
          if slot[i].overtaken = WINDOW - 1 then
            error "an in-order entry is passed by more commits than the window holds";
          end;
          slot[i].overtaken := slot[i].overtaken + 1;
        end;
      end;
      for i: slot_t do
        if slot[i].valid & commit_entry.successor[i] then
          slot[i].in_order := true;
        end;
        if slot[i].valid then
          slot[i].successor[chosen] := false;
          slot[i].older[chosen] := false;
        end;
      end;
      undefine slot[chosen];
      slot[chosen].valid := false;
    end;
    if applying then
      slot[target].in_order := true;
    end;

    -- I2 insertion into the lowest slot free at the start of the cycle
    if verdict = FirstInOrder | verdict = InOrder | verdict = Waiting then
      new_slot := 0;
      while slot[new_slot].valid | (committing & new_slot = chosen) do
        if new_slot = WINDOW - 1 then
          error "no free window entry for an insertion";
        end;
        new_slot := new_slot + 1;
      end;
      new_in_order := verdict != Waiting;
      if verdict = Waiting & committing then
        if commit_entry.port = stage1.port
           & (commit_entry.seq + 1) % SEQ_SPACE = stage1.seq then
          new_in_order := true;
          cover true "R4: the successor is inserted while its predecessor commits";
        end;
      end;
      undefine slot[new_slot];
      slot[new_slot].valid := true;
      slot[new_slot].in_order := new_in_order;
      slot[new_slot].port := stage1.port;
      slot[new_slot].seq := stage1.seq;
      slot[new_slot].index := stage1.index;
      slot[new_slot].overtaken := 0;
      for j: slot_t do
        slot[new_slot].older[j] := false;
        slot[new_slot].successor[j] := false;
        if j != new_slot & slot[j].valid then
          slot[j].older[new_slot] := true;
          slot[new_slot].successor[j] := slot[j].port = stage1.port
                                         & slot[j].seq = (stage1.seq + 1) % SEQ_SPACE;
          slot[j].successor[new_slot] := slot[j].port = stage1.port
                                         & (slot[j].seq + 1) % SEQ_SPACE = stage1.seq;
        end;
      end;
    end;

    -- loss control
    next_loss_state := loss_state;
    switch loss_state
    case LossIdle:
      if occupied() > 0 & !any_in_order() & (occupied() = WINDOW | trigger) then
        next_loss_state := LossDrain;
      end;
    case LossDrain:
      if !released.valid & !stage1.valid & !pending.valid then
        next_loss_state := LossApply;
      end;
    case LossApply:
      next_loss_state := LossIdle;
    end;
    loss_state := next_loss_state;

    -- insertion stages and aligner output
    stage1 := read;
    undefine released;
    released.valid := send;
    if send then
      released.port := p;
      released.seq := seq_of(k);
      released.index := k;
      fate[p][k] := InFlight;
    end;
  end;
end;

rule "finished"
  all_done()
==>
begin
end;

-- properties

invariant "an entry is in order exactly when it holds the expected number"
  forall i: slot_t do
    slot[i].valid ->
      (port_valid[slot[i].port]
       & slot[i].in_order = (slot[i].seq = effective_expected(slot[i].port)))
  end;

invariant "a Port-ID has at most one entry in order"
  forall i: slot_t do forall j: slot_t do
    (slot[i].valid & slot[j].valid & i != j & slot[i].in_order & slot[j].in_order)
      -> slot[i].port != slot[j].port
  end end;

invariant "the successor matrix links every entry to the next number of its Port-ID"
  forall i: slot_t do forall j: slot_t do
    (slot[i].valid & slot[j].valid & i != j) ->
      slot[i].successor[j]
        = (slot[i].port = slot[j].port & slot[j].seq = (slot[i].seq + 1) % SEQ_SPACE)
  end end;

invariant "the age matrix is a strict order"
  forall i: slot_t do forall j: slot_t do
    (slot[i].valid & slot[j].valid & i != j) -> (slot[i].older[j] != slot[j].older[i])
  end end;

invariant "every fragment is committed, lost before the aligner or declared lost"
  all_done() ->
    forall p: port_t do
      forall k: index_t do
        fate[p][k] = Committed
        | fate[p][k] = LostOnWire
        | skipped[p][k]
        | k < first_index[p]
      end
    end;

liveness "the engine can always drain" all_done();

cover "the sequence number wraps inside the window"
  exists i: slot_t do exists j: slot_t do
    slot[i].valid & slot[j].valid & slot[i].port = slot[j].port
    & slot[i].seq = SEQ_SPACE - 1 & slot[j].seq = 0
  end end;

cover "a fragment is late after a declared loss"
  exists p: port_t do exists k: index_t do fate[p][k] = DroppedLate & skipped[p][k] end end;
