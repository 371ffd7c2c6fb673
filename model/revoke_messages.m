-- Revoke, invalidate and drain messages between the sequencer, the slices and the channels

const
  SLICES        : 2;      -- the sequencer treats every slice alike
  RANGES        : 2;      -- both in range group 0
  EPOCHS        : 2;      -- epoch kept modulo 2, so it wraps during a run
  CHANNEL_SLOTS : 2;      -- requests in flight at the channels, all slices together

type
  slice_t  : scalarset(SLICES);
  range_t  : 0..RANGES-1;
  epoch_t  : 0..EPOCHS-1;
  parity_t : 0..1;
  count_t  : 0..CHANNEL_SLOTS;

  op_t : enum { OP_REVOKE, OP_INVALIDATE, OP_WRITE_RANGE, OP_WRITE_BITMAP };

  command_t : record
    op        : op_t;
    range     : range_t;
  end;

  entry_t : record
    valid : boolean;
    epoch : epoch_t;
  end;

  slice_state_t : enum { SLICE_IDLE, SLICE_DRAIN };

  slice_r : record
    state       : slice_state_t;
    table       : array [range_t] of entry_t;
    bitmap      : array [range_t] of boolean;
    parity      : parity_t;                       -- group parity of group 0
    old_parity  : parity_t;                       -- parity being drained
    counter     : array [parity_t] of count_t;
    revoked     : array [range_t] of boolean;     -- check only: bitmap cleared by a revoke
  end;

  sequencer_state_t : enum { SEQ_IDLE, SEQ_BUSY };

-- Completions of one tag class are alike, so the channels hold counts per class.
-- This keeps the state canonical without ordering the messages.
var
  sequencer_state : sequencer_state_t;
  current         : command_t;
  pending         : array [slice_t] of boolean;   -- slice still owes its answer
  done            : boolean;
  refused         : boolean;
  old_epoch       : epoch_t;                      -- epoch retired by the running or last command

  slice           : array [slice_t] of slice_r;

  to_slice        : array [slice_t] of command_t; -- configuration bus, one operation each
  to_sequencer    : array [slice_t] of boolean;   -- cfg_done pulses

  in_flight       : array [slice_t] of array [range_t] of array [epoch_t] of
                      array [parity_t] of count_t;
  total           : count_t;

-- HELPERS
function counted(s : slice_t; p : parity_t) : count_t;
var n : 0..CHANNEL_SLOTS * 2;
begin
  n := 0;
  for r : range_t do for e : epoch_t do
    n := n + in_flight[s][r][e][p];
  end; end;
  return n;
end;

procedure send_done(s : slice_t);
begin
  assert !to_sequencer[s] "second answer before the first was taken";
  to_sequencer[s] := true;
end;

-- SOFTWARE COMMANDS
-- A COMMAND write while busy is acknowledged and refused, and changes nothing else.
ruleset op : op_t; r : range_t do
  rule "software writes COMMAND"
    op != OP_WRITE_BITMAP
  ==>
  begin
    if sequencer_state = SEQ_BUSY then
      refused := true;
    else
      sequencer_state := SEQ_BUSY;
      done := false;
      current.op := op;
      current.range := r;
      for s : slice_t do
        assert isundefined(to_slice[s].op) "operation sent to a slice that holds one";
        to_slice[s] := current;
        pending[s] := true;
      end;
    end;
  end;
end;

ruleset target : slice_t; r : range_t do
  rule "software writes COMMAND for one slice bitmap"
    true
  ==>
  begin
    if sequencer_state = SEQ_BUSY then
      refused := true;
    else
      sequencer_state := SEQ_BUSY;
      done := false;
      current.op := OP_WRITE_BITMAP;
      current.range := r;
      assert isundefined(to_slice[target].op) "operation sent to a slice that holds one";
      to_slice[target] := current;
      pending[target] := true;
    end;
  end;
end;

-- SLICE TAKES AN OPERATION
-- The two pipeline slots of revoke and invalidate are one step here; the slice pipeline model
-- checks that lookups ahead and behind them see the old and new entry and parity.
ruleset s : slice_t do
  rule "slice takes operation"
    !isundefined(to_slice[s].op)
  ==>
  var r : range_t;
  begin
    assert slice[s].state = SLICE_IDLE "operation reaches a slice that is still draining";
    r := to_slice[s].range;
    switch to_slice[s].op
    case OP_REVOKE, OP_INVALIDATE:
      old_epoch := slice[s].table[r].epoch;
      slice[s].table[r].epoch := (slice[s].table[r].epoch + 1) % EPOCHS;
      if to_slice[s].op = OP_INVALIDATE then
        slice[s].table[r].valid := false;
      else
        slice[s].bitmap[r] := false;
        slice[s].revoked[r] := true;
      end;
      slice[s].old_parity := slice[s].parity;
      slice[s].parity := 1 - slice[s].parity;
      slice[s].state := SLICE_DRAIN;
    case OP_WRITE_RANGE:
      -- software writes back the epoch it read, so the entry's epoch is kept
      slice[s].table[r].valid := true;
      send_done(s);
    case OP_WRITE_BITMAP:
      slice[s].bitmap[r] := true;
      slice[s].revoked[r] := false;
      send_done(s);
    end;
    undefine to_slice[s];
  end;

  rule "slice answers after drain"
    slice[s].state = SLICE_DRAIN & slice[s].counter[slice[s].old_parity] = 0
  ==>
  begin
    send_done(s);
    slice[s].state := SLICE_IDLE;
    undefine slice[s].old_parity;
  end;
end;

-- SEQUENCER COLLECTS ANSWERS
ruleset s : slice_t do
  rule "sequencer takes answer"
    to_sequencer[s]
  ==>
  var all_done : boolean;
  begin
    assert sequencer_state = SEQ_BUSY & pending[s] "answer from a slice that owes none";
    to_sequencer[s] := false;
    pending[s] := false;
    all_done := true;
    for t : slice_t do
      if pending[t] then all_done := false; end;
    end;
    if all_done then
      sequencer_state := SEQ_IDLE;
      done := true;
    end;
  end;
end;

-- LOOKUPS
ruleset s : slice_t; r : range_t; write : boolean do
  rule "slice accepts lookup"
    total < CHANNEL_SLOTS
    & slice[s].table[r].valid
    & (!write | slice[s].bitmap[r])
  ==>
  var e : epoch_t;
      p : parity_t;
  begin
    assert !(write & slice[s].revoked[r]) "write accepted for a revoked range";
    e := slice[s].table[r].epoch;
    p := slice[s].parity;
    assert slice[s].counter[p] < CHANNEL_SLOTS "counter overflow";
    slice[s].counter[p] := slice[s].counter[p] + 1;
    in_flight[s][r][e][p] := in_flight[s][r][e][p] + 1;
    total := total + 1;
  end;
end;

-- COMPLETIONS
ruleset s : slice_t; r : range_t; e : epoch_t; p : parity_t do
  rule "channel returns completion"
    in_flight[s][r][e][p] > 0
  ==>
  begin
    in_flight[s][r][e][p] := in_flight[s][r][e][p] - 1;
    total := total - 1;
    assert slice[s].counter[p] > 0 "counter underflow";
    slice[s].counter[p] := slice[s].counter[p] - 1;
  end;
end;

-- START
startstate
begin
  sequencer_state := SEQ_IDLE;
  undefine current;
  undefine pending;
  for s : slice_t do pending[s] := false; end;
  done := false;
  refused := false;
  old_epoch := 0;
  undefine to_slice;
  for s : slice_t do
    to_sequencer[s] := false;
    slice[s].state := SLICE_IDLE;
    for r : range_t do
      slice[s].table[r].valid := true;
      slice[s].table[r].epoch := 0;
      slice[s].bitmap[r] := true;
      slice[s].revoked[r] := false;
    end;
    slice[s].parity := 0;
    undefine slice[s].old_parity;
    slice[s].counter[0] := 0;
    slice[s].counter[1] := 0;
    for r : range_t do for e : epoch_t do for p : parity_t do
      in_flight[s][r][e][p] := 0;
    end; end; end;
  end;
  total := 0;
end;

-- PROPERTIES
invariant "counters match the requests in flight"
  forall s : slice_t do forall p : parity_t do
    slice[s].counter[p] = counted(s, p)
  end end;

invariant "after done no request of the retired epoch or parity is in flight"
  done & (current.op = OP_REVOKE | current.op = OP_INVALIDATE)
  ->
  forall s : slice_t do
    slice[s].table[current.range].epoch != old_epoch
    & in_flight[s][current.range][old_epoch][0] = 0
    & in_flight[s][current.range][old_epoch][1] = 0
    & forall e : epoch_t do
        in_flight[s][current.range][e][1 - slice[s].parity] = 0
        & in_flight[s][1 - current.range][e][1 - slice[s].parity] = 0
      end
  end;

invariant "range tables agree while no operation runs"
  sequencer_state = SEQ_IDLE
  ->
  forall s : slice_t do forall t : slice_t do
    slice[s].table = slice[t].table & slice[s].parity = slice[t].parity
  end end;

liveness "every command finishes" sequencer_state = SEQ_IDLE;
