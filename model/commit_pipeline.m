-- Commit pipeline, cycle by cycle

const
  LANE_COUNT: 2;
  ROB_DEPTH: 2;
  FIFO_DEPTH: 2;
  POP_DELAY: 1;
  READ_DELAY: 3;
  REPORT_DELAY: 1;
  RECORD_BEATS: 3;
  SEQ_MOD: 4;
  AHEAD_MOD: 8;

type
  lane_t: 0..LANE_COUNT-1;
  stamp_t: 0..RECORD_BEATS;
  seq_t: 0..SEQ_MOD-1;
  ahead_t: 0..AHEAD_MOD-1;
  rob_index_t: 0..ROB_DEPTH-1;
  fifo_index_t: 0..FIFO_DEPTH-1;
  action_t: enum { STAY, OPEN, FINISH, FINISH_OPEN };
  sequencer_t: enum { RUNNING, FLUSHING, RESTARTING };

  field_t: record
    stamp: stamp_t;
    seq: seq_t;
  end;

  stage_t: record
    valid: boolean;
    field: field_t;
  end;

  -- ahead is the report's write count less the fields pushed into the FIFO
  report_t: record
    stamp: stamp_t;
    open: boolean;
    final: boolean;
    ahead: ahead_t;
  end;

  lane_state_t: record
    open: boolean;
    start: stamp_t;
    seq: seq_t;
    ending: boolean;
    final: boolean;
    out: stage_t;
  end;

  rob_t: record
    entry: array [rob_index_t] of field_t;
    count: 0..ROB_DEPTH;
    credits: 0..FIFO_DEPTH;
    pop: array [1..POP_DELAY] of boolean;
    read: array [1..READ_DELAY] of stage_t;
  end;

  fifo_t: record
    entry: array [fifo_index_t] of field_t;
    count: 0..FIFO_DEPTH;
  end;

var
  position: stamp_t;
  sequencer: sequencer_t;
  lane: array [lane_t] of lane_state_t;
  rob: array [lane_t] of rob_t;
  fifo: array [lane_t] of fifo_t;
  report: array [lane_t] of array [1..REPORT_DELAY] of report_t;
  expect_seq: array [lane_t] of seq_t;

-- fields of a lane not yet in its FIFO, counting this cycle's field_valid
function unpushed(l: lane_t): ahead_t;
var n: ahead_t;
begin
  n := rob[l].count;
  if lane[l].out.valid then
    n := n + 1;
  end;
  for k: 1..READ_DELAY do
    if rob[l].read[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- credits, reads in flight, FIFO entries and credits on their way back
function credits_held(l: lane_t): 0..3 * FIFO_DEPTH + READ_DELAY + POP_DELAY;
var n: 0..3 * FIFO_DEPTH + READ_DELAY + POP_DELAY;
begin
  n := rob[l].credits + fifo[l].count;
  for k: 1..READ_DELAY do
    if rob[l].read[k].valid then
      n := n + 1;
    end;
  end;
  for k: 1..POP_DELAY do
    if rob[l].pop[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- lane bound output
function bound(l: lane_t): report_t;
var r: report_t;
begin
  r.ahead := unpushed(l);
  r.final := lane[l].final;
  r.open := false;
  undefine r.stamp;
  if !lane[l].final then
    if lane[l].open then
      r.open := true;
      r.stamp := lane[l].start;
    else
      r.stamp := position;
    end;
  end;
  return r;
end;

-- decision inputs, all registers
function key_valid(l: lane_t): boolean;
begin
  return fifo[l].count > 0 | !report[l][REPORT_DELAY].final;
end;

function key(l: lane_t): stamp_t;
begin
  if fifo[l].count > 0 then
    return fifo[l].entry[0].stamp;
  end;
  return report[l][REPORT_DELAY].stamp;
end;

function blocking(l: lane_t): boolean;
begin
  return fifo[l].count = 0 & report[l][REPORT_DELAY].ahead != 0;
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

-- room for the next beat
-- Keep one entry free beyond the field in the lane register, so that the field
-- a flush ends always has space.
function room(): boolean;
begin
  return forall l: lane_t do
    rob[l].count + (lane[l].out.valid ? 1 : 0) < ROB_DEPTH - 1
  endforall;
end;

-- drained as the sequencer sees it
function drained(): boolean;
begin
  return forall l: lane_t do
    rob[l].count = 0 & fifo[l].count = 0 & lane[l].final
    & forall k: 1..READ_DELAY do !rob[l].read[k].valid endforall
  endforall;
end;

-- nothing from lane m at stamp s may commit after lane l at stamp t
function not_older(m: lane_t; s: stamp_t; l: lane_t; t: stamp_t): boolean;
begin
  return s > t | (s = t & m >= l);
end;

procedure check_commit(l: lane_t; f: field_t);
var r: report_t;
begin
  for m: lane_t do
    if lane[m].out.valid then
      assert not_older(m, lane[m].out.field.stamp, l, f.stamp) "commit out of stamp order";
    end;
    for i: rob_index_t do
      if i < rob[m].count then
        assert not_older(m, rob[m].entry[i].stamp, l, f.stamp) "commit out of stamp order";
      end;
    end;
    for k: 1..READ_DELAY do
      if rob[m].read[k].valid then
        assert not_older(m, rob[m].read[k].field.stamp, l, f.stamp) "commit out of stamp order";
      end;
    end;
    for i: fifo_index_t do
      if i < fifo[m].count & !(m = l & i = 0) then
        assert not_older(m, fifo[m].entry[i].stamp, l, f.stamp) "commit out of stamp order";
      end;
    end;
    r := bound(m);
    if !r.final then
      assert not_older(m, r.stamp, l, f.stamp) "commit ahead of an older field still to come";
    end;
  end;
  assert (f.seq = expect_seq[l]) "field lost or committed twice";
end;

function action_allowed(l: lane_t; a: action_t): boolean;
begin
  switch a
  case STAY:
    return true;
  case OPEN:
    return !lane[l].open;
  case FINISH, FINISH_OPEN:
    return lane[l].open;
  end;
  return false;
end;

procedure emit(l: lane_t);
begin
  lane[l].out.valid := true;
  lane[l].out.field.stamp := lane[l].start;
  lane[l].out.field.seq := lane[l].seq;
  lane[l].seq := (lane[l].seq + 1) % SEQ_MOD;
  lane[l].open := false;
  undefine lane[l].start;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.field;
end;

startstate "reset"
begin
  position := 0;
  sequencer := RUNNING;
  for l: lane_t do
    lane[l].open := false;
    undefine lane[l].start;
    lane[l].seq := 0;
    lane[l].ending := false;
    lane[l].final := false;
    clear_stage(lane[l].out);
    undefine rob[l].entry;
    rob[l].count := 0;
    rob[l].credits := FIFO_DEPTH;
    for k: 1..POP_DELAY do
      rob[l].pop[k] := false;
    end;
    for k: 1..READ_DELAY do
      clear_stage(rob[l].read[k]);
    end;
    undefine fifo[l].entry;
    fifo[l].count := 0;
    expect_seq[l] := 0;
  end;
  for l: lane_t do
    for k: 1..REPORT_DELAY do
      report[l][k] := bound(l);
    end;
  end;
end;

-- one clock cycle
ruleset beat: boolean; a0: action_t; a1: action_t; ready: boolean; flush: boolean do
  rule "cycle"
    (beat -> (sequencer = RUNNING & !flush & position < RECORD_BEATS & room()))
    & (!beat -> (a0 = STAY & a1 = STAY))
    & action_allowed(0, a0) & action_allowed(1, a1)
    & (flush -> sequencer = RUNNING)
  ==>
  var pop_now: array [lane_t] of boolean;
  var read_now: array [lane_t] of stage_t;
  var push: array [lane_t] of boolean;
  var lane_report: array [lane_t] of report_t;
  var restart: boolean;
  var l: lane_t;
  var f: field_t;
  var j: 0..READ_DELAY + POP_DELAY + REPORT_DELAY;
  begin
    -- sample the decision inputs
    for m: lane_t do
      pop_now[m] := false;
      lane_report[m] := bound(m);
      push[m] := rob[m].read[READ_DELAY].valid;
    end;
    restart := sequencer = RESTARTING;

    -- decide and commit
    cover "commit held by a field in flight"
      ready & oldest_exists() & fifo[oldest()].count > 0
      & exists m: lane_t do blocking(m) endexists;
    cover "prefetch FIFO full" exists m: lane_t do fifo[m].count = FIFO_DEPTH endexists;
    cover "reads held for credits"
      exists m: lane_t do rob[m].count > 0 & rob[m].credits = 0 endexists;
    if ready & oldest_exists() & !(exists m: lane_t do blocking(m) endexists) then
      l := oldest();
      if fifo[l].count > 0 then
        f := fifo[l].entry[0];
        check_commit(l, f);
        expect_seq[l] := (expect_seq[l] + 1) % SEQ_MOD;
        pop_now[l] := true;
      end;
    end;

    -- issue reads on credits
    for m: lane_t do
      clear_stage(read_now[m]);
      if rob[m].credits > 0 & rob[m].count > 0 then
        read_now[m].valid := true;
        read_now[m].field := rob[m].entry[0];
      end;
    end;

    -- sequencer
    if sequencer = FLUSHING & drained() then
      sequencer := RESTARTING;
    elsif restart then
      sequencer := RUNNING;
      for m: lane_t do
        assert (expect_seq[m] = lane[m].seq) "record drained with a field missing";
      end;
    elsif flush then
      sequencer := FLUSHING;
    end;

    -- update each lane's pipeline
    for m: lane_t do
      alias r: rob[m] do
        -- pop the FIFO head
        if pop_now[m] then
          for i: fifo_index_t do
            if i + 1 < fifo[m].count then
              fifo[m].entry[i] := fifo[m].entry[i + 1];
            end;
          end;
          undefine fifo[m].entry[fifo[m].count - 1];
          fifo[m].count := fifo[m].count - 1;
        end;

        -- push from the transport register
        if push[m] then
          assert (fifo[m].count < FIFO_DEPTH) "push into a full prefetch FIFO";
          fifo[m].entry[fifo[m].count] := r.read[READ_DELAY].field;
          fifo[m].count := fifo[m].count + 1;
        end;

        -- advance the read pipeline
        j := READ_DELAY;
        while j > 1 do
          r.read[j] := r.read[j - 1];
          j := j - 1;
        end;
        r.read[1] := read_now[m];

        -- remove the entry read
        if read_now[m].valid then
          for i: rob_index_t do
            if i + 1 < r.count then
              r.entry[i] := r.entry[i + 1];
            end;
          end;
          undefine r.entry[r.count - 1];
          r.count := r.count - 1;
          r.credits := r.credits - 1;
        end;

        -- return the credit
        if r.pop[POP_DELAY] then
          assert (r.credits < FIFO_DEPTH) "credit returned twice";
          r.credits := r.credits + 1;
        end;
        j := POP_DELAY;
        while j > 1 do
          r.pop[j] := r.pop[j - 1];
          j := j - 1;
        end;
        r.pop[1] := pop_now[m];

        -- write the lane's field
        if lane[m].out.valid then
          assert (r.count < ROB_DEPTH) "field written into a full reorder buffer";
          r.entry[r.count] := lane[m].out.field;
          r.count := r.count + 1;
        end;
      end;

      -- move the bound reports one register on
      j := REPORT_DELAY;
      while j > 1 do
        report[m][j] := report[m][j - 1];
        j := j - 1;
      end;
      report[m][1] := lane_report[m];
      if push[m] then
        for k: 1..REPORT_DELAY do
          report[m][k].ahead := (report[m][k].ahead + AHEAD_MOD - 1) % AHEAD_MOD;
        end;
      end;
    end;

    -- lanes
    for m: lane_t do
      clear_stage(lane[m].out);
      if lane[m].ending then
        lane[m].final := true;
        lane[m].ending := false;
      end;
    end;
    if beat then
      for m: lane_t do
        switch (m = 0 ? a0 : a1)
        case STAY:
        case OPEN:
          lane[m].open := true;
          lane[m].start := position;
        case FINISH:
          emit(m);
        case FINISH_OPEN:
          emit(m);
          lane[m].open := true;
          lane[m].start := position;
        end;
      end;
      position := position + 1;
    end;

    -- Report final one cycle after the last field_valid, because drained does
    -- not look at the lane's field register.
    if flush then
      for m: lane_t do
        if lane[m].open then
          emit(m);
        end;
        lane[m].ending := true;
      end;
    end;
    if restart then
      position := 0;
      for m: lane_t do
        lane[m].final := false;
      end;
    end;
  end;
endruleset;

invariant "credits cover the FIFO and the read pipeline"
  forall l: lane_t do credits_held(l) = FIFO_DEPTH endforall;

liveness "record can drain"
  sequencer = RUNNING & position = 0
  & forall l: lane_t do
      !lane[l].open & rob[l].count = 0 & fifo[l].count = 0
    endforall;
