-- Commit ordering protocol

const
  LANE_COUNT: 2;
  DEPTH: 2;
  -- Stall the input while fewer than two entries are free, as the RTL does
  -- with 16, to leave room for the field that a split or a flush adds.
  MARGIN: 1;
  RECORD_BEATS: 3;
  COUNT_MOD: 4;
  SEQ_MOD: 4;

  -- record input rules of stepping C, false for steppings A and B
  SPLIT_FIX: true;
  RESTORE_FIX: true;

  -- Set false to offer only the input of the stale restore, in which beats
  -- outside a segment only end fields and no segment starts inside another.
  -- The shorter paths to a lost field then cannot hide the repeated one.
  ALL_INPUT: true;

type
  lane_t: 0..LANE_COUNT-1;
  stamp_t: 0..RECORD_BEATS;
  count_t: 0..COUNT_MOD-1;
  seq_t: 0..SEQ_MOD-1;
  piece_t: 0..RECORD_BEATS;
  entry_t: 0..DEPTH-1;
  length_t: 0..DEPTH;
  kind_t: enum { WHOLE, PIECE, TAIL };
  action_t: enum { STAY, OPEN, OPEN_CANDIDATE, FINISH, FINISH_OPEN, CONFIRM, REJECT };
  -- BETWEEN has had no beat since the last save or the record start, and
  -- OUTSIDE has had a beat outside a segment since then
  segment_t: enum { BETWEEN, OUTSIDE, RESTORE_DUE, ACTIVE, SAVE_DUE };
  flush_t: enum { RUNNING, STOPPING, DRAINING };

  field_t: record
    stamp: stamp_t;
    seq: seq_t;
    kind: kind_t;
    piece: piece_t;
  end;

  -- seq is a model-only identity, saved and restored with the state
  decode_t: record
    open: boolean;
    candidate: boolean;
    start: stamp_t;
    splits: piece_t;
    seq: seq_t;
  end;

  -- ahead is the report's write count less the fields received
  report_t: record
    stamp: stamp_t;
    open: boolean;
    final: boolean;
    ahead: count_t;
  end;

  bounds_t: array [0..LANE_COUNT-1] of report_t;

  lane_state_t: record
    decode: decode_t;
    final: boolean;
  end;

  -- entries below delivered are in the prefetch FIFO, the rest are in flight
  buffer_t: record
    entry: array [entry_t] of field_t;
    length: length_t;
    delivered: length_t;
  end;

var
  -- record input and sequencer
  position: stamp_t;
  held: boolean;
  held_last: boolean;
  segment: segment_t;
  flush: flush_t;

  -- lanes and descriptor slots
  lane: array [lane_t] of lane_state_t;
  slot: array [lane_t] of decode_t;
  mark: array [lane_t] of boolean;

  -- reorder buffers and commit unit
  buffer: array [lane_t] of buffer_t;
  report: array [lane_t] of report_t;

  -- checker state
  slot_current: array [lane_t] of boolean;
  expect_seq: array [lane_t] of seq_t;
  expect_piece: array [lane_t] of piece_t;
  reset_done: boolean;

-- lane bound
function bound(l: lane_t): report_t;
var r: report_t;
begin
  r.ahead := buffer[l].length - buffer[l].delivered;
  r.final := lane[l].final;
  r.open := false;
  undefine r.stamp;
  if !lane[l].final then
    if lane[l].decode.open then
      r.open := true;
      r.stamp := lane[l].decode.start;
    else
      r.stamp := position;
    end;
  end;
  return r;
end;

function same_report(a: report_t; b: report_t): boolean;
begin
  if a.final != b.final | a.ahead != b.ahead | a.open != b.open then
    return false;
  end;
  return a.final | a.stamp = b.stamp;
end;

-- check that no bound falls within a record
-- Leave out the fall with the old restore, which moves bounds back, so that
-- the run goes on to the rows that show the fault.
procedure check_bounds(before: bounds_t);
var r: report_t;
begin
  for l: lane_t do
    r := bound(l);
    assert (before[l].final -> r.final) "bound left final within a record";
    if !r.final & !before[l].final & RESTORE_FIX then
      assert (r.stamp >= before[l].stamp) "lane bound fell";
    end;
  end;
end;

function bounds(): bounds_t;
var b: bounds_t;
begin
  for l: lane_t do
    b[l] := bound(l);
  end;
  return b;
end;

-- nothing from lane m at stamp s may commit after lane l at stamp t
function not_older(m: lane_t; s: stamp_t; l: lane_t; t: stamp_t): boolean;
begin
  return s > t | (s = t & m >= l);
end;

-- room for the next beat
function room(): boolean;
begin
  return forall l: lane_t do buffer[l].length < DEPTH - MARGIN endforall;
end;

function occupied(l: lane_t): boolean;
begin
  return buffer[l].length > 0;
end;

-- emit a field into the reorder buffer
procedure emit(l: lane_t; stamp: stamp_t; kind: kind_t; piece: piece_t);
begin
  alias b: buffer[l] do
    assert (b.length < DEPTH) "field written into a full reorder buffer";
    b.entry[b.length].stamp := stamp;
    b.entry[b.length].seq := lane[l].decode.seq;
    b.entry[b.length].kind := kind;
    b.entry[b.length].piece := piece;
    b.length := b.length + 1;
  end;
end;

procedure clear_decode(var d: decode_t);
begin
  d.open := false;
  undefine d.candidate;
  undefine d.start;
  undefine d.splits;
end;

-- end the open field
procedure finish(l: lane_t);
begin
  alias d: lane[l].decode do
    if d.splits = 0 then
      emit(l, d.start, WHOLE, 0);
    else
      emit(l, d.start, TAIL, d.splits);
    end;
    d.seq := (d.seq + 1) % SEQ_MOD;
    clear_decode(d);
  end;
end;

procedure open_field(l: lane_t; candidate: boolean);
begin
  alias d: lane[l].decode do
    d.open := true;
    d.candidate := candidate;
    d.start := position;
    d.splits := 0;
  end;
end;

-- lane action for one beat
function action_allowed(l: lane_t; a: action_t): boolean;
begin
  if !ALL_INPUT & segment = OUTSIDE & a != STAY & a != FINISH then
    return false;
  end;
  alias d: lane[l].decode do
    switch a
    case STAY:
      return true;
    case OPEN, OPEN_CANDIDATE:
      return !d.open;
    case FINISH, FINISH_OPEN:
      return d.open & !d.candidate;
    case CONFIRM, REJECT:
      return d.open & d.candidate;
    end;
  end;
  return false;
end;

procedure apply_action(l: lane_t; a: action_t);
begin
  alias d: lane[l].decode do
    switch a
    case STAY:
    case OPEN:
      open_field(l, false);
    case OPEN_CANDIDATE:
      open_field(l, true);
    case FINISH:
      finish(l);
    case FINISH_OPEN:
      finish(l);
      open_field(l, false);
    case CONFIRM:
      d.candidate := false;
    case REJECT:
      if d.splits = 0 then
        clear_decode(d);
      else
        finish(l);
      end;
    end;
  end;
end;

-- commit decision on the registered reports
function key_valid(l: lane_t): boolean;
begin
  return buffer[l].delivered > 0 | !report[l].final;
end;

function key(l: lane_t): stamp_t;
begin
  if buffer[l].delivered > 0 then
    return buffer[l].entry[0].stamp;
  end;
  return report[l].stamp;
end;

function blocking(l: lane_t): boolean;
begin
  return buffer[l].delivered = 0 & report[l].ahead != 0;
end;

function oldest_exists(): boolean;
begin
  return exists l: lane_t do key_valid(l) endexists;
end;

function oldest(): lane_t;
var pick: lane_t;
var found: boolean;
begin
  found := false;
  pick := 0;
  for l: lane_t do
    if key_valid(l) then
      if !found | key(l) < key(pick) then
        pick := l;
        found := true;
      end;
    end;
  end;
  return pick;
end;

function quiescent(): boolean;
begin
  return forall l: lane_t do
    buffer[l].delivered = buffer[l].length & same_report(report[l], bound(l))
  endforall;
end;

procedure reset_checker();
begin
  for l: lane_t do
    slot_current[l] := false;
  end;
end;

-- drop a slot whose mark is clear, because nothing reads it
procedure clear_mark(l: lane_t);
begin
  mark[l] := false;
  undefine slot[l];
end;

procedure core_reset();
begin
  position := 0;
  held := false;
  undefine held_last;
  segment := BETWEEN;
  flush := RUNNING;
  for l: lane_t do
    clear_decode(lane[l].decode);
    lane[l].decode.seq := 0;
    lane[l].final := false;
    clear_mark(l);
    undefine buffer[l].entry;
    buffer[l].length := 0;
    buffer[l].delivered := 0;
    expect_seq[l] := 0;
    expect_piece[l] := 0;
  end;
  for l: lane_t do
    report[l] := bound(l);
  end;
  reset_checker();
end;

startstate "reset"
begin
  core_reset();
  reset_done := false;
end;

-- source offers a beat
-- A beat without rec_first after a save, or at the start of a record, is
-- outside a segment. A beat with rec_first may follow any beat.
ruleset first: boolean; last: boolean do
  rule "accept beat"
    !held & flush = RUNNING & segment != SAVE_DUE & position < RECORD_BEATS
    & (ALL_INPUT | !first | segment != ACTIVE)
  ==>
  begin
    cover "restore after beats outside a segment" first & segment = OUTSIDE;
    cover "rec_first after a beat without rec_last" first & segment = ACTIVE;
    held := true;
    held_last := last;
    if first then
      segment := RESTORE_DUE;
    elsif segment = BETWEEN then
      segment := OUTSIDE;
    end;
  end;
endruleset;

-- restore the lanes for the held first beat
rule "restore"
  segment = RESTORE_DUE
==>
var before: bounds_t;
begin
  before := bounds();
  for l: lane_t do
    cover "restore of a lane with an open field" lane[l].decode.open;
    if mark[l] then
      assert slot_current[l] "restore brought back state saved before the record started";
    end;
    if !RESTORE_FIX then
      if lane[l].decode.open then
        assert (mark[l] & slot[l].open & slot[l].seq = lane[l].decode.seq)
          "restore dropped an open field";
      end;
      if mark[l] then
        lane[l].decode := slot[l];
      else
        clear_decode(lane[l].decode);
      end;
    end;
  end;
  segment := ACTIVE;
  check_bounds(before);
end;

-- issue the held beat to every lane
ruleset a0: action_t; a1: action_t do
  rule "issue beat"
    held & (segment = ACTIVE | segment = OUTSIDE) & room()
    & action_allowed(0, a0) & action_allowed(1, a1)
  ==>
  var before: bounds_t;
  begin
    before := bounds();
    apply_action(0, a0);
    apply_action(1, a1);
    position := position + 1;
    if held_last then
      segment := SAVE_DUE;
    end;
    held := false;
    undefine held_last;
    check_bounds(before);
  end;
endruleset;

-- save after a beat with rec_last
-- Leave the slot undefined with the new restore, which never reads it.
rule "save"
  segment = SAVE_DUE
==>
begin
  for l: lane_t do
    if !RESTORE_FIX then
      slot[l] := lane[l].decode;
    end;
    mark[l] := true;
    slot_current[l] := true;
  end;
  segment := BETWEEN;
end;

-- split on a stalled input
-- Require settled buffers and reports in place of the 16-cycle stall count,
-- because every pipeline between the lanes and the decision is shorter.
ruleset l: lane_t do
  rule "split"
    held & (segment = ACTIVE | SPLIT_FIX & segment = OUTSIDE)
    & !room() & quiescent()
    & oldest_exists() & oldest() = l & buffer[l].delivered = 0 & report[l].open
  ==>
  var before: bounds_t;
  begin
    before := bounds();
    alias d: lane[l].decode do
      assert d.open "split pulse to a lane without an open field";
      cover "split" true;
      cover "split of a candidate" d.candidate;
      cover "split during a flush" flush = STOPPING;
      cover "split between segments" segment = OUTSIDE;
      emit(l, d.start, PIECE, d.splits);
      d.splits := d.splits + 1;
      d.start := position;
    end;
    check_bounds(before);
  end;
endruleset;

-- lane to prefetch FIFO
ruleset l: lane_t do
  rule "deliver field"
    buffer[l].delivered < buffer[l].length
  ==>
  begin
    buffer[l].delivered := buffer[l].delivered + 1;
    report[l].ahead := (report[l].ahead + COUNT_MOD - 1) % COUNT_MOD;
  end;
endruleset;

-- bound report reaches the commit unit
ruleset l: lane_t do
  rule "deliver bound"
    !same_report(report[l], bound(l))
  ==>
  var r: report_t;
  begin
    r := bound(l);
    if report[l].final then
      assert r.final "reported bound left final within a record";
    elsif !r.final & RESTORE_FIX then
      assert (r.stamp >= report[l].stamp) "reported bound fell";
    end;
    report[l] := r;
  end;
endruleset;

-- commit the oldest head
rule "commit"
  oldest_exists() & buffer[oldest()].delivered > 0
  & !(exists l: lane_t do blocking(l) endexists)
==>
var l: lane_t;
var f: field_t;
var r: report_t;
begin
  l := oldest();
  f := buffer[l].entry[0];
  for m: lane_t do
    for i: entry_t do
      if i < buffer[m].length & !(m = l & i = 0) then
        assert not_older(m, buffer[m].entry[i].stamp, l, f.stamp)
          "commit out of stamp order";
      end;
    end;
    r := bound(m);
    if !r.final then
      assert not_older(m, r.stamp, l, f.stamp)
        "commit ahead of an older field still to come";
    end;
  end;
  assert (f.seq = expect_seq[l]) "field lost or committed twice";
  assert (f.piece = expect_piece[l]) "split piece lost, repeated or out of place";
  if f.kind = PIECE then
    expect_piece[l] := expect_piece[l] + 1;
  else
    expect_piece[l] := 0;
    expect_seq[l] := (expect_seq[l] + 1) % SEQ_MOD;
  end;
  for i: entry_t do
    if i + 1 < buffer[l].length then
      buffer[l].entry[i] := buffer[l].entry[i + 1];
    end;
  end;
  undefine buffer[l].entry[buffer[l].length - 1];
  buffer[l].length := buffer[l].length - 1;
  buffer[l].delivered := buffer[l].delivered - 1;
end;

-- software writes CTRL.FLUSH
rule "flush request"
  flush = RUNNING
==>
begin
  flush := STOPPING;
end;

-- flush ends the open fields once accepted beats are processed
rule "flush lanes"
  flush = STOPPING & !held & segment != SAVE_DUE
==>
var before: bounds_t;
begin
  before := bounds();
  segment := BETWEEN;
  for l: lane_t do
    assert !lane[l].final "flush pulse to a lane that is already final";
    alias d: lane[l].decode do
      if d.open then
        if d.candidate & d.splits = 0 then
          clear_decode(d);
        else
          finish(l);
        end;
      end;
    end;
    clear_mark(l);
    lane[l].final := true;
  end;
  flush := DRAINING;
  check_bounds(before);
end;

-- drained, so restart the record
rule "record restart"
  flush = DRAINING
  & forall l: lane_t do !occupied(l) & lane[l].final endforall
==>
begin
  for l: lane_t do
    assert (expect_seq[l] = lane[l].decode.seq & expect_piece[l] = 0)
      "record drained with a field missing";
    lane[l].final := false;
  end;
  position := 0;
  flush := RUNNING;
  for l: lane_t do
    report[l] := bound(l);
  end;
  reset_checker();
end;

-- core reset at any point
-- Allow one reset only, so that reset is never the way out of a deadlock in
-- the liveness checks. The states after it repeat every other state.
rule "core reset"
  !reset_done
==>
begin
  core_reset();
  reset_done := true;
end;

invariant "prefetch count within the buffer"
  forall l: lane_t do buffer[l].delivered <= buffer[l].length endforall;

liveness "record can drain"
  flush = RUNNING & position = 0 & !held
  & forall l: lane_t do !occupied(l) & !lane[l].decode.open endforall;

liveness "stalled beat issues"
  !held;
