-- Message-level model of the window cache tile protocol.
--
-- The fetch, the memory, the search, the interpolator and the tag store's
-- release port are separate agents. Each rule is one atomic step of one
-- agent and the checker explores every interleaving, so a message may be
-- delayed for any time behind the others. Memory returns beats in request
-- order. A message that arrives in a state that does not expect it fails an
-- assertion.
--
-- Sizes are the smallest at which requests still collide:
--   * 3 slots, 2 contexts and a tracker of 2 bursts
--   * two kinds (backward and forward reference) with 2 tiles each
--   * up to 2 lookups per MB, in any order
--   * one line of one single-beat burst per tile
-- The make target also runs 2 slots with a 1-deep tracker, which is the
-- smallest table that holds one MB.
--
-- Every bank word holds the tile number plus the field parity, as memory
-- returns it. Every read and every beat is checked against the tag, and
-- the invariants cover ownership (no duplicate tags, a held tile stays
-- mapped and locked, tracked slots are exactly the filling ones, a free
-- context holds no lock) and the sticky error bit. Covers must all be hit,
-- and the pipeline must be able to drain from every reachable state.
--
-- Two rules are not in the plan and were added after counterexamples:
--   * a miss also waits until the tracker has room for the tile's bursts
--   * a context goes back to the fetch only through the release port,
--     after its final release has been applied
--
-- Left out here:
--   * current-field tiles, which behave like a reference that is never
--     released early
--   * lines, beats and cycle timing, which the pipeline model covers
--   * core reset, which only returns to the start state. Modelled as a
--     transition it would also make every liveness property trivially true.
--   * AR handshake stalls, since a burst is requested when it is queued

const
  SLOT_COUNT     : 3;
  CONTEXT_COUNT  : 2;
  POSITION_COUNT : 2;   -- tile columns per kind
  MB_TILES       : 2;   -- lookups per MB, at most
  TRACKER_DEPTH  : 2;   -- bursts, one per tile
  TILE_COUNT     : 2 * POSITION_COUNT;
  RELEASE_DEPTH  : 2 * CONTEXT_COUNT;

type
  slot_t        : 0..SLOT_COUNT-1;
  slot_option_t : 0..SLOT_COUNT;      -- SLOT_COUNT means none
  context_t     : 0..CONTEXT_COUNT-1;
  kind_t        : enum { BACK, FWD };
  tile_t        : 0..TILE_COUNT-1;    -- kind * POSITION_COUNT + column
  cursor_t      : 0..TILE_COUNT;
  word_t        : 0..2*TILE_COUNT-1;  -- tile, plus TILE_COUNT in odd fields
  phase_t       : enum { FREE, FETCH, SEARCH_WAIT, SEARCH, INTERP_WAIT, INTERP };
  keep_t        : enum { KEEP_BACK, KEEP_FWD, KEEP_BOTH };

  release_t : record
    context : context_t;
    back    : boolean;
    fwd     : boolean;
    final   : boolean;
  end;

var
  -- TAG STORE AND BANKS
  valid      : array [slot_t] of boolean;
  filled     : array [slot_t] of boolean;
  tag        : array [slot_t] of tile_t;        -- undefined while invalid
  lock       : array [slot_t] of array [context_t] of boolean;
  bank       : array [slot_t] of word_t;        -- undefined until filled
  pointer    : slot_t;
  odd_field  : boolean;
  beat_error : boolean;

  -- BURST TRACKER AND AXI
  tracker       : array [0..TRACKER_DEPTH-1] of slot_t;
  tracker_count : 0..TRACKER_DEPTH;
  ar_queue      : array [0..TRACKER_DEPTH-1] of word_t;
  ar_count      : 0..TRACKER_DEPTH;

  -- FETCH
  fetch_context : context_t;                    -- undefined between MBs
  pending       : tile_t;                       -- lookup being retried
  next_context  : context_t;
  ready         : array [context_t] of boolean;

  -- CONTEXTS
  phase   : array [context_t] of phase_t;
  slot_of : array [context_t] of array [tile_t] of slot_t;
  held    : array [context_t] of array [kind_t] of boolean;
  keep    : array [context_t] of keep_t;

  -- READERS AND CHANNELS
  search_context : context_t;
  search_cursor  : cursor_t;
  interp_context : context_t;
  interp_cursor  : cursor_t;
  search_queue   : array [0..CONTEXT_COUNT-1] of context_t;
  search_count   : 0..CONTEXT_COUNT;
  interp_queue   : array [0..CONTEXT_COUNT-1] of context_t;
  interp_count   : 0..CONTEXT_COUNT;
  release_queue  : array [0..RELEASE_DEPTH-1] of release_t;
  release_count  : 0..RELEASE_DEPTH;
  free_queue     : array [0..CONTEXT_COUNT-1] of context_t;
  free_count     : 0..CONTEXT_COUNT;

-- HELPERS

function kind_of(t : tile_t) : kind_t;
begin
  if t < POSITION_COUNT then return BACK; else return FWD; end;
end;

function word_of(t : tile_t) : word_t;
begin
  if odd_field then return t + TILE_COUNT; else return t; end;
end;

function locked(s : slot_t) : boolean;
begin
  return exists c : context_t do lock[s][c] end;
end;

function filling(s : slot_t) : boolean;
begin
  return valid[s] & !filled[s];
end;

function find_hit(t : tile_t) : slot_option_t;
begin
  for s : slot_t do
    if valid[s] & tag[s] = t then return s; end;
  end;
  return SLOT_COUNT;
end;

function find_victim() : slot_option_t;
var s : slot_t;
begin
  for step : 0..SLOT_COUNT-1 do
    s := (pointer + step) % SLOT_COUNT;
    if !locked(s) & !filling(s) then return s; end;
  end;
  return SLOT_COUNT;
end;

function lookup_count(c : context_t) : 0..TILE_COUNT;
var n : 0..TILE_COUNT;
begin
  n := 0;
  for t : tile_t do
    if !isundefined(slot_of[c][t]) then n := n + 1; end;
  end;
  return n;
end;

-- first looked-up tile at or after the cursor among the wanted kinds
function next_read(c : context_t; cursor : cursor_t; back : boolean; fwd : boolean) : cursor_t;
begin
  for t : tile_t do
    if t >= cursor & !isundefined(slot_of[c][t])
       & ((kind_of(t) = BACK & back) | (kind_of(t) = FWD & fwd)) then
      return t;
    end;
  end;
  return TILE_COUNT;
end;

function keeps(c : context_t; k : kind_t) : boolean;
begin
  return keep[c] = KEEP_BOTH | (k = BACK & keep[c] = KEEP_BACK) | (k = FWD & keep[c] = KEEP_FWD);
end;

function release_waiting(c : context_t) : boolean;
begin
  return exists i : 0..RELEASE_DEPTH-1 do i < release_count & release_queue[i].context = c end;
end;

procedure read_tile(c : context_t; t : tile_t);
var s : slot_t;
begin
  s := slot_of[c][t];
  assert held[c][kind_of(t)] "reader reads a kind its context released";
  assert lock[s][c] "reader holds no lock on its tile";
  assert filled[s] "reader read a slot that is not filled";
  assert !isundefined(bank[s]) & bank[s] = word_of(t) "reader got data of another tile";
end;

procedure send_release(c : context_t; back : boolean; fwd : boolean; final : boolean);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  release_queue[release_count].context := c;
  release_queue[release_count].back := back;
  release_queue[release_count].fwd := fwd;
  release_queue[release_count].final := final;
  release_count := release_count + 1;
  if back then held[c][BACK] := false; end;
  if fwd then held[c][FWD] := false; end;
end;

procedure push_free(c : context_t);
begin
  assert free_count < CONTEXT_COUNT "free queue overflow";
  free_queue[free_count] := c;
  free_count := free_count + 1;
end;

-- START STATE

startstate "core reset"
begin
  for s : slot_t do
    valid[s] := false;
    filled[s] := false;
    undefine tag[s];
    for c : context_t do lock[s][c] := false; end;
    undefine bank[s];
  end;
  pointer := 0;
  odd_field := false;
  beat_error := false;

  undefine tracker;
  tracker_count := 0;
  undefine ar_queue;
  ar_count := 0;

  undefine fetch_context;
  undefine pending;
  next_context := 0;
  for c : context_t do
    ready[c] := true;
    phase[c] := FREE;
    undefine slot_of[c];
    for k : kind_t do held[c][k] := false; end;
    undefine keep[c];
  end;

  undefine search_context;
  undefine search_cursor;
  undefine interp_context;
  undefine interp_cursor;
  undefine search_queue;
  search_count := 0;
  undefine interp_queue;
  interp_count := 0;
  undefine release_queue;
  release_count := 0;
  undefine free_queue;
  free_count := 0;
end;

-- FETCH

rule "fetch starts an MB"
  isundefined(fetch_context) & ready[next_context]
==>
begin
  fetch_context := next_context;
  ready[next_context] := false;
  phase[next_context] := FETCH;
  for k : kind_t do held[next_context][k] := true; end;
  next_context := (next_context + 1) % CONTEXT_COUNT;
end;

ruleset t : tile_t do
  rule "fetch presents a tile"
    !isundefined(fetch_context) & isundefined(pending)
    & isundefined(slot_of[fetch_context][t]) & lookup_count(fetch_context) < MB_TILES
  ==>
  begin
    pending := t;
  end;
end;

-- A miss waits for a victim and for tracker room. The rule stays disabled
-- until both are there, so the same tile is looked up again.
rule "fetch looks up"
  !isundefined(pending)
  & (find_hit(pending) < SLOT_COUNT
     | (find_victim() < SLOT_COUNT & tracker_count < TRACKER_DEPTH))
==>
var c : context_t;
    hit : slot_option_t;
    victim : slot_option_t;
begin
  c := fetch_context;
  hit := find_hit(pending);
  if hit < SLOT_COUNT then
    cover "hit on a filling entry" !filled[hit];
    cover "hit on an entry locked by another context" locked(hit);
    lock[hit][c] := true;
    slot_of[c][pending] := hit;
  else
    victim := find_victim();
    cover "victim search wraps" victim < pointer;
    cover "victim evicts a filled tile" valid[victim];
    tag[victim] := pending;
    valid[victim] := true;
    filled[victim] := false;
    undefine bank[victim];
    lock[victim][c] := true;
    pointer := (victim + 1) % SLOT_COUNT;
    slot_of[c][pending] := victim;

    assert tracker_count < TRACKER_DEPTH "burst tracker overflow";
    tracker[tracker_count] := victim;
    tracker_count := tracker_count + 1;
    ar_queue[ar_count] := word_of(pending);
    ar_count := ar_count + 1;
  end;
  undefine pending;
end;

rule "fetch ends the MB"
  !isundefined(fetch_context) & isundefined(pending) & lookup_count(fetch_context) > 0
==>
begin
  search_queue[search_count] := fetch_context;
  search_count := search_count + 1;
  phase[fetch_context] := SEARCH_WAIT;
  undefine fetch_context;
end;

rule "field start"
  isundefined(fetch_context) & tracker_count = 0
  & forall c : context_t do ready[c] end
==>
begin
  cover "field start drops valid tiles" exists s : slot_t do valid[s] end;
  for s : slot_t do
    valid[s] := false;
    filled[s] := false;
    undefine tag[s];
    undefine bank[s];
  end;
  odd_field := !odd_field;
end;

-- MEMORY AND FILL

rule "memory returns a beat"
  ar_count > 0
==>
var beat : word_t;
    s : slot_t;
begin
  beat := ar_queue[0];
  for i : 0..TRACKER_DEPTH-1 do
    if i + 1 < ar_count then ar_queue[i] := ar_queue[i+1]; else undefine ar_queue[i]; end;
  end;
  ar_count := ar_count - 1;

  if tracker_count = 0 then
    beat_error := true;
  else
    s := tracker[0];
    assert filling(s) "beat for a slot that is not filling";
    assert beat = word_of(tag[s]) "beat landed in the slot of another tile";
    bank[s] := beat;
    filled[s] := true;
    for i : 0..TRACKER_DEPTH-1 do
      if i + 1 < tracker_count then tracker[i] := tracker[i+1]; else undefine tracker[i]; end;
    end;
    tracker_count := tracker_count - 1;
  end;
end;

-- SEARCH

rule "search takes an MB"
  isundefined(search_context) & search_count > 0
==>
var c : context_t;
begin
  c := search_queue[0];
  assert phase[c] = SEARCH_WAIT "search handed a context that is not waiting";
  for i : 0..CONTEXT_COUNT-1 do
    if i + 1 < search_count then search_queue[i] := search_queue[i+1]; else undefine search_queue[i]; end;
  end;
  search_count := search_count - 1;
  phase[c] := SEARCH;
  search_context := c;
  search_cursor := 0;
end;

rule "search reads a tile"
  !isundefined(search_context)
  & next_read(search_context, search_cursor, true, true) < TILE_COUNT
  & filled[slot_of[search_context][next_read(search_context, search_cursor, true, true)]]
==>
var t : tile_t;
begin
  t := next_read(search_context, search_cursor, true, true);
  read_tile(search_context, t);
  search_cursor := t + 1;
end;

-- The search decides after its last read or while it waits for a fill, so a
-- reference can be released while some of its tiles are still filling.
ruleset choice : keep_t do
  rule "search chooses"
    !isundefined(search_context)
    & (next_read(search_context, search_cursor, true, true) = TILE_COUNT
       | !filled[slot_of[search_context][next_read(search_context, search_cursor, true, true)]])
  ==>
  var c : context_t;
  begin
    c := search_context;
    cover "search decides while a tile is filling"
      next_read(c, search_cursor, true, true) < TILE_COUNT;
    keep[c] := choice;
    if choice != KEEP_BOTH then
      send_release(c, choice = KEEP_FWD, choice = KEEP_BACK, false);
    end;
    interp_queue[interp_count] := c;
    interp_count := interp_count + 1;
    phase[c] := INTERP_WAIT;
    undefine search_context;
    undefine search_cursor;
  end;
end;

-- INTERPOLATOR

rule "interpolator takes an MB"
  isundefined(interp_context) & interp_count > 0
==>
var c : context_t;
begin
  c := interp_queue[0];
  assert phase[c] = INTERP_WAIT "interpolator handed a context that is not waiting";
  for i : 0..CONTEXT_COUNT-1 do
    if i + 1 < interp_count then interp_queue[i] := interp_queue[i+1]; else undefine interp_queue[i]; end;
  end;
  interp_count := interp_count - 1;
  phase[c] := INTERP;
  interp_context := c;
  interp_cursor := 0;
end;

rule "interpolator reads a tile"
  !isundefined(interp_context)
  & next_read(interp_context, interp_cursor, keeps(interp_context, BACK), keeps(interp_context, FWD)) < TILE_COUNT
  & filled[slot_of[interp_context][next_read(interp_context, interp_cursor,
                                              keeps(interp_context, BACK), keeps(interp_context, FWD))]]
==>
var t : tile_t;
begin
  t := next_read(interp_context, interp_cursor, keeps(interp_context, BACK), keeps(interp_context, FWD));
  read_tile(interp_context, t);
  interp_cursor := t + 1;
end;

rule "interpolator finishes"
  !isundefined(interp_context)
  & next_read(interp_context, interp_cursor, keeps(interp_context, BACK), keeps(interp_context, FWD)) = TILE_COUNT
==>
var c : context_t;
begin
  c := interp_context;
  send_release(c, true, true, true);
  phase[c] := FREE;
  undefine slot_of[c];
  undefine keep[c];
  undefine interp_context;
  undefine interp_cursor;
end;

-- RELEASE PORT

rule "tag store applies a release"
  release_count > 0
==>
var m : release_t;
begin
  m := release_queue[0];
  assert phase[m.context] = INTERP_WAIT | phase[m.context] = INTERP | phase[m.context] = FREE
    "release for a context already reused by a later MB";
  for s : slot_t do
    if valid[s] & ((kind_of(tag[s]) = BACK & m.back) | (kind_of(tag[s]) = FWD & m.fwd)) then
      lock[s][m.context] := false;
    end;
  end;

  -- The context goes back to the fetch only from here, after its last lock
  -- bit is cleared. Freeing it any earlier lets a later MB lock tiles that a
  -- late release then unlocks, or lets a field start run ahead of the release.
  if m.final then push_free(m.context); end;
  for i : 0..RELEASE_DEPTH-1 do
    if i + 1 < release_count then release_queue[i] := release_queue[i+1]; else undefine release_queue[i]; end;
  end;
  release_count := release_count - 1;
end;

rule "fetch takes a free context"
  free_count > 0
==>
var c : context_t;
begin
  c := free_queue[0];
  assert phase[c] = FREE "free message for a context in use";
  ready[c] := true;
  for i : 0..CONTEXT_COUNT-1 do
    if i + 1 < free_count then free_queue[i] := free_queue[i+1]; else undefine free_queue[i]; end;
  end;
  free_count := free_count - 1;
end;

-- PROPERTIES

invariant "no two valid entries hold one tile"
  forall a : slot_t do forall b : slot_t do
    (a != b & valid[a] & valid[b]) -> tag[a] != tag[b]
  end end;

invariant "a held tile stays in its slot and locked"
  forall c : context_t do forall t : tile_t do
    (!isundefined(slot_of[c][t]) & held[c][kind_of(t)])
      -> (valid[slot_of[c][t]] & tag[slot_of[c][t]] = t & lock[slot_of[c][t]][c])
  end end;

invariant "tracked slots are filling"
  forall i : 0..TRACKER_DEPTH-1 do
    i < tracker_count -> filling(tracker[i])
  end;

invariant "filling slots are tracked"
  forall s : slot_t do
    filling(s) -> exists i : 0..TRACKER_DEPTH-1 do i < tracker_count & tracker[i] = s end
  end;

invariant "a free context holds no lock"
  forall c : context_t do
    (phase[c] = FREE & !release_waiting(c)) -> forall s : slot_t do !lock[s][c] end
  end;

invariant "no beat without a burst"
  !beat_error;

cover "fetch waits for a victim"
  !isundefined(pending) & find_hit(pending) = SLOT_COUNT & find_victim() = SLOT_COUNT;

cover "fetch waits for tracker room"
  !isundefined(pending) & find_hit(pending) = SLOT_COUNT & find_victim() < SLOT_COUNT
  & tracker_count = TRACKER_DEPTH;

-- With every context free the fetch is between MBs, so this also proves
-- that a stalled lookup completes.
liveness "the pipeline drains"
  (forall c : context_t do phase[c] = FREE & ready[c] end) & tracker_count = 0 & release_count = 0;
