-- Cycle model of the window cache tile pipeline.
--
-- One rule is one clock cycle. Its parameters are the inputs of the cycle:
-- the position of a new lookup, whether memory returns a beat, and whether
-- the search stalls, reads or decides. The rule first decides every unit's
-- action from the registered state and then applies all writes, so nothing
-- a unit does in a cycle is seen by another unit before the next cycle.
-- That matches the plan, which states no bypass.
--
-- Sizes:
--   * 3 slots, 3 contexts, so the fetch, the search and the interpolator
--     can each hold an MB
--   * three kinds with 2 tile positions each, and one lookup per kind per
--     MB in the order backward, forward, current
--   * 2 lines of 2-beat bursts per tile and a tracker of 4 bursts
-- With 3 lookups per MB and 3 slots this is the smallest table that holds
-- one MB.
--
-- Checked in every cycle or state:
--   * beats land in the slot, line and beat of their burst
--   * each read checks every word of the tile against its address
--   * a lock bit is never set and cleared in the same cycle, and a victim
--     is never the slot that a beat is filling
--   * the ownership invariants of the message model and the sticky error bit
--   * one read port, so the search and the interpolator never read in the
--     same cycle
--   * every same-cycle collision below is reached (covers)
--   * from every state the fetch can again start an MB, and no state only
--     repeats itself
--
-- Progress at full size follows from the same argument as here. Once the
-- older MBs have released, the fetching MB holds at most 32 locks and every
-- filling entry completes because memory always answers, so at least 32 of
-- the 64 entries qualify as victims. A miss needs 4 of the 48 tracker
-- entries, and the tracker drains without help from any other unit. Both
-- models pass with exactly one MB worth of slots and deadlock with one slot
-- fewer.
--
-- Left out here:
--   * field start and field parity, which the message model covers
--   * larger tables. Four slots with three contexts did not finish within
--     five minutes.
--   * word-level reads. A read takes one cycle per tile once it is filled.
--   * interpolator stalls of its own. It waits only for fills and for the
--     read port, which the search keeps while it reads.
--   * gaps between MBs. The fetch starts an MB in the cycle after its
--     context is free.
--   * AR handshake stalls, since the bursts of a miss are requested in the
--     cycle of the miss
--   * core reset

const
  SLOT_COUNT     : 3;
  CONTEXT_COUNT  : 3;
  POSITION_COUNT : 2;   -- tile columns per kind
  LINES          : 2;   -- bursts per tile
  BEATS          : 2;   -- beats per burst
  TRACKER_DEPTH  : 4;
  BACK           : 0;
  FWD            : 1;
  CUR            : 2;
  KIND_COUNT     : 3;
  TILE_COUNT     : KIND_COUNT * POSITION_COUNT;
  WORD_COUNT     : TILE_COUNT * LINES * BEATS;

type
  slot_t        : 0..SLOT_COUNT-1;
  slot_option_t : 0..SLOT_COUNT;      -- SLOT_COUNT means none
  context_t     : 0..CONTEXT_COUNT-1;
  kind_t        : 0..KIND_COUNT-1;
  cursor_t      : 0..KIND_COUNT;
  position_t    : 0..POSITION_COUNT-1;
  tile_t        : 0..TILE_COUNT-1;    -- kind * POSITION_COUNT + position
  line_t        : 0..LINES-1;
  beat_t        : 0..BEATS-1;
  word_t        : 0..WORD_COUNT-1;    -- address of the word in the field
  phase_t       : enum { FREE, FETCH, SEARCH_WAIT, SEARCH, INTERP_WAIT, INTERP };
  keep_t        : enum { KEEP_BACK, KEEP_FWD, KEEP_BOTH };

  burst_t : record
    slot : slot_t;
    line : line_t;
  end;

  request_t : record
    tile : tile_t;
    line : line_t;
  end;

var
  -- TAG STORE AND BANKS
  valid      : array [slot_t] of boolean;
  filled     : array [slot_t] of boolean;
  tag        : array [slot_t] of tile_t;      -- undefined while invalid
  lock       : array [slot_t] of array [context_t] of boolean;
  bank       : array [slot_t] of array [line_t] of array [beat_t] of word_t;
  pointer    : slot_t;
  beat_error : boolean;

  -- BURST TRACKER
  tracker       : array [0..TRACKER_DEPTH-1] of burst_t;
  tracker_count : 0..TRACKER_DEPTH;
  fill_beat     : beat_t;

  -- MEMORY SIDE OF AXI
  requests      : array [0..TRACKER_DEPTH-1] of request_t;
  request_count : 0..TRACKER_DEPTH;
  memory_beat   : beat_t;

  -- FETCH
  fetch_context : context_t;                  -- undefined between MBs
  fetch_kind    : cursor_t;                   -- next kind to look up
  pending       : position_t;                 -- stalled lookup, retried
  next_context  : context_t;
  ready         : array [context_t] of boolean;

  -- CONTEXTS
  phase    : array [context_t] of phase_t;
  position : array [context_t] of array [kind_t] of position_t;
  slot_of  : array [context_t] of array [kind_t] of slot_t;
  held     : array [context_t] of array [kind_t] of boolean;
  keep     : array [context_t] of keep_t;

  -- READERS
  search_context : context_t;
  search_cursor  : cursor_t;
  search_next    : context_t;
  interp_context : context_t;
  interp_cursor  : cursor_t;
  interp_next    : context_t;

-- HELPERS

function tile_of(k : kind_t; p : position_t) : tile_t;
begin
  return k * POSITION_COUNT + p;
end;

function kind_of(t : tile_t) : kind_t;
begin
  return t / POSITION_COUNT;
end;

function word_of(t : tile_t; l : line_t; b : beat_t) : word_t;
begin
  return (t * LINES + l) * BEATS + b;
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

function keeps(c : context_t; k : kind_t) : boolean;
begin
  return k = CUR | keep[c] = KEEP_BOTH
         | (k = BACK & keep[c] = KEEP_BACK) | (k = FWD & keep[c] = KEEP_FWD);
end;

-- next kind the interpolator reads, KIND_COUNT when done
function interp_kind(c : context_t; cursor : cursor_t) : cursor_t;
begin
  for k : kind_t do
    if k >= cursor & keeps(c, k) then return k; end;
  end;
  return KIND_COUNT;
end;

function search_reads() : boolean;
begin
  return !isundefined(search_context) & search_cursor < KIND_COUNT
         & filled[slot_of[search_context][search_cursor]];
end;

function interp_reads() : boolean;
begin
  return !isundefined(interp_context)
         & interp_kind(interp_context, interp_cursor) < KIND_COUNT
         & filled[slot_of[interp_context][interp_kind(interp_context, interp_cursor)]];
end;

function fetch_looks_up() : boolean;
begin
  return !isundefined(fetch_context) & fetch_kind < KIND_COUNT;
end;

procedure read_tile(c : context_t; k : kind_t);
var s : slot_t;
    t : tile_t;
begin
  s := slot_of[c][k];
  t := tile_of(k, position[c][k]);
  assert held[c][k] "reader reads a kind its context released";
  assert lock[s][c] "reader holds no lock on its tile";
  assert filled[s] "reader reads a slot that is not filled";
  for l : line_t do
    for b : beat_t do
      assert !isundefined(bank[s][l][b]) & bank[s][l][b] = word_of(t, l, b)
        "reader got a word of another tile or line";
    end;
  end;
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
  beat_error := false;

  undefine tracker;
  tracker_count := 0;
  fill_beat := 0;
  undefine requests;
  request_count := 0;
  memory_beat := 0;

  undefine fetch_context;
  undefine fetch_kind;
  undefine pending;
  next_context := 0;
  for c : context_t do
    ready[c] := true;
    phase[c] := FREE;
    undefine position[c];
    undefine slot_of[c];
    for k : kind_t do held[c][k] := false; end;
    undefine keep[c];
  end;

  undefine search_context;
  undefine search_cursor;
  search_next := 0;
  undefine interp_context;
  undefine interp_cursor;
  interp_next := 0;
end;

-- CLOCK

-- fetch_choice: the tile position of a new lookup, otherwise 0. The fetch
--   starts an MB as soon as the next context is free.
-- search_choice: 0 stalls, 1 reads the next tile once it is filled, 2..4
--   decide and keep the backward, the forward or both references. The
--   search decides after its last read or while it waits for a fill, so a
--   reference can be released while its tiles are still filling.
ruleset fetch_choice : 0..POSITION_COUNT-1; beat : boolean; search_choice : 0..4 do
rule "clock"
  -- fetch inputs
  (fetch_choice = 0
   | (!isundefined(fetch_context) & fetch_kind < KIND_COUNT & isundefined(pending)))
  -- memory returns beats only for requested bursts
  & (!beat | request_count > 0)
  -- search inputs
  & (search_choice = 0
     | (search_choice = 1 & search_reads())
     | (search_choice >= 2 & !isundefined(search_context) & !search_reads()))
==>
var
  -- fill
  fill_slot    : slot_t;
  fill_line    : line_t;
  fill_last    : boolean;
  data         : word_t;
  -- lookup
  lookup_tile  : tile_t;
  hit          : slot_option_t;
  victim       : slot_option_t;
  stalled      : boolean;
  -- releases
  releasing    : array [slot_t] of array [context_t] of boolean;
  search_done  : boolean;
  interp_done  : boolean;
  released     : boolean;
  c            : context_t;
  k            : kind_t;
begin
  -- DECIDE FROM THE REGISTERED STATE

  undefine fill_slot;
  fill_last := false;
  if beat then
    data := word_of(requests[0].tile, requests[0].line, memory_beat);
    if tracker_count > 0 then
      fill_slot := tracker[0].slot;
      fill_line := tracker[0].line;
      fill_last := fill_beat = BEATS - 1 & fill_line = LINES - 1;
      assert filling(fill_slot) "beat for a slot that is not filling";
      assert data = word_of(tag[fill_slot], fill_line, fill_beat)
        "beat lands outside the slot, line or beat of its burst";
    end;
  end;

  undefine lookup_tile;
  hit := SLOT_COUNT;
  victim := SLOT_COUNT;
  stalled := false;
  if fetch_looks_up() then
    if isundefined(pending) then
      lookup_tile := tile_of(fetch_kind, fetch_choice);
    else
      lookup_tile := tile_of(fetch_kind, pending);
    end;
    hit := find_hit(lookup_tile);
    -- A miss also waits until the tracker has room for all bursts of the
    -- tile. Without this the tracker overflows once a few misses run ahead
    -- of the read data.
    if hit = SLOT_COUNT then
      victim := find_victim();
      stalled := victim = SLOT_COUNT | tracker_count + LINES > TRACKER_DEPTH;
      cover "fetch waits for tracker room" victim < SLOT_COUNT & stalled;
      if stalled then victim := SLOT_COUNT; end;
    end;
  end;

  for s : slot_t do
    for cc : context_t do releasing[s][cc] := false; end;
  end;
  search_done := search_choice >= 2;
  cover "search decides while a tile is filling" search_done & search_cursor < KIND_COUNT;
  if search_done then
    c := search_context;
    for s : slot_t do
      if valid[s] & lock[s][c]
         & ((kind_of(tag[s]) = FWD & search_choice = 2) | (kind_of(tag[s]) = BACK & search_choice = 3)) then
        releasing[s][c] := true;
      end;
    end;
  end;
  interp_done := !isundefined(interp_context)
                 & interp_kind(interp_context, interp_cursor) = KIND_COUNT;
  if interp_done then
    c := interp_context;
    for s : slot_t do
      if lock[s][c] then releasing[s][c] := true; end;
    end;
  end;
  released := exists s : slot_t do exists cc : context_t do releasing[s][cc] end end;

  -- SAME-CYCLE COLLISIONS

  cover "hit on an entry whose last beat lands" hit < SLOT_COUNT & fill_last & hit = fill_slot;
  cover "hit on an entry released by another context"
    hit < SLOT_COUNT & exists cc : context_t do releasing[hit][cc] end;
  cover "victim chosen while a release is applied" victim < SLOT_COUNT & released;
  cover "stall while a release frees an entry"
    stalled & exists s : slot_t do
      !filling(s) & locked(s) & forall cc : context_t do lock[s][cc] -> releasing[s][cc] end
    end;
  cover "victim search wraps" victim < pointer;
  cover "search and interpolator release together" search_done & search_choice < 4 & interp_done;
  cover "fetch waits for a victim" stalled & find_victim() = SLOT_COUNT;

  if fetch_looks_up() then
    assert !(hit < SLOT_COUNT & releasing[hit][fetch_context])
      "lock bit set and cleared in one cycle";
  end;
  assert !(victim < SLOT_COUNT & !isundefined(fill_slot) & victim = fill_slot)
    "victim is being filled";

  -- FILL

  if beat then
    if tracker_count = 0 then
      beat_error := true;
    else
      bank[fill_slot][fill_line][fill_beat] := data;
      if fill_beat = BEATS - 1 then
        for i : 0..TRACKER_DEPTH-1 do
          if i + 1 < tracker_count then tracker[i] := tracker[i+1]; else undefine tracker[i]; end;
        end;
        tracker_count := tracker_count - 1;
        fill_beat := 0;
      else
        fill_beat := fill_beat + 1;
      end;
      if fill_last then filled[fill_slot] := true; end;
    end;

    if memory_beat = BEATS - 1 then
      for i : 0..TRACKER_DEPTH-1 do
        if i + 1 < request_count then requests[i] := requests[i+1]; else undefine requests[i]; end;
      end;
      request_count := request_count - 1;
      memory_beat := 0;
    else
      memory_beat := memory_beat + 1;
    end;
  end;

  -- RELEASES

  for s : slot_t do
    for cc : context_t do
      if releasing[s][cc] then lock[s][cc] := false; end;
    end;
  end;

  -- LOOKUP

  if fetch_looks_up() then
    c := fetch_context;
    if hit < SLOT_COUNT then
      lock[hit][c] := true;
    elsif !stalled then
      tag[victim] := lookup_tile;
      valid[victim] := true;
      filled[victim] := false;
      undefine bank[victim];
      lock[victim][c] := true;
      pointer := (victim + 1) % SLOT_COUNT;
      for l : line_t do
        assert tracker_count < TRACKER_DEPTH "burst tracker overflow";
        tracker[tracker_count].slot := victim;
        tracker[tracker_count].line := l;
        tracker_count := tracker_count + 1;
        requests[request_count].tile := lookup_tile;
        requests[request_count].line := l;
        request_count := request_count + 1;
      end;
    end;

    if stalled then
      pending := lookup_tile % POSITION_COUNT;
    else
      position[c][fetch_kind] := lookup_tile % POSITION_COUNT;
      if hit < SLOT_COUNT then slot_of[c][fetch_kind] := hit; else slot_of[c][fetch_kind] := victim; end;
      undefine pending;
      fetch_kind := fetch_kind + 1;
    end;

  elsif !isundefined(fetch_context) then
    phase[fetch_context] := SEARCH_WAIT;
    undefine fetch_context;
    undefine fetch_kind;

  elsif ready[next_context] then
    c := next_context;
    fetch_context := c;
    fetch_kind := 0;
    ready[c] := false;
    phase[c] := FETCH;
    for kk : kind_t do held[c][kk] := true; end;
    next_context := (c + 1) % CONTEXT_COUNT;
  end;

  -- SEARCH

  if isundefined(search_context) then
    if phase[search_next] = SEARCH_WAIT then
      search_context := search_next;
      search_cursor := 0;
      phase[search_next] := SEARCH;
      search_next := (search_next + 1) % CONTEXT_COUNT;
    end;
  elsif search_done then
    c := search_context;
    if search_choice = 2 then
      keep[c] := KEEP_BACK;
      held[c][FWD] := false;
    elsif search_choice = 3 then
      keep[c] := KEEP_FWD;
      held[c][BACK] := false;
    else
      keep[c] := KEEP_BOTH;
    end;
    phase[c] := INTERP_WAIT;
    undefine search_context;
    undefine search_cursor;
  elsif search_choice = 1 then
    read_tile(search_context, search_cursor);
    search_cursor := search_cursor + 1;
  end;

  -- INTERPOLATOR

  if isundefined(interp_context) then
    if phase[interp_next] = INTERP_WAIT then
      interp_context := interp_next;
      interp_cursor := 0;
      phase[interp_next] := INTERP;
      interp_next := (interp_next + 1) % CONTEXT_COUNT;
    end;
  elsif interp_done then
    c := interp_context;
    -- The fetch sees the context free in the next cycle, when its lock bits
    -- are already clear.
    ready[c] := true;
    phase[c] := FREE;
    for kk : kind_t do held[c][kk] := false; end;
    undefine position[c];
    undefine slot_of[c];
    undefine keep[c];
    undefine interp_context;
    undefine interp_cursor;
  elsif interp_reads() then
    -- one read port, and a reading search keeps it
    if search_choice = 1 & search_reads() then
      cover "interpolator waits for the read port" true;
    else
      k := interp_kind(interp_context, interp_cursor);
      read_tile(interp_context, k);
      interp_cursor := k + 1;
    end;
  end;
end;
end;

-- PROPERTIES

invariant "no two valid entries hold one tile"
  forall a : slot_t do forall b : slot_t do
    (a != b & valid[a] & valid[b]) -> tag[a] != tag[b]
  end end;

invariant "a held tile stays in its slot and locked"
  forall c : context_t do forall k : kind_t do
    (held[c][k] & !isundefined(slot_of[c][k]))
      -> (valid[slot_of[c][k]] & tag[slot_of[c][k]] = tile_of(k, position[c][k])
          & lock[slot_of[c][k]][c])
  end end;

invariant "tracked slots are filling"
  forall i : 0..TRACKER_DEPTH-1 do
    i < tracker_count -> filling(tracker[i].slot)
  end;

invariant "filling slots are tracked"
  forall s : slot_t do
    filling(s) -> exists i : 0..TRACKER_DEPTH-1 do i < tracker_count & tracker[i].slot = s end
  end;

invariant "a free context holds no lock"
  forall c : context_t do
    phase[c] = FREE -> forall s : slot_t do !lock[s][c] end
  end;

invariant "no beat without a burst"
  !beat_error;

-- Implies that every stalled lookup completes and the oldest MB in flight
-- gives its context back.
liveness "the fetch can start another MB"
  isundefined(fetch_context) & ready[next_context];
