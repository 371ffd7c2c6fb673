-- Slice pipeline around the range table, cycle by cycle, with the two sequencer slots

const
  COUNT_BY_EPOCH_BIT : false;   -- true counts by the range's own epoch bit instead of the group parity
  SUSTAINED          : false;   -- true: a range 1 request completes only once a later one is counted
  ADMIT_LIMIT        : 3;       -- lookups in the pipeline and outstanding, stands for 1,023
  EPOCHS             : 2;

type
  range_t  : 0..1;              -- both in group 0, operations target range 0
  epoch_t  : 0..EPOCHS-1;
  bit_t    : 0..1;
  count_t  : 0..ADMIT_LIMIT;

  entry_t : record
    valid : boolean;
    epoch : epoch_t;
    owner : boolean;            -- this slice owns the range
  end;

  view_t : record               -- what a lookup must see
    entry  : entry_t;
    bitmap : boolean;
  end;

  kind_t : enum { EMPTY, LOOKUP, SLOT1, SLOT2, WRITE_SLOT };

  stage_t : record
    kind    : kind_t;
    range   : range_t;
    write   : boolean;
    behind  : boolean;          -- admitted after the first slot of the latest operation
    entry   : entry_t;          -- captured at S8
    bitmap  : boolean;
  end;

  op_t     : enum { OP_REVOKE, OP_INVALIDATE, OP_WRITE_RANGE, OP_WRITE_BITMAP };
  issue_t  : enum { ISSUE_NONE, ISSUE_SLOT1, ISSUE_SLOT2, ISSUE_WRITE };
  input_t  : 0..4;              -- none, or a lookup: 1 + 2 * range + write

var
  table     : array [range_t] of entry_t;
  bitmap    : array [range_t] of boolean;
  parity    : bit_t;
  counter   : array [bit_t] of count_t;

  s1, s7, s8, s9 : stage_t;     -- S2 to S6 and S10 read and write none of this state

  busy      : boolean;          -- an operation is in the slice
  op        : op_t;
  issue     : issue_t;
  draining  : boolean;
  old_bit   : bit_t;            -- counter that the drain waits for
  done      : boolean;          -- cfg_done in this cycle

  in_flight : array [range_t] of array [epoch_t] of array [bit_t] of array [boolean] of count_t;
  admitted  : count_t;          -- lookups in the pipeline and outstanding

  -- reference state, changed at once where an operation takes its first slot
  before_op : array [range_t] of view_t;
  after_op  : array [range_t] of view_t;
  parity_before, parity_after : bit_t;
  retired_epoch : epoch_t;

  -- sustained host: class of the range 1 request counted last
  newest_epoch : epoch_t;
  newest_bit   : bit_t;
  newest_ahead : boolean;

-- HELPERS
function view_of(e : entry_t; b : boolean) : view_t;
var v : view_t;
begin
  v.entry := e;
  v.bitmap := b;
  return v;
end;

function counted(b : bit_t) : count_t;
var n : 0..ADMIT_LIMIT * 4;
begin
  n := 0;
  for r : range_t do for e : epoch_t do for a : boolean do
    n := n + in_flight[r][e][b][a];
  end; end; end;
  return n;
end;

-- A range 1 request may complete unless it is the one counted last, so the host always has
-- a range 1 request outstanding and a new one must pass S9 before the previous one returns.
function range1_may_complete(e : epoch_t; b : bit_t; a : boolean) : boolean;
begin
  if in_flight[1][e][b][a] > 1 then
    return true;
  end;
  return !(e = newest_epoch & b = newest_bit & a = newest_ahead);
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.kind := EMPTY;
end;

-- ONE CLOCK CYCLE
-- Inputs of the cycle: a host lookup at S1, a configuration operation from the sequencer,
-- and one completion named by its tag class (completion = 0 is none).
ruleset lookup : input_t; new_op : 0..4;
        cpl_range : range_t; cpl_epoch : epoch_t; cpl_bit : bit_t; cpl_ahead : boolean; cpl_valid : boolean do
  rule "cycle"
    (new_op = 0 | !busy)
    & (!cpl_valid | in_flight[cpl_range][cpl_epoch][cpl_bit][cpl_ahead] > 0)
    & (!cpl_valid | !SUSTAINED | cpl_range = 0 | range1_may_complete(cpl_epoch, cpl_bit, cpl_ahead))
    & (lookup = 0 | admitted < ADMIT_LIMIT)
    & (cpl_valid | (cpl_range = 0 & cpl_epoch = 0 & cpl_bit = 0 & !cpl_ahead))
  ==>
  var b : bit_t;
      accept : boolean;
      expect : view_t;
      next7, next8, next9 : stage_t;
  begin
    done := false;

    -- drain check on the registered counter
    if draining & counter[old_bit] = 0 then
      if !COUNT_BY_EPOCH_BIT then
        for r : range_t do for e : epoch_t do for c : bit_t do
          assert in_flight[r][e][c][true] = 0 "request from before the operation still outstanding at done";
        end; end; end;
      end;
      for c : bit_t do for a : boolean do
        assert in_flight[0][retired_epoch][c][a] = 0 "request with the retired epoch outstanding at done";
      end; end;
      draining := false;
      busy := false;
      done := true;
    end;

    -- S9 count, parity flip
    switch s9.kind
    case LOOKUP:
      if s9.behind then
        expect := after_op[s9.range];
      else
        expect := before_op[s9.range];
      end;
      assert s9.entry = expect.entry "lookup saw the wrong range entry";
      assert s9.bitmap = expect.bitmap "lookup saw the wrong bitmap bit";
      accept := s9.entry.valid & (!s9.write | (s9.entry.owner & s9.bitmap));
      if accept then
        if COUNT_BY_EPOCH_BIT then
          b := s9.entry.epoch % 2;
        else
          b := parity;
          if s9.behind then
            assert parity = parity_after "lookup behind the operation counted under the old parity";
          else
            assert parity = parity_before "lookup ahead of the operation counted under the new parity";
          end;
        end;
        assert counter[b] < ADMIT_LIMIT "counter overflow";
        counter[b] := counter[b] + 1;
        in_flight[s9.range][s9.entry.epoch][b][!s9.behind] := in_flight[s9.range][s9.entry.epoch][b][!s9.behind] + 1;
        if SUSTAINED & s9.range = 1 then
          newest_epoch := s9.entry.epoch;
          newest_bit := b;
          newest_ahead := !s9.behind;
        end;
      else
        admitted := admitted - 1;
      end;
    case SLOT2:
      if COUNT_BY_EPOCH_BIT then
        old_bit := retired_epoch % 2;
      else
        old_bit := parity;
        parity := 1 - parity;
      end;
      draining := true;
    case WRITE_SLOT:
      busy := false;
      done := true;
    else
    end;

    -- completion
    if cpl_valid then
      in_flight[cpl_range][cpl_epoch][cpl_bit][cpl_ahead] := in_flight[cpl_range][cpl_epoch][cpl_bit][cpl_ahead] - 1;
      assert counter[cpl_bit] > 0 "counter underflow";
      counter[cpl_bit] := counter[cpl_bit] - 1;
      admitted := admitted - 1;
    end;

    -- S8 capture to S9
    next9 := s8;

    -- S7 table read or write
    next8 := s7;
    switch s7.kind
    case LOOKUP, SLOT1:
      next8.entry := table[s7.range];
      next8.bitmap := bitmap[s7.range];
    case SLOT2:
      -- entry from the first slot, taken from S8 because the write is in the cycle after the read
      assert s8.kind = SLOT1 "second slot without the first ahead of it";
      table[0] := s8.entry;
      table[0].epoch := (s8.entry.epoch + 1) % EPOCHS;
      if op = OP_INVALIDATE then
        table[0].valid := false;
      else
        bitmap[0] := false;
      end;
      undefine next8.entry;
      undefine next8.bitmap;
    case WRITE_SLOT:
      if op = OP_WRITE_RANGE then
        table[0].valid := true;
        table[0].owner := !table[0].owner;
      else
        bitmap[0] := true;
      end;
    else
    end;

    -- S1 arbitration, operation slots ahead of lookups
    next7 := s1;
    clear_stage(s1);
    switch issue
    case ISSUE_SLOT1, ISSUE_WRITE:
      s1.kind := (issue = ISSUE_SLOT1 ? SLOT1 : WRITE_SLOT);
      s1.range := 0;
      before_op := after_op;
      parity_before := parity_after;
      if next7.kind = LOOKUP then next7.behind := false; end;
      if next8.kind = LOOKUP then next8.behind := false; end;
      if next9.kind = LOOKUP then next9.behind := false; end;
      for r : range_t do
        for e : epoch_t do for c : bit_t do
          in_flight[r][e][c][true] := in_flight[r][e][c][true] + in_flight[r][e][c][false];
          in_flight[r][e][c][false] := 0;
        end; end;
      end;
      newest_ahead := true;
      switch op
      case OP_REVOKE:
        after_op[0].entry.epoch := (after_op[0].entry.epoch + 1) % EPOCHS;
        after_op[0].bitmap := false;
        retired_epoch := before_op[0].entry.epoch;
        parity_after := 1 - parity_after;
      case OP_INVALIDATE:
        after_op[0].entry.epoch := (after_op[0].entry.epoch + 1) % EPOCHS;
        after_op[0].entry.valid := false;
        retired_epoch := before_op[0].entry.epoch;
        parity_after := 1 - parity_after;
      case OP_WRITE_RANGE:
        after_op[0].entry.valid := true;
        after_op[0].entry.owner := !after_op[0].entry.owner;
      case OP_WRITE_BITMAP:
        after_op[0].bitmap := true;
      end;
      issue := (issue = ISSUE_SLOT1 ? ISSUE_SLOT2 : ISSUE_NONE);
    case ISSUE_SLOT2:
      s1.kind := SLOT2;
      s1.range := 0;
      issue := ISSUE_NONE;
    case ISSUE_NONE:
      if lookup != 0 then
        s1.kind := LOOKUP;
        s1.range := (lookup - 1) / 2;
        s1.write := (lookup - 1) % 2 = 1;
        s1.behind := true;
        admitted := admitted + 1;
      end;
    end;

    s7 := next7;
    s8 := next8;
    s9 := next9;

    -- operation from the sequencer, first slot in the next cycle
    if new_op != 0 then
      busy := true;
      switch new_op
      case 1: op := OP_REVOKE;       issue := ISSUE_SLOT1;
      case 2: op := OP_INVALIDATE;   issue := ISSUE_SLOT1;
      case 3: op := OP_WRITE_RANGE;  issue := ISSUE_WRITE;
      case 4: op := OP_WRITE_BITMAP; issue := ISSUE_WRITE;
      end;
    end;
    if !busy then
      undefine op;
      undefine old_bit;
    end;
  end;
end;

-- START
startstate
begin
  for r : range_t do
    table[r].valid := true;
    table[r].epoch := 0;
    table[r].owner := true;
    bitmap[r] := true;
    for e : epoch_t do for c : bit_t do for a : boolean do
      in_flight[r][e][c][a] := 0;
    end; end; end;
    after_op[r] := view_of(table[r], bitmap[r]);
  end;
  before_op := after_op;
  parity := 0;
  parity_before := 0;
  parity_after := 0;
  retired_epoch := 0;
  newest_epoch := 0;
  newest_bit := 0;
  newest_ahead := true;
  counter[0] := 0;
  counter[1] := 0;
  clear_stage(s1);
  clear_stage(s7);
  clear_stage(s8);
  clear_stage(s9);
  busy := false;
  undefine op;
  issue := ISSUE_NONE;
  draining := false;
  undefine old_bit;
  done := false;
  admitted := 0;
end;

-- PROPERTIES
invariant "counters match the requests outstanding"
  counter[0] = counted(0) & counter[1] = counted(1);

invariant "table follows the reference once the pipeline is empty of slots"
  (s1.kind = EMPTY | s1.kind = LOOKUP) & (s7.kind = EMPTY | s7.kind = LOOKUP) & issue = ISSUE_NONE
  ->
  forall r : range_t do table[r] = after_op[r].entry & bitmap[r] = after_op[r].bitmap end;

liveness "every operation finishes" !busy;
