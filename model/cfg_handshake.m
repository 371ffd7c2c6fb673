-- Register bridge handshake between mgmt_clk and clk with a reset of either side

const
  IDS   : 3;                    -- access numbers, reused modulo 3
  FLUSH : 3;                    -- edges after a reset before a synchronized value is used

type
  id_t    : 0..IDS-1;
  flush_t : 0..FLUSH-1;

  master_state_t : enum { MASTER_IDLE, MASTER_REQUEST, MASTER_RELEASE };
  mgmt_state_t   : enum { MGMT_RESET, MGMT_FLUSH, MGMT_WAIT_IDLE, MGMT_IDLE, MGMT_WAIT, MGMT_ACK };
  core_state_t   : enum { CORE_RESET, CORE_FLUSH, CORE_WAIT_IDLE, CORE_IDLE, CORE_ACCESS, CORE_READ, CORE_ACK };
  outcome_t      : enum { PENDING, REFUSED_WRITE, FINISHED };   -- finished: completed, refused read or abandoned

  -- read data as the check sees it: the access whose read produced it, or zero
  data_t : record
    zero : boolean;
    id   : id_t;
  end;

var
  -- register port master, reset with mgmt_rst_n
  master       : master_state_t;
  master_id    : id_t;
  master_read  : boolean;
  next_id      : id_t;

  -- management side
  mgmt         : mgmt_state_t;
  mgmt_flush   : flush_t;
  request      : boolean;
  cfg_ack      : boolean;
  tag          : boolean;       -- reset with the request
  held_id      : id_t;          -- held address, data and write enable, not reset
  held_read    : boolean;

  -- two-flop synchronizers into mgmt_clk, reset by mgmt_rst_n
  ack_sync     : array [1..2] of boolean;
  ack_tag_sync : array [1..2] of boolean;
  ready_sync   : array [1..2] of boolean;
  ack_late, ack_tag_late, ready_late : boolean;   -- first flop kept its old value at the last edge

  -- core side
  core         : core_state_t;
  core_flush   : flush_t;
  core_ready   : boolean;
  ack          : boolean;
  ack_tag      : boolean;
  rdata        : data_t;        -- held with the acknowledge, not reset

  -- two-flop synchronizer into clk, reset by rst_n
  request_sync : array [1..2] of boolean;
  sampled_id   : array [1..2] of id_t;   -- held access when the request was sampled, for the check only

  -- checks
  outcome      : array [id_t] of outcome_t;
  executed     : array [id_t] of 0..1;
  resets_stop  : boolean;       -- no further reset, for the liveness check

-- HELPERS
procedure reset_mgmt();
begin
  if master = MASTER_REQUEST then
    outcome[master_id] := FINISHED;
  end;
  master := MASTER_IDLE;
  undefine master_id;
  undefine master_read;
  mgmt := MGMT_RESET;
  undefine mgmt_flush;
  request := false;
  tag := false;
  cfg_ack := false;
  for i : 1..2 do
    ack_sync[i] := false;
    ack_tag_sync[i] := false;
    ready_sync[i] := false;
  end;
  ack_late := false;
  ack_tag_late := false;
  ready_late := false;
end;

procedure reset_core();
begin
  core := CORE_RESET;
  undefine core_flush;
  core_ready := false;
  ack := false;
  ack_tag := false;
  for i : 1..2 do
    request_sync[i] := false;
    undefine sampled_id[i];
  end;
end;

procedure finish(refuse : boolean);
begin
  assert outcome[master_id] = PENDING "access acknowledged twice";
  if refuse then
    outcome[master_id] := (master_read ? FINISHED : REFUSED_WRITE);
  else
    assert held_id = master_id "held access is not the master's";
    assert executed[master_id] = 1 "acknowledged access was not executed";
    if master_read then
      assert !rdata.zero & rdata.id = master_id "read returns data of another access";
    end;
    outcome[master_id] := FINISHED;
  end;
  request := false;
  cfg_ack := true;
  mgmt := MGMT_ACK;
end;

-- MASTER
ruleset read : boolean do
  rule "master starts access"
    master = MASTER_IDLE & mgmt != MGMT_RESET & !cfg_ack
  ==>
  begin
    master := MASTER_REQUEST;
    master_id := next_id;
    master_read := read;
    outcome[next_id] := PENDING;
    executed[next_id] := 0;
    next_id := (next_id + 1) % IDS;
  end;
end;

rule "master drops request"
  master = MASTER_REQUEST & cfg_ack
==>
begin
  master := MASTER_RELEASE;
end;

rule "master sees acknowledge fall"
  master = MASTER_RELEASE & !cfg_ack
==>
begin
  master := MASTER_IDLE;
  undefine master_id;
  undefine master_read;
end;

-- MANAGEMENT CLOCK EDGE
-- The acknowledge, its tag and core_ready cross on separate synchronizers. The first flop
-- can keep its old value for one edge after its input changes (late_*), so the three bits
-- can reach the management side one edge apart.
ruleset late_ack : boolean; late_tag : boolean; late_ready : boolean do
  rule "mgmt_clk edge"
    mgmt != MGMT_RESET
    & (!late_ack | ack_sync[1] != ack & !ack_late)
    & (!late_tag | ack_tag_sync[1] != ack_tag & !ack_tag_late)
    & (!late_ready | ready_sync[1] != core_ready & !ready_late)
  ==>
  begin
    switch mgmt
    case MGMT_FLUSH:
      if mgmt_flush = FLUSH - 1 then
        undefine mgmt_flush;
        mgmt := MGMT_WAIT_IDLE;
      else
        mgmt_flush := mgmt_flush + 1;
      end;
    case MGMT_WAIT_IDLE:
      if !ack_sync[2] then
        mgmt := MGMT_IDLE;
      end;
    case MGMT_IDLE:
      if master = MASTER_REQUEST then
        if !ready_sync[2] then
          finish(true);
        elsif !ack_sync[2] then
          tag := !tag;
          held_id := master_id;
          held_read := master_read;
          request := true;
          mgmt := MGMT_WAIT;
        end;
      end;
    case MGMT_WAIT:
      if !ready_sync[2] then
        finish(true);
      elsif ack_sync[2] & ack_tag_sync[2] = tag then
        finish(false);
      end;
    case MGMT_ACK:
      if master != MASTER_REQUEST then
        cfg_ack := false;
        mgmt := MGMT_IDLE;
      end;
    end;

    ack_sync[2] := ack_sync[1];
    ack_tag_sync[2] := ack_tag_sync[1];
    ready_sync[2] := ready_sync[1];
    if !late_ack then ack_sync[1] := ack; end;
    if !late_tag then ack_tag_sync[1] := ack_tag; end;
    if !late_ready then ready_sync[1] := core_ready; end;
    ack_late := late_ack;
    ack_tag_late := late_tag;
    ready_late := late_ready;
  end;
end;

-- CORE CLOCK EDGE
-- The core takes tag, address, data and write enable straight from the held registers,
-- which change only when the request rises, so they have been stable for two clk edges.
rule "clk edge"
  core != CORE_RESET
==>
begin
  switch core
  case CORE_FLUSH:
    if core_flush = FLUSH - 1 then
      undefine core_flush;
      core := CORE_WAIT_IDLE;
    else
      core_flush := core_flush + 1;
    end;
  case CORE_WAIT_IDLE:
    if !request_sync[2] then
      core_ready := true;
      core := CORE_IDLE;
    end;
  case CORE_IDLE:
    if request_sync[2] then
      assert sampled_id[2] = held_id "held access changed while its request crossed";
      assert executed[held_id] = 0 "access executed twice";
      assert outcome[held_id] != REFUSED_WRITE "refused write executed after the core reset";
      executed[held_id] := 1;
      if held_read then
        rdata.zero := false;
        rdata.id := held_id;
      end;
      ack_tag := tag;
      core := CORE_ACCESS;
    end;
  case CORE_ACCESS:
    if request_sync[2] then core := CORE_READ; else core := CORE_IDLE; end;
  case CORE_READ:
    if request_sync[2] then ack := true; core := CORE_ACK; else core := CORE_IDLE; end;
  case CORE_ACK:
    if !request_sync[2] then
      ack := false;
      core := CORE_IDLE;
    end;
  end;

  request_sync[2] := request_sync[1];
  if request_sync[1] then
    sampled_id[2] := sampled_id[1];
  else
    undefine sampled_id[2];
  end;
  request_sync[1] := request;
  if request then
    sampled_id[1] := held_id;
  else
    undefine sampled_id[1];
  end;
end;

-- RESETS
rule "mgmt_rst_n asserted"
  !resets_stop & mgmt != MGMT_RESET
==>
begin
  reset_mgmt();
end;

-- Minimum width: the dropped request has passed both flops on the core side.
rule "mgmt_rst_n released"
  mgmt = MGMT_RESET & (!request_sync[1] & !request_sync[2] | core = CORE_RESET)
==>
begin
  mgmt := MGMT_FLUSH;
  mgmt_flush := 0;
end;

rule "rst_n asserted"
  !resets_stop & core != CORE_RESET
==>
begin
  reset_core();
end;

-- Minimum width: core_ready low has passed both flops on the management side.
rule "rst_n released"
  core = CORE_RESET & (!ready_sync[1] & !ready_sync[2] | mgmt = MGMT_RESET)
==>
begin
  core := CORE_FLUSH;
  core_flush := 0;
end;

rule "no further reset"
  !resets_stop
==>
begin
  resets_stop := true;
end;

-- START
startstate
begin
  master := MASTER_IDLE;
  for i : id_t do
    outcome[i] := FINISHED;
    executed[i] := 0;
  end;
  reset_mgmt();
  reset_core();
  next_id := 0;
  tag := false;
  held_id := 0;
  held_read := false;
  rdata.zero := true;
  undefine rdata.id;
  resets_stop := false;
end;

-- PROPERTIES
liveness "every access finishes once resets stop" resets_stop & master != MASTER_REQUEST;
