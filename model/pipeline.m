-- -----------------------------------------------------------------------------
-- pipeline.m    FRU lookup and remap scan, cycle by cycle
-- -----------------------------------------------------------------------------

const
  ENGINES  : 3;
  ROWS     : 2;
  COLUMNS  : 2;
  HOLD     : 2;
  PACKETS  : 3;
  FAILURES : 2;

  -- rules under test (a check run turns one off to see its counterexample)
  RULE_2_BYPASS_HONOUR : true;
  FIX_G_HONOUR_AT_READ : true;
  FIX_H_CONFIRM_HONOUR : true;
  FIX_I_MARK_LAPSE     : true;

type
  engine_t  : 0..ENGINES-1;
  row_t     : 0..ROWS-1;
  column_t  : 0..COLUMNS-1;
  bucket_t  : 0..ROWS*COLUMNS-1;
  packet_t  : 0..PACKETS-1;
  arrival_t : 0..PACKETS;
  stage_t   : 2..5;
  hold_t    : 0..HOLD;
  depth_t   : 0..ENGINES;
  phase_t   : enum { IDLE, READ, MODIFY, WRITE };

  entry_r : record
    owner    : engine_t;
    draining : boolean;
  end;
  row_r : array [column_t] of entry_r;

  -- a packet in the lookup pipeline, the FIFO or the hold queue
  packet_r : record
    packet  : packet_t;
    bucket  : bucket_t;
    owner   : engine_t;
    flag    : boolean;
    honour  : boolean;
    hold    : boolean;
    dead    : boolean;
  end;

var
  -- bucket table, its read data and the scan's bypass register
  table       : array [row_t] of row_r;
  read_data   : row_r;
  bypass      : row_r;
  bypass_row  : row_t;

  -- lookup pipeline (index = cycle of section 5) and egress FIFO
  stage       : array [stage_t] of packet_r;
  fifo        : array [packet_t] of packet_r;
  fifo_count  : arrival_t;
  arrived     : arrival_t;

  -- engines and failures
  failed      : array [engine_t] of boolean;
  entered     : array [engine_t] of arrival_t;
  failures    : 0..FAILURES;
  queue       : array [depth_t] of engine_t;
  queued      : depth_t;

  -- remap scan
  phase       : phase_t;
  scan_engine : engine_t;
  scan_row    : 0..ROWS;
  scan_rr     : engine_t;
  scan_live   : array [engine_t] of boolean;
  scan_fresh  : boolean;

  -- walks (replays), hold queue and drain
  walk        : array [depth_t] of engine_t;
  walks       : depth_t;
  hold        : array [hold_t] of packet_r;
  held        : hold_t;
  drain_active: boolean;

  -- reference state: buckets whose replay is pending, buckets remapped in
  -- this drain, and the last packet of each bucket to leave
  replay_pending : array [bucket_t] of boolean;
  remapped       : array [bucket_t] of boolean;
  last_left      : array [bucket_t] of packet_t;

-- -----------------------------------------------------------------------------
-- helpers
-- -----------------------------------------------------------------------------

function row_of(b : bucket_t) : row_t;
begin
  return b / COLUMNS;
end;

function column_of(b : bucket_t) : column_t;
begin
  return b % COLUMNS;
end;

-- the entry as it stands, with a scan write still pending
function current(b : bucket_t) : entry_r;
begin
  if (phase = WRITE) & bypass_row = row_of(b) then
    return bypass[column_of(b)];
  endif;
  return table[row_of(b)][column_of(b)];
end;

function current_owner(b : bucket_t) : engine_t;
var entry : entry_r;
begin
  entry := current(b);
  return entry.owner;
end;

function current_draining(b : bucket_t) : boolean;
var entry : entry_r;
begin
  entry := current(b);
  return entry.draining;
end;

-- row already read by a scan that started with no drain active
function behind(r : row_t) : boolean;
begin
  if phase = IDLE then return false; endif;
  if !scan_fresh then return false; endif;
  if !RULE_2_BYPASS_HONOUR & (phase = MODIFY | phase = WRITE) then
    return r + 1 < scan_row;
  endif;
  return r < scan_row;
end;

function scan_pending() : boolean;
begin
  return queued > 0 | phase != IDLE;
end;

-- a packet that entered before the failure of f is still before its grant or hold push
function early_in_flight(f : engine_t) : boolean;
begin
  for k : stage_t do
    if !isundefined(stage[k].packet) then
      if stage[k].packet < entered[f] then return true; endif;
    endif;
  endfor;
  for i : packet_t do
    if i < fifo_count then
      if fifo[i].packet < entered[f] then return true; endif;
    endif;
  endfor;
  return false;
end;

-- a packet that saw a failed owner at its decision and is not yet pushed
function held_in_flight() : boolean;
begin
  for i : packet_t do
    if i < fifo_count then
      if fifo[i].dead then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure leave(p : packet_r; e : engine_t);
begin
  -- ownership
  assert !failed[e] "ownership: packet granted to a failed engine";
  assert current_owner(p.bucket) = e "ownership: packet granted to an engine that does not own its bucket";

  -- order
  assert !replay_pending[p.bucket] "ordering rule: packet leaves while its bucket's replay is pending";
  if !isundefined(last_left[p.bucket]) then
    assert last_left[p.bucket] < p.packet "order: packet overtakes an earlier packet of its bucket";
  endif;
  last_left[p.bucket] := p.packet;
end;

-- scan's modify step on the row just read
procedure modify();
var e : engine_t; found : boolean; b : bucket_t;
begin
  bypass := read_data;
  for c : column_t do
    b := bypass_row * COLUMNS + c;
    if bypass[c].owner = scan_engine then
      found := false;
      for i : engine_t do
        e := (scan_rr + i) % ENGINES;
        if !found & scan_live[e] then
          found := true;
          bypass[c].owner := e;
          bypass[c].draining := true;
          scan_rr := (e + 1) % ENGINES;
          remapped[b] := true;
        endif;
      endfor;
    elsif scan_fresh then
      bypass[c].draining := false;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- one clock cycle
-- -----------------------------------------------------------------------------
-- Inputs of the cycle: a packet's first beat (bucket, or none), an engine
-- marked failed (or none), whether the FIFO head may be granted (window room
-- and egress ready), whether the release may send, and whether the running
-- walk sends its last replay.

ruleset arrive : 0..ROWS*COLUMNS; fail : 0..ENGINES; grant_ready : boolean;
        release_ready : boolean; walk_done : boolean do
rule "cycle"
  (arrive < ROWS*COLUMNS -> arrived < PACKETS) &
  (fail < ENGINES -> (failures < FAILURES & !failed[fail]))
==>
var
  port_used   : boolean;
  next_phase  : phase_t;
  next_row    : 0..ROWS;
  read_row    : row_t;
  reading     : boolean;
  entry       : entry_r;
  p           : packet_r;
  head        : packet_r;
  pushed      : boolean;
  popped      : boolean;
  f           : engine_t;
begin
  port_used := false;
  reading := false;
  next_phase := phase;
  if phase = IDLE then next_row := 0; else next_row := scan_row; endif;

  -- cycle 2: table read for the lookup (priority)
  if !isundefined(stage[2].packet) then
    port_used := true;
    reading := true;
    read_row := row_of(stage[2].bucket);
    stage[2].honour := (!FIX_H_CONFIRM_HONOUR & drain_active) | behind(row_of(stage[2].bucket));
  endif;

  -- cycle 3: byte select and bypass
  if !isundefined(stage[3].packet) then
    if phase = WRITE & bypass_row = row_of(stage[3].bucket) then
      entry := bypass[column_of(stage[3].bucket)];
      if RULE_2_BYPASS_HONOUR then stage[3].honour := true; endif;
    else
      entry := read_data[column_of(stage[3].bucket)];
      if !FIX_G_HONOUR_AT_READ then undefine stage[3].honour; endif;
    endif;
    stage[3].owner := entry.owner;
    stage[3].flag := entry.draining;
  endif;

  -- cycle 5: liveness and draining decided at the east side
  if !isundefined(stage[5].packet) then
    if !FIX_G_HONOUR_AT_READ & isundefined(stage[5].honour) then
      stage[5].honour := drain_active | behind(row_of(stage[5].bucket));
    endif;
    -- a flag honoured at the read still needs the scan running or the drain active
    if FIX_H_CONFIRM_HONOUR then
      stage[5].honour := drain_active | (phase != IDLE & stage[5].honour);
    endif;
    stage[5].dead := failed[stage[5].owner];
    stage[5].hold := stage[5].dead | (stage[5].flag & stage[5].honour);
    if stage[5].hold & !failed[stage[5].owner] then
      assert stage[5].flag "held without reason";
    endif;
    if !stage[5].hold then
      assert !replay_pending[stage[5].bucket] "packet for a bucket with a pending replay is not held";
    endif;
    undefine stage[5].flag;
    undefine stage[5].honour;
  endif;

  -- remap scan: modify, write when the port is free, read the next row
  if phase = MODIFY then
    modify();
    next_phase := WRITE;
  elsif phase = WRITE & !port_used then
    port_used := true;
    table[bypass_row] := bypass;
    if scan_row = ROWS then
      next_phase := IDLE;
    else
      next_phase := READ;
    endif;
  elsif phase = READ & !port_used then
    port_used := true;
    reading := true;
    read_row := scan_row;
    bypass_row := scan_row;
    next_row := scan_row + 1;
    next_phase := MODIFY;
  endif;

  -- FIFO head: hold push, wait for the release, or grant (rule 6)
  pushed := false;
  if fifo_count > 0 then
    head := fifo[0];
    if head.dead | failed[head.owner] | (head.hold & (scan_pending() | walks > 0)) then
      if held < HOLD then
        hold[held] := head;
        undefine hold[held].owner;
        undefine hold[held].hold;
        undefine hold[held].dead;
        held := held + 1;
        pushed := true;
      endif;
    elsif grant_ready & (head.hold -> held = 0) then
      leave(head, head.owner);
      pushed := true;
    endif;
  endif;

  -- hold-queue release, once every replay has left
  popped := false;
  if held > 0 & !pushed & release_ready & !scan_pending() & walks = 0 then
    p := hold[0];
    leave(p, current_owner(p.bucket));
    popped := true;
  endif;

  -- running walk finishes
  if walks > 0 & walk_done & !scan_pending() then
    f := walk[walks - 1];
    if !early_in_flight(f) then
      undefine walk[walks - 1];
      walks := walks - 1;
      if walks = 0 then
        for b : bucket_t do replay_pending[b] := false; endfor;
      endif;
    endif;
  endif;

  -- table read data for the next cycle
  if reading then
    read_data := table[read_row];
  else
    undefine read_data;
  endif;

  -- queues move
  if pushed then
    for i : packet_t do
      if i + 1 < fifo_count then fifo[i] := fifo[i+1]; else undefine fifo[i]; endif;
    endfor;
    fifo_count := fifo_count - 1;
  endif;
  if popped then
    for i : hold_t do
      if i < HOLD then
        if i + 1 < held then hold[i] := hold[i+1]; else undefine hold[i]; endif;
      endif;
    endfor;
    held := held - 1;
  endif;
  if !isundefined(stage[5].packet) then
    fifo[fifo_count] := stage[5];
    fifo_count := fifo_count + 1;
  endif;
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  undefine stage[2];
  if arrive < ROWS*COLUMNS then
    stage[2].packet := arrived;
    stage[2].bucket := arrive;
    arrived := arrived + 1;
  endif;

  -- scan end makes the drain active and queues the walk
  if phase = WRITE & next_phase = IDLE then
    walk[walks] := scan_engine;
    walks := walks + 1;
    drain_active := true;
    undefine scan_engine;
    undefine scan_rr;
    undefine scan_live;
    undefine scan_fresh;
    undefine bypass;
    undefine bypass_row;
    next_row := 0;
  endif;
  if phase = WRITE & next_phase = READ then
    undefine bypass;
  endif;
  phase := next_phase;
  scan_row := next_row;
  if phase = IDLE then undefine scan_row; endif;

  -- drain ends (rule 7), and the marks of the packets in the FIFO lapse; the
  -- packet decided in this cycle is among them, since its mark came from the
  -- drain alone (no scan is pending), and the RTL decides it with the drain ended
  if drain_active & !scan_pending() & walks = 0 & held = 0 & !held_in_flight() then
    drain_active := false;
    for b : bucket_t do remapped[b] := false; endfor;
    if FIX_I_MARK_LAPSE then
      for i : packet_t do
        if i < fifo_count then fifo[i].hold := fifo[i].dead; endif;
      endfor;
    endif;
  endif;

  -- next scan starts
  if phase = IDLE & queued > 0 then
    phase := READ;
    scan_engine := queue[0];
    for i : depth_t do
      if i < ENGINES then
        if i + 1 < queued then queue[i] := queue[i+1]; else undefine queue[i]; endif;
      endif;
    endfor;
    queued := queued - 1;
    scan_row := 0;
    scan_rr := (scan_engine + 1) % ENGINES;
    for e : engine_t do scan_live[e] := !failed[e]; endfor;
    scan_fresh := !drain_active;
  endif;

  -- engine marked failed (takes effect from the next cycle)
  if fail < ENGINES then
    failed[fail] := true;
    entered[fail] := arrived;
    failures := failures + 1;
    queue[queued] := fail;
    queued := queued + 1;
    for b : bucket_t do
      if current_owner(b) = fail then replay_pending[b] := true; endif;
    endfor;
  endif;
end;
end;

-- -----------------------------------------------------------------------------
-- start state and properties
-- -----------------------------------------------------------------------------

startstate
begin
  for r : row_t do
    for c : column_t do
      table[r][c].owner := (r * COLUMNS + c) % ENGINES;
      table[r][c].draining := false;
    endfor;
  endfor;
  undefine read_data;
  undefine bypass;
  undefine bypass_row;
  undefine stage;
  undefine fifo;
  fifo_count := 0;
  arrived := 0;
  for e : engine_t do failed[e] := false; endfor;
  undefine entered;
  failures := 0;
  undefine queue;
  queued := 0;
  phase := IDLE;
  undefine scan_engine;
  undefine scan_row;
  undefine scan_rr;
  undefine scan_live;
  undefine scan_fresh;
  undefine walk;
  walks := 0;
  undefine hold;
  held := 0;
  drain_active := false;
  for b : bucket_t do
    replay_pending[b] := false;
    remapped[b] := false;
  endfor;
  undefine last_left;
end;

-- no flag lost: every bucket remapped in this drain keeps its flag
invariant "no draining flag lost"
  forall b : bucket_t do
    remapped[b] -> current_draining(b)
  end;

invariant "remapped bucket never owned by a failed engine once its scan has written it"
  forall b : bucket_t do
    (remapped[b] & !scan_pending()) -> !failed[current_owner(b)]
  end;
