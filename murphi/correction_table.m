-- Correction table and read pipeline, one polarization

const
  TABLE_DEPTH : 3;
  TS_MOD : 16;
  AHEAD : 8;

  -- rule switches for the mutant run
  BYPASS_RULE : true;
  LATE_RULE : true;
  START_CAPTURE_RULE : true;
  FREE_ENTRY_RULE : true;

type
  ts_t : 0 .. TS_MOD - 1;
  rot_t : 0 .. 3;
  slot_t : 0 .. TABLE_DEPTH - 1;
  ahead_t : 0 .. AHEAD - 1;

  entry_t : record
    valid : boolean;
    start : ts_t;
    rot : rot_t;
  end;

var
  table : array [slot_t] of entry_t;
  run : rot_t;
  read_ts : ts_t;

  outstanding : boolean;
  start_ts : ts_t;
  start_expired : boolean;

  -- ghost rotation owed to each word still ahead of the read register,
  -- indexed by distance from it, and to every word written after them
  owed : array [ahead_t] of rot_t;
  owed_later : rot_t;

function distance(ts : ts_t) : ts_t;
begin
  return (ts + TS_MOD - read_ts) % TS_MOD;
end;

function free_count() : 0 .. TABLE_DEPTH;
var count : 0 .. TABLE_DEPTH;
begin
  count := 0;
  for i : slot_t do
    if !table[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_entry(i : slot_t);
begin
  table[i].valid := false;
  undefine table[i].start;
  undefine table[i].rot;
end;

-- One clock cycle: the commit (if any) is applied during this cycle, the
-- proposal (if any) is registered at its closing edge.
procedure cycle(apply : boolean; d : rot_t; propose : boolean; k : 0 .. AHEAD);
var
  rot : rot_t;
  bypass : rot_t;
  late : boolean;
  insert : boolean;
  placed : boolean;
  sum : rot_t;
  expire_now : boolean;
  was_free : array [slot_t] of boolean;
begin
  for i : slot_t do
    was_free[i] := !table[i].valid;
  end;

  -- classify the commit
  bypass := 0;
  late := false;
  insert := false;
  if apply & d != 0 then
    if LATE_RULE & start_expired then
      late := true;
      cover "late commit" true;
    elsif BYPASS_RULE & start_ts = read_ts then
      bypass := d;
      cover "bypass" true;
    else
      insert := true;
    end;
  end;

  -- update ghost demand from the start word on
  if apply & d != 0 & !start_expired then
    for j : ahead_t do
      if j >= distance(start_ts) then
        owed[j] := (owed[j] + d) % 4;
      end;
    end;
    owed_later := (owed_later + d) % 4;
  end;

  -- sum matching entries and retire them
  sum := 0;
  for i : slot_t do
    if table[i].valid & table[i].start = read_ts then
      sum := (sum + table[i].rot) % 4;
    end;
  end;
  if sum != 0 & bypass != 0 then
    cover "matching entry and bypass in one cycle" true;
  end;
  rot := (run + sum + bypass) % 4;

  assert "data: word leaves with the rotation its committed slips demand"
    rot = owed[0];

  for i : slot_t do
    if table[i].valid & table[i].start = read_ts then
      if insert then
        cover "insertion and retirement in one cycle" true;
      end;
      clear_entry(i);
    end;
  end;

  -- insert into the lowest entry that was free at the start of the cycle
  -- (an entry retiring in this cycle is not reused before the next edge)
  if insert then
    placed := false;
    for i : slot_t do
      if !placed & was_free[i] then
        table[i].valid := true;
        table[i].start := start_ts;
        table[i].rot := d;
        placed := true;
      end;
    end;
    assert "capacity: commit finds a free entry" placed;
    if free_count() = 0 then
      cover "table full" true;
    end;
  end;

  run := rot;

  -- advance the stored start expired bit like a window entry
  expire_now := outstanding & start_ts = read_ts;
  if apply then
    outstanding := false;
    undefine start_ts;
    undefine start_expired;
  elsif expire_now then
    start_expired := true;
  end;

  -- register a new proposal; k = AHEAD stands for a start already read
  if propose then
    outstanding := true;
    if k = AHEAD then
      start_ts := (read_ts + TS_MOD - 1) % TS_MOD;
      start_expired := true;
    else
      start_ts := (read_ts + k) % TS_MOD;
      start_expired := START_CAPTURE_RULE & k = 0;
    end;
  end;

  -- advance the read pointer and the ghost demand
  read_ts := (read_ts + 1) % TS_MOD;
  for j : ahead_t do
    if j < AHEAD - 1 then
      owed[j] := owed[j + 1];
    else
      owed[j] := owed_later;
    end;
  end;
end;

startstate "reset"
begin
  for i : slot_t do
    clear_entry(i);
  end;
  run := 0;
  read_ts := 0;
  outstanding := false;
  undefine start_ts;
  undefine start_expired;
  for j : ahead_t do
    owed[j] := 0;
  end;
  owed_later := 0;
end;

rule "idle cycle"
  true ==>
begin
  cycle(false, 0, false, 0);
end;

ruleset d : rot_t do
  rule "commit applied"
    outstanding ==>
  begin
    cycle(true, d, false, 0);
  end;
end;

ruleset k : 0 .. AHEAD do
  rule "proposal registered"
    !outstanding & (!FREE_ENTRY_RULE | free_count() > 0) ==>
  begin
    cycle(false, 0, true, k);
  end;
end;

invariant "order: every entry waits for a word still ahead of the read register"
  forall i : slot_t do
    table[i].valid -> distance(table[i].start) < AHEAD
  end;

invariant "order: an unexpired start is still ahead of the read register"
  outstanding & !start_expired -> distance(start_ts) < AHEAD;

cover "two entries with one start"
  exists i : slot_t do exists j : slot_t do
    i < j & table[i].valid & table[j].valid & table[i].start = table[j].start
  end end;

liveness "deadlock: table can drain"
  !outstanding & free_count() = TABLE_DEPTH;
