-- -----------------------------------------------------------------------------
-- failover.m    FRU failover messages, replay and hold queue
-- -----------------------------------------------------------------------------

const
  ENGINES   : 3;
  BUCKETS   : 2;
  WINDOW    : 2;
  HOLD      : 2;
  PACKETS   : 3;
  PAGES     : 5;
  MAX_PAGES : 2;
  FAILURES  : 2;
  RESTORES  : 0;

  -- rules under test (a check run turns one off to see its counterexample)
  FIX_A_PAGE_RESERVE  : true;
  FIX_A_HOLD_ROOM     : true;
  FIX_B_RESTORE_WAIT  : true;
  FIX_C_WALK_START    : true;
  FIX_D_PARTIAL_ACKS  : true;
  RULE_5_STOP_WALKS   : true;
  FIX_E_SEND_BOUNDARY : true;
  FIX_F_RESCAN        : true;
  RULE_6_WAIT_AT_HEAD : true;
  FIX_I_MARK_LAPSE    : true;

type
  engine_t  : 0..ENGINES-1;
  bucket_t  : 0..BUCKETS-1;
  packet_t  : 0..PACKETS-1;
  arrival_t : 0..PACKETS;
  seq_t     : 0..2*WINDOW-1;
  slot_t    : 0..WINDOW-1;
  pages_t   : 0..MAX_PAGES;
  hold_t    : 0..HOLD;
  depth_t   : 0..ENGINES;

  place_t : enum { ABSENT, INGRESS, FIFO, HELD, WINDOWED, DONE };
  kind_t  : enum { LIVE, REPLAY, RELEASE };

  packet_r : record
    place     : place_t;
    bucket    : bucket_t;
    pages     : pages_t;
    size      : pages_t;
    receiving : boolean;
    owner     : engine_t;
    hold      : boolean;
    engine    : engine_t;
    slot      : slot_t;
  end;

  window_r : record
    tail    : seq_t;
    head    : seq_t;
    acked   : array [slot_t] of boolean;
    packet  : array [slot_t] of packet_t;
    written : array [slot_t] of boolean;
  end;

  entry_r : record
    owner    : engine_t;
    draining : boolean;
  end;

var
  -- packets, indexed in arrival order
  packet   : array [packet_t] of packet_r;
  arrived  : arrival_t;

  -- scoreboard and bucket table
  window   : array [engine_t] of window_r;
  table    : array [bucket_t] of entry_r;

  -- engines as seen by the block
  failed   : array [engine_t] of boolean;
  entered  : array [engine_t] of arrival_t;
  failures : 0..FAILURES;

  -- engine side: packets received and not yet acknowledged
  received : array [engine_t] of array [slot_t] of seq_t;

  -- remap scan
  queue        : array [depth_t] of engine_t;
  queued       : depth_t;
  scan_active  : boolean;
  scan_engine  : engine_t;
  scan_bucket  : 0..BUCKETS;
  scan_rr      : engine_t;
  scan_live    : array [engine_t] of boolean;
  scan_fresh   : boolean;
  stranded     : array [engine_t] of boolean;

  -- replay walks, newest on top
  walk         : array [depth_t] of engine_t;
  walks        : depth_t;
  walk_owner   : engine_t;

  -- hold queue and release
  hold         : array [hold_t] of packet_t;
  held         : hold_t;
  release_owner: engine_t;
  drain_active : boolean;

  -- egress stream
  sending      : packet_t;
  send_kind    : kind_t;

  -- restore register
  restore_pending : boolean;
  restore_engine  : engine_t;
  restores        : 0..RESTORES;

-- -----------------------------------------------------------------------------
-- helpers
-- -----------------------------------------------------------------------------

function any_live() : boolean;
begin
  for e : engine_t do
    if !failed[e] then return true; endif;
  endfor;
  return false;
end;

function count(e : engine_t) : seq_t;
begin
  return (window[e].tail + 2*WINDOW - window[e].head) % (2*WINDOW);
end;

function in_window(e : engine_t; s : seq_t) : boolean;
begin
  return (s + 2*WINDOW - window[e].head) % (2*WINDOW) < count(e);
end;

function free_pages() : 0..PAGES;
var used : 0..PACKETS*MAX_PAGES;
begin
  used := 0;
  for p : packet_t do
    if packet[p].place != ABSENT & packet[p].place != DONE then
      used := used + packet[p].pages;
    endif;
  endfor;
  assert used <= PAGES "pages over-allocated";
  return PAGES - used;
end;

function in_flight() : arrival_t;
var n : arrival_t;
begin
  n := 0;
  for p : packet_t do
    if packet[p].place = INGRESS | packet[p].place = FIFO then n := n + 1; endif;
  endfor;
  return n;
end;

function receiving() : boolean;
begin
  for p : packet_t do
    if packet[p].place != ABSENT & packet[p].place != DONE then
      if packet[p].receiving then return true; endif;
    endif;
  endfor;
  return false;
end;

function fifo_head(p : packet_t) : boolean;
begin
  if packet[p].place != FIFO then return false; endif;
  for q : packet_t do
    if q < p & (packet[q].place = INGRESS | packet[q].place = FIFO) then return false; endif;
  endfor;
  return true;
end;

function next_lookup(p : packet_t) : boolean;
begin
  if packet[p].place != INGRESS then return false; endif;
  for q : packet_t do
    if q < p & packet[q].place = INGRESS then return false; endif;
  endfor;
  return true;
end;

-- flags honoured by a lookup (rules 2, 3 and 7)
function honoured(b : bucket_t) : boolean;
begin
  if !table[b].draining then return false; endif;
  if drain_active then return true; endif;
  return scan_active & scan_fresh & b < scan_bucket;
end;

function acked_packet(p : packet_t) : boolean;
begin
  return packet[p].place = WINDOWED & window[packet[p].engine].acked[packet[p].slot];
end;

-- walk that runs: the newest, or the oldest without rule 5
function active_walk() : depth_t;
begin
  if RULE_5_STOP_WALKS then return walks - 1; endif;
  return 0;
end;

-- a failure waiting for its scan or a scan in progress
function scan_pending() : boolean;
begin
  return queued > 0 | scan_active;
end;

-- a failure pending or a walk stacked or running
function replay_pending() : boolean;
begin
  return scan_pending() | walks > 0;
end;

function streaming(k : kind_t) : boolean;
begin
  return !isundefined(sending) & send_kind = k;
end;

-- walk start condition of the failure of engine f
function walk_may_start(f : engine_t) : boolean;
begin
  if FIX_C_WALK_START then
    for p : packet_t do
      if p < entered[f] then
        if packet[p].place = INGRESS | packet[p].place = FIFO then return false; endif;
      endif;
    endfor;
    if !isundefined(sending) then
      if send_kind = LIVE & sending < entered[f] then return false; endif;
    endif;
  else
    for p : packet_t do
      if packet[p].place = FIFO then
        if packet[p].owner = f then return false; endif;
      endif;
    endfor;
  endif;
  if FIX_E_SEND_BOUNDARY then
    if streaming(REPLAY) | streaming(RELEASE) then return false; endif;
  endif;
  return true;
end;

-- -----------------------------------------------------------------------------
-- checks made at every grant
-- -----------------------------------------------------------------------------

procedure check_grant(p : packet_t; e : engine_t; k : kind_t);
begin
  -- ownership
  assert !failed[e] "ownership: packet granted to a failed engine";
  assert table[packet[p].bucket].owner = e "ownership: packet granted to an engine that does not own its bucket";

  -- data
  assert packet[p].pages > 0 "data: packet sent after its pages were freed";
  assert !acked_packet(p) "data: acknowledged packet sent again";

  -- order within the bucket
  for q : packet_t do
    if q < p & packet[q].place != ABSENT & packet[q].place != DONE & packet[q].bucket = packet[p].bucket then
      if !acked_packet(q) then
        if k != REPLAY & packet[q].place = WINDOWED then
          assert !failed[packet[q].engine] "ordering rule: new arrival leaves before its bucket's replay";
        endif;
        assert packet[q].place = WINDOWED & packet[q].engine = e "order: packet overtakes an earlier packet of its bucket";
      endif;
    endif;
  endfor;
end;

procedure grant(p : packet_t; e : engine_t; k : kind_t);
var s : slot_t;
begin
  check_grant(p, e, k);
  assert count(e) < WINDOW "grant into a full window";
  s := window[e].tail % WINDOW;
  window[e].acked[s]   := false;
  window[e].packet[s]  := p;
  window[e].written[s] := false;
  window[e].tail := (window[e].tail + 1) % (2*WINDOW);
  packet[p].place := WINDOWED;
  packet[p].engine := e;
  packet[p].slot := s;
  undefine packet[p].owner;
  undefine packet[p].hold;
  sending := p;
  send_kind := k;
end;

procedure retire(p : packet_t);
begin
  packet[p].place := DONE;
  undefine packet[p].bucket;
  undefine packet[p].pages;
  undefine packet[p].size;
  undefine packet[p].receiving;
  undefine packet[p].owner;
  undefine packet[p].hold;
  undefine packet[p].engine;
  undefine packet[p].slot;
end;

-- free the slot at the head of a window; the packet goes on elsewhere
procedure pop_slot(e : engine_t);
var s : slot_t;
begin
  s := window[e].head % WINDOW;
  undefine window[e].acked[s];
  undefine window[e].packet[s];
  undefine window[e].written[s];
  window[e].head := (window[e].head + 1) % (2*WINDOW);
end;

procedure stop_walks();
begin
  if RULE_5_STOP_WALKS then undefine walk_owner; endif;
  undefine release_owner;
end;

-- -----------------------------------------------------------------------------
-- ingress and lookup
-- -----------------------------------------------------------------------------

ruleset b : bucket_t; size : 1..MAX_PAGES do
  rule "packet starts"
    arrived < PACKETS & !receiving() &
    (FIX_A_PAGE_RESERVE -> free_pages() >= MAX_PAGES) &
    (FIX_A_HOLD_ROOM -> held + in_flight() < HOLD) &
    free_pages() >= 1
  ==>
  begin
    packet[arrived].place := INGRESS;
    packet[arrived].bucket := b;
    packet[arrived].pages := 1;
    packet[arrived].size := size;
    packet[arrived].receiving := true;
    arrived := arrived + 1;
  end;
end;

ruleset p : packet_t do
  rule "packet takes another page"
    packet[p].place != ABSENT & packet[p].place != DONE &
    packet[p].receiving & packet[p].pages < packet[p].size & free_pages() >= 1
  ==>
  begin
    packet[p].pages := packet[p].pages + 1;
  end;

  rule "packet last beat"
    packet[p].place != ABSENT & packet[p].place != DONE & packet[p].receiving &
    packet[p].pages = packet[p].size
  ==>
  begin
    packet[p].receiving := false;
    undefine packet[p].size;
  end;

  rule "lookup"
    next_lookup(p)
  ==>
  var o : engine_t;
  begin
    o := table[packet[p].bucket].owner;
    packet[p].owner := o;
    packet[p].hold := honoured(packet[p].bucket) | (!FIX_F_RESCAN & failed[o]);
    packet[p].place := FIFO;
  end;

  -- egress FIFO head: drop, hold push or live grant (rules 1 and 6)
  rule "fifo head drops (no live engine)"
    fifo_head(p) & !streaming(LIVE) & !packet[p].receiving &
    failed[packet[p].owner] & !any_live()
  ==>
  begin
    retire(p);
  end;

  rule "fifo head pushes to hold queue"
    fifo_head(p) & !streaming(LIVE) & !packet[p].receiving &
    (failed[packet[p].owner] | (packet[p].hold & replay_pending())) &
    any_live() & held < HOLD
  ==>
  begin
    hold[held] := p;
    held := held + 1;
    packet[p].place := HELD;
    undefine packet[p].owner;
    undefine packet[p].hold;
  end;

  -- a marked packet waits for the hold queue to empty and its last release
  rule "fifo head grants live packet"
    fifo_head(p) & isundefined(sending) &
    !failed[packet[p].owner] & count(packet[p].owner) < WINDOW &
    (packet[p].hold ->
      (!replay_pending() &
       (RULE_6_WAIT_AT_HEAD -> (held = 0 & isundefined(release_owner)))))
  ==>
  begin
    grant(p, packet[p].owner, LIVE);
  end;
end;

-- last beat leaves and the descriptor is written
rule "egress last beat"
  !isundefined(sending) & !packet[sending].receiving
==>
var e : engine_t; s : slot_t;
begin
  e := packet[sending].engine;
  s := packet[sending].slot;
  window[e].written[s] := true;
  if !failed[e] then
    assert isundefined(received[e][s]) "engine receives a sequence number it has not acknowledged";
    for q : seq_t do
      if q % WINDOW = s & in_window(e, q) then received[e][s] := q; endif;
    endfor;
  endif;
  undefine sending;
  undefine send_kind;
end;

-- -----------------------------------------------------------------------------
-- engines: acknowledgments and heartbeats
-- -----------------------------------------------------------------------------

ruleset e : engine_t; s : slot_t do
  rule "engine acknowledges"
    !isundefined(received[e][s])
  ==>
  var q : seq_t;
  begin
    q := received[e][s];
    undefine received[e][s];
    assert !failed[e] "failed engine keeps acknowledgments";
    assert in_window(e, q) "ack outside the window from a live engine";
    assert !window[e].acked[q % WINDOW] "second ack for one slot from a live engine";
    window[e].acked[q % WINDOW] := true;
  end;
end;

ruleset e : engine_t do
  rule "head advances"
    count(e) > 0 & window[e].acked[window[e].head % WINDOW]
  ==>
  var p : packet_t;
  begin
    p := window[e].packet[window[e].head % WINDOW];
    pop_slot(e);
    retire(p);
  end;

  -- a heartbeat from a live engine only clears its miss count, and one from a
  -- failed engine is ignored, so neither changes the state kept here
  rule "engine marked failed"
    !failed[e] & failures < FAILURES
  ==>
  begin
    failed[e] := true;
    entered[e] := arrived;
    failures := failures + 1;
    queue[queued] := e;
    queued := queued + 1;
    undefine received[e];
    stop_walks();
  end;
end;

-- -----------------------------------------------------------------------------
-- remap scan (one bucket a step)
-- -----------------------------------------------------------------------------

rule "scan starts"
  !scan_active & queued > 0
==>
begin
  scan_active := true;
  scan_engine := queue[0];
  for i : depth_t do
    if i < ENGINES then
      if i + 1 < queued then queue[i] := queue[i+1]; else undefine queue[i]; endif;
    endif;
  endfor;
  queued := queued - 1;
  scan_bucket := 0;
  scan_rr := (scan_engine + 1) % ENGINES;
  for e : engine_t do scan_live[e] := !failed[e]; endfor;
  scan_fresh := !drain_active;
end;

rule "scan step"
  scan_active & scan_bucket < BUCKETS
==>
var b : bucket_t; found : boolean; e : engine_t;
begin
  b := scan_bucket;
  if table[b].owner = scan_engine then
    found := false;
    for i : engine_t do
      e := (scan_rr + i) % ENGINES;
      if !found & scan_live[e] then
        found := true;
        table[b].owner := e;
        table[b].draining := true;
        scan_rr := (e + 1) % ENGINES;
      endif;
    endfor;
    if !found then stranded[scan_engine] := true; endif;
  elsif scan_fresh then
    table[b].draining := false;
  endif;
  scan_bucket := scan_bucket + 1;
end;

rule "scan ends"
  scan_active & scan_bucket = BUCKETS
==>
begin
  walk[walks] := scan_engine;
  walks := walks + 1;
  scan_active := false;
  undefine scan_engine;
  undefine scan_bucket;
  undefine scan_rr;
  undefine scan_live;
  undefine scan_fresh;
  drain_active := true;
end;

-- -----------------------------------------------------------------------------
-- replay walk of the newest failure
-- -----------------------------------------------------------------------------

rule "walk ends"
  walks > 0 & (RULE_5_STOP_WALKS -> !scan_pending()) & isundefined(walk_owner) &
  count(walk[active_walk()]) = 0 &
  walk_may_start(walk[active_walk()])
==>
begin
  for i : depth_t do
    if i >= active_walk() & i < ENGINES then
      if i + 1 < walks then walk[i] := walk[i+1]; else undefine walk[i]; endif;
    endif;
  endfor;
  walks := walks - 1;
end;

rule "walk reads descriptor and owner"
  walks > 0 & (RULE_5_STOP_WALKS -> !scan_pending()) & isundefined(walk_owner) &
  count(walk[active_walk()]) > 0 & walk_may_start(walk[active_walk()])
==>
var f : engine_t; s : slot_t; p : packet_t; o : engine_t;
begin
  f := walk[active_walk()];
  s := window[f].head % WINDOW;
  p := window[f].packet[s];
  if window[f].acked[s] & FIX_D_PARTIAL_ACKS then
    pop_slot(f);
    retire(p);
  else
    assert window[f].written[s] "data: walk reads a descriptor that has not been written";
    o := table[packet[p].bucket].owner;
    if failed[o] then
      assert !any_live() "walk reads a failed owner while an engine is live";
      pop_slot(f);
      retire(p);
    else
      walk_owner := o;
    endif;
  endif;
end;

rule "walk grants replay"
  walks > 0 & !isundefined(walk_owner) & isundefined(sending) &
  count(walk_owner) < WINDOW
==>
var f : engine_t; p : packet_t;
begin
  f := walk[active_walk()];
  p := window[f].packet[window[f].head % WINDOW];
  grant(p, walk_owner, REPLAY);
  pop_slot(f);
  undefine walk_owner;
end;

-- -----------------------------------------------------------------------------
-- hold-queue release (rule 6) and drain end (rule 7)
-- -----------------------------------------------------------------------------

procedure pop_hold();
begin
  for i : hold_t do
    if i < HOLD then
      if i + 1 < held then hold[i] := hold[i+1]; else undefine hold[i]; endif;
    endif;
  endfor;
  held := held - 1;
end;

rule "release reads owner"
  held > 0 & isundefined(release_owner) & !scan_pending() & walks = 0 &
  !streaming(REPLAY)
==>
var p : packet_t; o : engine_t;
begin
  p := hold[0];
  o := table[packet[p].bucket].owner;
  if failed[o] then
    assert !any_live() "release reads a failed owner while an engine is live";
    pop_hold();
    retire(p);
  else
    release_owner := o;
  endif;
end;

rule "release grants packet"
  !isundefined(release_owner) & isundefined(sending) & count(release_owner) < WINDOW
==>
var p : packet_t;
begin
  p := hold[0];
  pop_hold();
  grant(p, release_owner, RELEASE);
  undefine release_owner;
end;

-- a packet that saw a failed owner and is not yet pushed
function held_in_flight() : boolean;
begin
  for p : packet_t do
    if packet[p].place = FIFO then
      if failed[packet[p].owner] then return true; endif;
    endif;
  endfor;
  return false;
end;

-- the marks of the packets in the FIFO lapse with the drain that set them
rule "drain ends"
  drain_active & !replay_pending() & held = 0 &
  isundefined(release_owner) & !held_in_flight()
==>
begin
  drain_active := false;
  if FIX_I_MARK_LAPSE then
    for p : packet_t do
      if packet[p].place = FIFO then packet[p].hold := false; endif;
    endfor;
  endif;
end;

-- -----------------------------------------------------------------------------
-- restore register
-- -----------------------------------------------------------------------------

ruleset e : engine_t do
  rule "restore written"
    failed[e] & !restore_pending & restores < RESTORES
  ==>
  begin
    restore_pending := true;
    restore_engine := e;
    restores := restores + 1;
  end;
end;

rule "restore completes"
  restore_pending &
  (FIX_B_RESTORE_WAIT -> (!scan_pending() & walks = 0 & held = 0 & !drain_active &
                          isundefined(release_owner) & !streaming(RELEASE)))
==>
var e : engine_t;
begin
  e := restore_engine;
  if FIX_B_RESTORE_WAIT then
    assert count(e) = 0 "restore clears a window that still holds packets";
    window[e].tail := 0;
    window[e].head := 0;
  endif;
  failed[e] := false;
  stranded[e] := false;
  if FIX_F_RESCAN then
    for x : engine_t do
      if stranded[x] then
        queue[queued] := x;
        queued := queued + 1;
        stranded[x] := false;
      endif;
    endfor;
  endif;
  if FIX_B_RESTORE_WAIT then undefine entered[e]; endif;
  undefine received[e];
  restore_pending := false;
  undefine restore_engine;
end;

-- -----------------------------------------------------------------------------
-- start state and properties
-- -----------------------------------------------------------------------------

startstate
begin
  undefine packet;
  for p : packet_t do packet[p].place := ABSENT; endfor;
  arrived := 0;

  undefine window;
  for e : engine_t do
    window[e].tail := 0;
    window[e].head := 0;
    failed[e] := false;
    stranded[e] := false;
  endfor;
  undefine entered;
  undefine received;
  failures := 0;

  for b : bucket_t do
    table[b].owner := b % ENGINES;
    table[b].draining := false;
  endfor;

  undefine queue;
  queued := 0;
  scan_active := false;
  undefine scan_engine;
  undefine scan_bucket;
  undefine scan_rr;
  undefine scan_live;
  undefine scan_fresh;

  undefine walk;
  walks := 0;
  undefine walk_owner;

  undefine hold;
  held := 0;
  undefine release_owner;
  drain_active := false;

  undefine sending;
  undefine send_kind;

  restore_pending := false;
  undefine restore_engine;
  restores := 0;
end;

invariant "retired packets hold no state"
  forall p : packet_t do
    packet[p].place = DONE -> isundefined(packet[p].pages)
  end;

-- every packet leaves or is dropped and failover completes: the state graph
-- has no cycle, so a state with no rule enabled must be this one
rule "quiescent"
  arrived = PACKETS &
  (forall p : packet_t do packet[p].place = DONE end) &
  !scan_pending() & walks = 0 & held = 0 & !drain_active & !restore_pending &
  isundefined(sending)
==>
begin
end;
