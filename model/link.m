-- Bonded link, message level

const
  PORTS: 2;
  CHANNELS: 2;
  FRAGMENTS: 3;
  SEQ_SPACE: 8;
  SEQ_HALF: 4;
  SEQ_FIRST: 6;
  WINDOW: 3;
  LEAD_FREE: 1;
  WIRE_DEPTH: 2;
  STORE_DEPTH: 2;
  SF_SPACE: 4;
  SF_HALF: 2;
  WIRE_LOSSES: 1;

type
  port_t: 0..PORTS-1;
  channel_t: 0..CHANNELS-1;
  index_t: 0..FRAGMENTS-1;
  last_t: -1..FRAGMENTS-1;
  next_t: 0..FRAGMENTS;
  seq_t: 0..SEQ_SPACE-1;
  sf_t: 0..SF_SPACE-1;
  wire_count_t: 0..WIRE_DEPTH;
  store_count_t: 0..STORE_DEPTH;
  window_count_t: 0..WINDOW;

  -- The payload stands in for the fragment's bytes and names the fragment it came from.
  payload_t: record
    port: port_t;
    index: index_t;
  end;

  wire_kind_t: enum { FrameStart, Fragment };

  wire_entry_t: record
    kind: wire_kind_t;
    sf: sf_t;
    port: port_t;
    seq: seq_t;
    lf: boolean;
    payload: payload_t;
  end;

  descriptor_t: record
    port: port_t;
    seq: seq_t;
    lf: boolean;
    sf: sf_t;
    payload: payload_t;
  end;

  entry_t: record
    port: port_t;
    seq: seq_t;
    lf: boolean;
    in_order: boolean;
    payload: payload_t;
  end;

  fate_t: enum { Unsent, Sent, LostOnWire, NoRoom, Delivered, Late };

var
  -- sender
  next_index: array [port_t] of next_t;
  superframe: sf_t;
  sent_in_superframe: boolean;
  wire_losses: 0..WIRE_LOSSES;

  -- channels
  wire: array [channel_t] of array [0..WIRE_DEPTH-1] of wire_entry_t;
  wire_count: array [channel_t] of wire_count_t;

  -- writers and descriptor stores
  channel_sf: array [channel_t] of sf_t;
  store: array [channel_t] of array [0..STORE_DEPTH-1] of descriptor_t;
  store_count: array [channel_t] of store_count_t;
  last_released: channel_t;

  -- merge engine, entries kept oldest first
  window: array [0..WINDOW-1] of entry_t;
  window_count: window_count_t;
  expected: array [port_t] of seq_t;
  port_valid: array [port_t] of boolean;

  -- reassembly
  sdu_open: array [port_t] of boolean;
  dropping: array [port_t] of boolean;

  -- checker
  fate: array [port_t] of array [index_t] of fate_t;
  skipped: array [port_t] of array [index_t] of boolean;
  last_delivered: array [port_t] of last_t;
  first_index: array [port_t] of last_t;

-- sequence arithmetic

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

function sf_reached(count: sf_t; sf: sf_t): boolean;
begin
  return (count - sf + SF_SPACE) % SF_SPACE < SF_HALF;
end;

-- Every Port-ID sends two SDUs: fragments 0 and 1, then fragment 2 alone.
function lf_of(index: index_t): boolean;
begin
  return index >= 1;
end;

-- status

function sender_done(): boolean;
begin
  return forall p: port_t do next_index[p] = FRAGMENTS end;
end;

function no_frame_start_in_flight(): boolean;
begin
  return forall c: channel_t do
    forall i: 0..WIRE_DEPTH-1 do
      i >= wire_count[c] | wire[c][i].kind != FrameStart
    end
  end;
end;

function stores_current(): boolean;
begin
  return forall c: channel_t do
    forall i: 0..STORE_DEPTH-1 do
      i >= store_count[c] | store[c][i].sf = superframe
    end
  end;
end;

function any_in_order(): boolean;
begin
  return exists i: 0..WINDOW-1 do i < window_count & window[i].in_order end;
end;

function releasable(c: channel_t): boolean;
var other: channel_t;
begin
  other := 1 - c;
  if store_count[c] = 0 then
    return false;
  end;
  return sf_reached(channel_sf[other], store[c][0].sf)
       | (store_count[other] = 0 & WINDOW - window_count > LEAD_FREE);
end;

-- Of two releasable heads the older superframe goes first, otherwise the
-- channel that did not go last.
function has_turn(c: channel_t): boolean;
var other: channel_t;
begin
  other := 1 - c;
  if !releasable(other) then
    return true;
  end;
  if store[other][0].sf != store[c][0].sf then
    return sf_reached(store[other][0].sf, store[c][0].sf);
  end;
  return last_released != c;
end;

function all_done(): boolean;
begin
  return sender_done()
       & (forall c: channel_t do wire_count[c] = 0 & store_count[c] = 0 end)
       & window_count = 0;
end;

procedure remove_entry(position: 0..WINDOW-1);
var i: 0..WINDOW-1;
begin
  i := position;
  while i < WINDOW - 1 do
    window[i] := window[i + 1];
    i := i + 1;
  end;
  undefine window[WINDOW - 1];
  window_count := window_count - 1;
end;

-- reset

startstate "reset"
begin
  for p: port_t do
    next_index[p] := 0;
    undefine expected[p];
    port_valid[p] := false;
    sdu_open[p] := false;
    dropping[p] := false;
    last_delivered[p] := -1;
    first_index[p] := -1;
    for k: index_t do
      fate[p][k] := Unsent;
      skipped[p][k] := false;
    end;
  end;
  superframe := 0;
  sent_in_superframe := false;
  wire_losses := 0;
  for c: channel_t do
    undefine wire[c];
    wire_count[c] := 0;
    channel_sf[c] := 0;
    undefine store[c];
    store_count[c] := 0;
  end;
  last_released := 1;
  undefine window;
  window_count := 0;
end;

-- sender

ruleset p: port_t; c: channel_t do
  rule "send a fragment"
    next_index[p] < FRAGMENTS & wire_count[c] < WIRE_DEPTH
  ==>
  var k: index_t;
  begin
    k := next_index[p];
    undefine wire[c][wire_count[c]];
    wire[c][wire_count[c]].kind := Fragment;
    wire[c][wire_count[c]].port := p;
    wire[c][wire_count[c]].seq := seq_of(k);
    wire[c][wire_count[c]].lf := lf_of(k);
    wire[c][wire_count[c]].payload.port := p;
    wire[c][wire_count[c]].payload.index := k;
    wire_count[c] := wire_count[c] + 1;
    fate[p][k] := Sent;
    next_index[p] := k + 1;
    sent_in_superframe := true;
  end;
end;

ruleset p: port_t do
  rule "lose a fragment on the wire"
    next_index[p] < FRAGMENTS & wire_losses < WIRE_LOSSES
  ==>
  begin
    fate[p][next_index[p]] := LostOnWire;
    next_index[p] := next_index[p] + 1;
    wire_losses := wire_losses + 1;
  end;
end;

-- A new superframe is started only when the last frame starts have been seen
-- and every stored descriptor belongs to the current superframe. This keeps
-- the skew within one superframe, far inside half the count space.
rule "start a superframe"
  !sender_done() & sent_in_superframe & no_frame_start_in_flight() & stores_current()
  & (forall c: channel_t do wire_count[c] < WIRE_DEPTH end)
==>
begin
  superframe := (superframe + 1) % SF_SPACE;
  sent_in_superframe := false;
  for c: channel_t do
    undefine wire[c][wire_count[c]];
    wire[c][wire_count[c]].kind := FrameStart;
    wire[c][wire_count[c]].sf := superframe;
    wire_count[c] := wire_count[c] + 1;
  end;
end;

-- parser and writer

ruleset c: channel_t do
  rule "receive"
    wire_count[c] > 0
  ==>
  var head: wire_entry_t;
      i: 0..WIRE_DEPTH-1;
  begin
    head := wire[c][0];
    i := 0;
    while i < WIRE_DEPTH - 1 do
      wire[c][i] := wire[c][i + 1];
      i := i + 1;
    end;
    undefine wire[c][WIRE_DEPTH - 1];
    wire_count[c] := wire_count[c] - 1;

    if head.kind = FrameStart then
      channel_sf[c] := head.sf;
    elsif store_count[c] = STORE_DEPTH then
      fate[head.payload.port][head.payload.index] := NoRoom;
    else
      undefine store[c][store_count[c]];
      store[c][store_count[c]].port := head.port;
      store[c][store_count[c]].seq := head.seq;
      store[c][store_count[c]].lf := head.lf;
      store[c][store_count[c]].sf := channel_sf[c];
      store[c][store_count[c]].payload := head.payload;
      store_count[c] := store_count[c] + 1;
    end;
  end;
end;

-- aligner and insertion

ruleset c: channel_t do
  rule "release and insert"
    releasable(c) & has_turn(c) & window_count < WINDOW
  ==>
  var head: descriptor_t;
      gap: seq_t;
      i: 0..STORE_DEPTH-1;
  begin
    head := store[c][0];
    i := 0;
    while i < STORE_DEPTH - 1 do
      store[c][i] := store[c][i + 1];
      i := i + 1;
    end;
    undefine store[c][STORE_DEPTH - 1];
    store_count[c] := store_count[c] - 1;
    last_released := c;

    if !port_valid[head.port] then
      port_valid[head.port] := true;
      expected[head.port] := head.seq;
      first_index[head.port] := head.payload.index;
      gap := 0;
    else
      gap := distance(head.seq, expected[head.port]);
    end;

    if gap >= SEQ_HALF then
      if !skipped[head.payload.port][head.payload.index]
         & head.payload.index >= first_index[head.payload.port] then
        error "late drop of a fragment that no loss declared";
      end;
      fate[head.payload.port][head.payload.index] := Late;
    else
      undefine window[window_count];
      window[window_count].port := head.port;
      window[window_count].seq := head.seq;
      window[window_count].lf := head.lf;
      window[window_count].in_order := gap = 0;
      window[window_count].payload := head.payload;
      window_count := window_count + 1;
    end;
  end;
end;

-- commit, read and reassembly

rule "commit"
  any_in_order()
==>
var oldest: 0..WINDOW-1;
    entry: entry_t;
    p: port_t;
    k: index_t;
begin
  oldest := 0;
  while !window[oldest].in_order do
    oldest := oldest + 1;
  end;
  entry := window[oldest];
  remove_entry(oldest);
  p := entry.port;
  expected[p] := (entry.seq + 1) % SEQ_SPACE;
  for i := 0 to WINDOW - 1 do
    if i < window_count then
      if window[i].port = p & window[i].seq = expected[p] then
        window[i].in_order := true;
      end;
    end;
  end;

  k := entry.payload.index;
  if entry.payload.port != p | seq_of(k) != entry.seq then
    error "delivered data is not the committed fragment";
  end;
  if fate[p][k] = Delivered then
    error "fragment delivered twice";
  end;
  if k <= last_delivered[p] then
    error "fragments of a Port-ID delivered out of order";
  end;
  if skipped[p][k] then
    error "fragment delivered after its loss was declared";
  end;

  if dropping[p] then
    if entry.lf then
      dropping[p] := false;
    end;
  else
    if sdu_open[p] & k != last_delivered[p] + 1 then
      error "gap inside an SDU";
    end;
    if !sdu_open[p] & k > 0 & k != first_index[p] & !lf_of(k - 1) then
      error "SDU starts with a fragment that does not follow an LF";
    end;
    sdu_open[p] := !entry.lf;
  end;
  fate[p][k] := Delivered;
  last_delivered[p] := k;
end;

-- loss

-- The model has no time, so the loss timeout may expire in any state where
-- nothing is in order. It must not expire while an in-order entry waits for
-- the commit queue, or the skip passes over that entry.
rule "declare loss"
  window_count > 0 & !any_in_order()
==>
var port: port_t;
    best: 0..WINDOW;
    gap: seq_t;
    seq: seq_t;
begin
  port := window[0].port;
  best := WINDOW;
  for i := 0 to WINDOW - 1 do
    if i < window_count then
      if window[i].port = port then
        gap := distance(window[i].seq, expected[port]);
        if gap > 0 & gap < SEQ_HALF then
          if best = WINDOW then
            best := i;
          elsif gap < distance(window[best].seq, expected[port]) then
            best := i;
          end;
        end;
      end;
    end;
  end;
  if best = WINDOW then
    error "loss found no entry ahead of the expected value";
  end;

  seq := expected[port];
  while seq != window[best].seq do
    if fate[port][index_of(seq)] = Delivered then
      error "loss skips a delivered fragment";
    end;
    skipped[port][index_of(seq)] := true;
    seq := (seq + 1) % SEQ_SPACE;
  end;
  expected[port] := window[best].seq;
  window[best].in_order := true;

  sdu_open[port] := false;
  dropping[port] := true;
end;

rule "finished"
  all_done()
==>
begin
end;

-- properties

invariant "every fragment is delivered, dropped before the window or declared lost"
  all_done() ->
    forall p: port_t do
      forall k: index_t do
        fate[p][k] = Delivered
        | fate[p][k] = LostOnWire
        | fate[p][k] = NoRoom
        | skipped[p][k]
        | k < first_index[p]
      end
    end;

liveness "the link can always finish" all_done();

cover "a fragment arrives after its loss was declared"
  exists p: port_t do exists k: index_t do fate[p][k] = Late & skipped[p][k] end end;

cover "a loss is declared while its fragment is still in flight"
  exists p: port_t do exists k: index_t do fate[p][k] = Sent & skipped[p][k] end end;

cover "the sequence number wraps inside the window"
  exists i: 0..WINDOW-1 do exists j: 0..WINDOW-1 do
    i < window_count & j < window_count
    & window[i].port = window[j].port
    & window[i].seq = SEQ_SPACE - 1 & window[j].seq = 0
  end end;

cover "the channels are a superframe apart"
  channel_sf[0] != channel_sf[1];

cover "a descriptor store overflows"
  exists p: port_t do exists k: index_t do fate[p][k] = NoRoom end end;
