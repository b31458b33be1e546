const
  NUM_GROUPS : 2;
  GROUP_TILES : 2;
  NUM_TILES : 3;          -- one row of tiles, tile x in group x % 2 at local tile x / 2
  BUDGET : 1;             -- primary list entries (16 in the design)
  SUBBIN_BUDGET : 2;      -- sub-bin entries (16 in the design)
  NUM_SLOTS : 1;
  HOLD_DEPTH : 3;
  IN_FLIGHT : 1;          -- beats between the stepper and a group, also the credit allowance
  NUM_PRIMS : 3;
  NUM_PASSES : 2;

  -- Broken rules, one at a time, to see each check fail
  --   1 drain_clear of a flush drain also clears pass_end_reached
  --   2 a flush drain lifts the end-of-pass input stall
  --   3 a granted flush lets setup and the stepper run dry before the drain
  --   4 no tile match: a primary append passes entries of its tile held in the queue
  --   5 the head leaves only for a split tile
  MUTANT : 0;

type
  group_t : 0..NUM_GROUPS-1;
  tile_t : 0..NUM_TILES-1;
  local_t : 0..GROUP_TILES-1;
  prim_t : 0..NUM_PRIMS-1;
  pass_t : 0..NUM_PASSES;
  quadrant_t : 0..1;
  mask_t : 1..3;          -- bit q set when the clipped box overlaps quadrant q
  slot_t : 0..NUM_SLOTS-1;
  mode_t : enum { PRIMARY, SPLIT_PENDING, SPLIT };
  beat_kind_t : enum { APPEND, PASS_END };

  entry_t : record
    prim : prim_t;
    mask : mask_t;
  end;

  beat_t : record
    kind : beat_kind_t;
    tile : local_t;
    entry : entry_t;
  end;

  tile_state_t : record
    mode : mode_t;
    count : 0..BUDGET;
    slot : slot_t;
  end;

  subbin_t : record
    count : 0..SUBBIN_BUDGET;
    entries : array [0..SUBBIN_BUDGET-1] of entry_t;
  end;

  pool_slot_t : record
    owned : boolean;
    owner : local_t;
  end;

  group_state_t : record
    queue_count : 0..HOLD_DEPTH;
    pending : array [0..NUM_SLOTS-1] of local_t;   -- split requests, oldest first
    pending_count : 0..NUM_SLOTS;
    split_busy : boolean;
    split_tile : local_t;
    pass_end_reached : boolean;
    wire_count : 0..IN_FLIGHT;
  end;

  primitive_t : record
    prim : prim_t;
    culled : boolean;
    tx0 : tile_t;
    tx1 : tile_t;
    first_mask : mask_t;  -- mask in tile tx0, or in the only tile
    last_mask : mask_t;   -- mask in tile tx1
    pass_end : boolean;
  end;

var
  groups : array [group_t] of group_state_t;
  tiles : array [group_t] of array [local_t] of tile_state_t;
  lists : array [group_t] of array [local_t] of array [0..BUDGET-1] of entry_t;
  pool : array [group_t] of array [slot_t] of pool_slot_t;
  subbins : array [group_t] of array [slot_t] of array [quadrant_t] of subbin_t;
  queue : array [group_t] of array [0..HOLD_DEPTH-1] of beat_t;
  wire : array [group_t] of array [0..IN_FLIGHT-1] of beat_t;
  setup_valid : boolean;
  setup : primitive_t;
  stepper_valid : boolean;
  stepper : primitive_t;
  window : tile_t;
  token_due : boolean;
  next_prim : 0..NUM_PRIMS;
  source_pass : pass_t;
  pass_stall : boolean;
  flush_granted : boolean;

  -- scoreboard
  drain_pass : pass_t;
  expected : array [tile_t] of array [prim_t] of 0..3;
  drained : array [tile_t] of array [prim_t] of boolean;
  prim_pass : array [prim_t] of pass_t;

-- FUNCTIONS

function group_of(x : tile_t) : group_t;
begin
  return x % 2;
end;

function local_of(x : tile_t) : local_t;
begin
  return x / 2;
end;

function has_quadrant(m : 0..3; q : quadrant_t) : boolean;
begin
  if q = 0 then
    return m % 2 = 1;
  else
    return m / 2 = 1;
  endif;
end;

function mask_in_tile(p : primitive_t; x : tile_t) : mask_t;
begin
  if p.tx0 = p.tx1 then
    return p.first_mask;
  elsif x = p.tx0 then
    return p.first_mask;
  elsif x = p.tx1 then
    return p.last_mask;
  else
    return 3;
  endif;
end;

function free_slot_exists(g : group_t) : boolean;
begin
  return exists s : slot_t do !pool[g][s].owned end;
end;

function queued_for(g : group_t; l : local_t) : boolean;
begin
  for i := 0 to HOLD_DEPTH - 1 do
    if i < groups[g].queue_count then
      if queue[g][i].kind = APPEND & queue[g][i].tile = l then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function subbin_room(g : group_t; l : local_t; m : mask_t) : boolean;
var s : slot_t;
begin
  s := tiles[g][l].slot;
  for q : quadrant_t do
    if has_quadrant(m, q) & subbins[g][s][q].count = SUBBIN_BUDGET then
      return false;
    endif;
  end;
  return true;
end;

function head_blocked(g : group_t) : boolean;
var l : local_t;
begin
  if groups[g].queue_count = 0 then
    return false;
  endif;
  if queue[g][0].kind = PASS_END then
    return false;
  endif;
  l := queue[g][0].tile;
  switch tiles[g][l].mode
  case SPLIT:
    return !subbin_room(g, l, queue[g][0].entry.mask);
  case PRIMARY:
    return tiles[g][l].count = BUDGET & !free_slot_exists(g);
  else
    return false;
  endswitch;
end;

function settled(g : group_t) : boolean;
begin
  return !groups[g].split_busy
       & groups[g].pending_count = 0
       & (groups[g].queue_count = 0 | head_blocked(g));
end;

function flush_req() : boolean;
begin
  return !flush_granted & exists g : group_t do head_blocked(g) end;
end;

function credit_ok() : boolean;
begin
  return forall g : group_t do
           groups[g].wire_count < IN_FLIGHT
         & HOLD_DEPTH - groups[g].queue_count > IN_FLIGHT
         end;
end;

function frozen() : boolean;
begin
  return flush_granted & MUTANT != 3;
end;

-- GROUP ACTIONS

procedure push_queue(g : group_t; b : beat_t);
begin
  if groups[g].queue_count = HOLD_DEPTH then
    error "hold queue overflow: append dropped";
  endif;
  queue[g][groups[g].queue_count] := b;
  groups[g].queue_count := groups[g].queue_count + 1;
end;

procedure pop_queue(g : group_t);
begin
  for i : 0..HOLD_DEPTH - 1 do
    if i + 1 < groups[g].queue_count then
      queue[g][i] := queue[g][i + 1];
    endif;
  end;
  groups[g].queue_count := groups[g].queue_count - 1;
  undefine queue[g][groups[g].queue_count];
end;

procedure start_split(g : group_t; l : local_t);
var s : slot_t;
begin
  if tiles[g][l].mode != PRIMARY then
    error "split start for a tile not in primary mode";
  endif;
  for candidate : slot_t do
    if !pool[g][candidate].owned then
      s := candidate;
    endif;
  end;
  pool[g][s].owned := true;
  pool[g][s].owner := l;
  tiles[g][l].mode := SPLIT_PENDING;
  tiles[g][l].slot := s;
  groups[g].pending[groups[g].pending_count] := l;
  groups[g].pending_count := groups[g].pending_count + 1;
end;

procedure write_list(g : group_t; l : local_t; e : entry_t);
begin
  lists[g][l][tiles[g][l].count] := e;
  tiles[g][l].count := tiles[g][l].count + 1;
end;

procedure write_subbins(g : group_t; l : local_t; e : entry_t);
var s : slot_t;
begin
  s := tiles[g][l].slot;
  for q : quadrant_t do
    if has_quadrant(e.mask, q) then
      if subbins[g][s][q].count = SUBBIN_BUDGET then
        error "sub-bin write past its budget";
      endif;
      subbins[g][s][q].entries[subbins[g][s][q].count] := e;
      subbins[g][s][q].count := subbins[g][s][q].count + 1;
    endif;
  end;
end;

-- Count update for a primary tile. Returns true when the entry was written.
function count_update(g : group_t; l : local_t; e : entry_t) : boolean;
begin
  if tiles[g][l].count < BUDGET then
    write_list(g, l, e);
    return true;
  endif;
  if free_slot_exists(g) then
    start_split(g, l);
  endif;
  return false;
end;

procedure land_beat(g : group_t; b : beat_t);
var written : boolean;
begin
  if b.kind = PASS_END then
    if groups[g].pass_end_reached then
      error "pass-end token while the previous one is still reached";
    endif;
    if groups[g].queue_count = 0 then
      groups[g].pass_end_reached := true;
    else
      push_queue(g, b);
    endif;
    return;
  endif;

  written := false;
  if tiles[g][b.tile].mode = PRIMARY & (MUTANT = 4 | !queued_for(g, b.tile)) then
    written := count_update(g, b.tile, b.entry);
  endif;
  if !written then
    push_queue(g, b);
  endif;
end;

-- DRAIN

procedure check_tile(x : tile_t);
var
  g : group_t;
  l : local_t;
  s : slot_t;
  seen : array [prim_t] of 0..3;
  previous : prim_t;
  p : prim_t;
begin
  g := group_of(x);
  l := local_of(x);
  for i : prim_t do
    seen[i] := 0;
  end;

  switch tiles[g][l].mode
  case PRIMARY:
    for e := 0 to BUDGET - 1 do
      if e < tiles[g][l].count then
        p := lists[g][l][e].prim;
        if e > 0 & p <= previous then
          error "primary list out of order";
        endif;
        if seen[p] != 0 then
          error "entry twice in a primary list";
        endif;
        if lists[g][l][e].mask != expected[x][p] then
          error "record changed on its way to the list";
        endif;
        seen[p] := expected[x][p];
        previous := p;
      endif;
    end;
  case SPLIT:
    s := tiles[g][l].slot;
    for q : quadrant_t do
      for e := 0 to SUBBIN_BUDGET - 1 do
        if e < subbins[g][s][q].count then
          p := subbins[g][s][q].entries[e].prim;
          if e > 0 & p <= previous then
            error "sub-bin out of order";
          endif;
          if has_quadrant(seen[p], q) then
            error "entry twice in a sub-bin";
          endif;
          if subbins[g][s][q].entries[e].mask != expected[x][p] then
            error "record changed on its way to the sub-bin";
          endif;
          seen[p] := seen[p] + (q + 1);
          previous := p;
        endif;
      end;
    end;
  else
    error "drain reached a split-pending tile";
  endswitch;

  for i : prim_t do
    if seen[i] != 0 then
      if expected[x][i] = 0 then
        error "drained an entry that was never appended";
      endif;
      if seen[i] != expected[x][i] then
        error "split tile lost a quadrant copy";
      endif;
      if drained[x][i] then
        error "entry drained twice";
      endif;
      if prim_pass[i] != drain_pass then
        error "entry drained in the wrong pass";
      endif;
      for j : prim_t do
        if j > i & drained[x][j] then
          error "later primitive drained before an earlier one";
        endif;
      end;
    endif;
  end;
  for i : prim_t do
    if seen[i] != 0 then
      drained[x][i] := true;
    endif;
  end;
end;

procedure drain_clear(flush : boolean);
begin
  for g : group_t do
    for l : local_t do
      tiles[g][l].mode := PRIMARY;
      tiles[g][l].count := 0;
      undefine lists[g][l];
      undefine tiles[g][l].slot;
    end;
    for s : slot_t do
      pool[g][s].owned := false;
      undefine pool[g][s].owner;
      for q : quadrant_t do
        subbins[g][s][q].count := 0;
        undefine subbins[g][s][q].entries;
      end;
    end;
    if !flush | MUTANT = 1 then
      groups[g].pass_end_reached := false;
    endif;
  end;
end;

procedure run_drain(flush : boolean);
begin
  for g : group_t do
    if groups[g].wire_count != 0 then
      error "beat in flight when the drain starts";
    endif;
    if !settled(g) then
      error "drain started with a group not settled";
    endif;
  end;
  if !flush & (setup_valid | stepper_valid) then
    error "end-of-pass drain with a primitive still in setup or the stepper";
  endif;

  for x : tile_t do
    check_tile(x);
  end;

  drain_clear(flush);

  if flush then
    flush_granted := false;
    if MUTANT = 2 then
      pass_stall := false;
    endif;
  else
    for x : tile_t do
      for i : prim_t do
        if !isundefined(prim_pass[i]) then
          if prim_pass[i] = drain_pass & expected[x][i] != 0 & !drained[x][i] then
            error "entry lost: not drained by the end of its pass";
          endif;
        endif;
      end;
    end;
    for i : prim_t do
      if !isundefined(prim_pass[i]) then
        if prim_pass[i] = drain_pass then
          for x : tile_t do
            expected[x][i] := 0;
            drained[x][i] := false;
          end;
          undefine prim_pass[i];
        endif;
      endif;
    end;
    drain_pass := drain_pass + 1;
    pass_stall := false;
    flush_granted := false;
  endif;
end;

-- INPUT, SETUP AND STEPPER

-- Footprints offered: one tile with any quadrant mask (group 1 tile whole only),
-- a run of tiles overlapping both halves of each, or culled (end of pass only).
const
  NUM_FOOTPRINTS : 11;

function footprint(f : 0..NUM_FOOTPRINTS-1) : primitive_t;
var p : primitive_t;
begin
  p.culled := false;
  p.last_mask := 3;
  if f < 3 then
    p.tx0 := 0;
    p.tx1 := 0;
    p.first_mask := f + 1;
  elsif f = 3 then
    p.tx0 := 1;
    p.tx1 := 1;
    p.first_mask := 3;
  elsif f < 7 then
    p.tx0 := 2;
    p.tx1 := 2;
    p.first_mask := f - 3;
  elsif f < 10 then
    p.tx0 := (f = 9) ? 1 : 0;
    p.tx1 := (f = 7) ? 1 : 2;
    p.first_mask := 3;
  else
    p.culled := true;
    p.tx0 := 0;
    p.tx1 := 0;
    p.first_mask := 3;
  endif;
  return p;
end;

ruleset f : 0..NUM_FOOTPRINTS-1; pass_end : boolean do
  rule "input accepts a primitive"
    next_prim < NUM_PRIMS & !setup_valid & !pass_stall & !flush_granted
    & (f = NUM_FOOTPRINTS - 1 -> pass_end)
    & (next_prim = NUM_PRIMS - 1 -> pass_end)
    & (pass_end -> (source_pass < NUM_PASSES - 1 | next_prim = NUM_PRIMS - 1))
  ==>
  begin
    setup := footprint(f);
    setup.prim := next_prim;
    setup.pass_end := pass_end;
    setup_valid := true;

    if !setup.culled then
      for x : tile_t do
        if x >= setup.tx0 & x <= setup.tx1 then
          expected[x][next_prim] := mask_in_tile(setup, x);
        endif;
      end;
    endif;
    prim_pass[next_prim] := source_pass;

    next_prim := next_prim + 1;
    if pass_end then
      source_pass := source_pass + 1;
      pass_stall := true;
    endif;
  end;
end;

rule "setup hands over to the stepper"
  setup_valid & !stepper_valid & !frozen()
==>
begin
  if !setup.culled | setup.pass_end then
    stepper := setup;
    stepper_valid := true;
    window := setup.tx0;
    token_due := setup.culled;
  endif;
  setup_valid := false;
  undefine setup;
end;

rule "stepper issues a window"
  stepper_valid & !token_due & !frozen() & credit_ok()
==>
var b : beat_t;
begin
  for x : tile_t do
    if x >= window & x <= window + 1 & x >= stepper.tx0 & x <= stepper.tx1 then
      b.kind := APPEND;
      b.tile := local_of(x);
      b.entry.prim := stepper.prim;
      b.entry.mask := mask_in_tile(stepper, x);
      wire[group_of(x)][groups[group_of(x)].wire_count] := b;
      groups[group_of(x)].wire_count := groups[group_of(x)].wire_count + 1;
    endif;
  end;

  if window + 2 > stepper.tx1 then
    undefine window;
    if stepper.pass_end then
      token_due := true;
    else
      stepper_valid := false;
      undefine stepper;
      undefine token_due;
    endif;
  else
    window := window + 2;
  endif;
end;

rule "stepper issues the pass-end token"
  stepper_valid & token_due & !frozen() & credit_ok()
==>
var b : beat_t;
begin
  b.kind := PASS_END;
  for g : group_t do
    wire[g][groups[g].wire_count] := b;
    groups[g].wire_count := groups[g].wire_count + 1;
  end;
  stepper_valid := false;
  undefine stepper;
  undefine token_due;
  undefine window;
end;

-- GROUPS

ruleset g : group_t do
  rule "beat lands at the group"
    groups[g].wire_count > 0
  ==>
  var b : beat_t;
  begin
    b := wire[g][0];
    for i : 0..IN_FLIGHT - 1 do
      if i + 1 < groups[g].wire_count then
        wire[g][i] := wire[g][i + 1];
      endif;
    end;
    groups[g].wire_count := groups[g].wire_count - 1;
    undefine wire[g][groups[g].wire_count];
    land_beat(g, b);
  end;

  rule "split engine takes the oldest pending tile"
    !groups[g].split_busy & groups[g].pending_count > 0
  ==>
  var l : local_t;
  begin
    l := groups[g].pending[0];
    if tiles[g][l].mode != SPLIT_PENDING then
      error "split start for a tile not split pending";
    endif;
    for i : 0..NUM_SLOTS - 1 do
      if i + 1 < groups[g].pending_count then
        groups[g].pending[i] := groups[g].pending[i + 1];
      endif;
    end;
    groups[g].pending_count := groups[g].pending_count - 1;
    undefine groups[g].pending[groups[g].pending_count];
    groups[g].split_busy := true;
    groups[g].split_tile := l;
  end;

  rule "split engine reports split done"
    groups[g].split_busy
  ==>
  var l : local_t;
  begin
    l := groups[g].split_tile;
    if tiles[g][l].mode != SPLIT_PENDING then
      error "split done for a tile not split pending";
    endif;
    for e := 0 to BUDGET - 1 do
      if e < tiles[g][l].count then
        write_subbins(g, l, lists[g][l][e]);
      endif;
    end;
    tiles[g][l].mode := SPLIT;
    undefine tiles[g][l].count;
    undefine lists[g][l];
    groups[g].split_busy := false;
    undefine groups[g].split_tile;
  end;

  rule "hold queue releases its head"
    groups[g].queue_count > 0 & !head_blocked(g)
    & !(queue[g][0].kind = APPEND
        & tiles[g][queue[g][0].tile].mode = SPLIT_PENDING)
    & !(MUTANT = 5 & queue[g][0].kind = APPEND
        & tiles[g][queue[g][0].tile].mode = PRIMARY)
  ==>
  var
    b : beat_t;
    written : boolean;
  begin
    b := queue[g][0];
    if b.kind = PASS_END then
      if groups[g].pass_end_reached then
        error "pass-end token leaves while the previous one is still reached";
      endif;
      groups[g].pass_end_reached := true;
      pop_queue(g);
    elsif tiles[g][b.tile].mode = SPLIT then
      write_subbins(g, b.tile, b.entry);
      pop_queue(g);
    else
      written := count_update(g, b.tile, b.entry);
      if written then
        pop_queue(g);
      endif;
    endif;
  end;
end;

-- DRAIN CONTROL

rule "command processor writes FLUSH"
  flush_req()
==>
begin
  flush_granted := true;
end;

rule "flush drain"
  flush_granted
  & (forall g : group_t do groups[g].wire_count = 0 & settled(g) end)
  & (MUTANT != 3 | (!setup_valid & !stepper_valid))
==>
begin
  run_drain(true);
end;

rule "end-of-pass drain"
  forall g : group_t do groups[g].pass_end_reached & settled(g) end
==>
begin
  run_drain(false);
end;

-- START

startstate
begin
  for g : group_t do
    for l : local_t do
      tiles[g][l].mode := PRIMARY;
      tiles[g][l].count := 0;
      undefine lists[g][l];
      undefine tiles[g][l].slot;
    end;
    for s : slot_t do
      pool[g][s].owned := false;
      undefine pool[g][s].owner;
      for q : quadrant_t do
        subbins[g][s][q].count := 0;
        undefine subbins[g][s][q].entries;
      end;
    end;
    undefine queue[g];
    groups[g].queue_count := 0;
    undefine groups[g].pending;
    groups[g].pending_count := 0;
    groups[g].split_busy := false;
    undefine groups[g].split_tile;
    groups[g].pass_end_reached := false;
    undefine wire[g];
    groups[g].wire_count := 0;
  end;
  setup_valid := false;
  undefine setup;
  stepper_valid := false;
  undefine stepper;
  undefine window;
  undefine token_due;
  next_prim := 0;
  source_pass := 0;
  pass_stall := false;
  flush_granted := false;
  drain_pass := 0;
  for x : tile_t do
    for i : prim_t do
      expected[x][i] := 0;
      drained[x][i] := false;
    end;
  end;
  undefine prim_pass;
end;

-- PROPERTIES

invariant "a pool slot has at most one owner"
  forall g : group_t do
    forall s : slot_t do
      forall a : local_t do
        forall b : local_t do
          (a != b & tiles[g][a].mode != PRIMARY & tiles[g][b].mode != PRIMARY)
          -> tiles[g][a].slot != tiles[g][b].slot
        end
      end
    end
  end;

invariant "an owned slot belongs to a split tile"
  forall g : group_t do
    forall s : slot_t do
      pool[g][s].owned
      -> (tiles[g][pool[g][s].owner].mode != PRIMARY
          & tiles[g][pool[g][s].owner].slot = s)
    end
  end;

invariant "a split tile owns its slot"
  forall g : group_t do
    forall l : local_t do
      tiles[g][l].mode != PRIMARY
      -> (pool[g][tiles[g][l].slot].owned
          & pool[g][tiles[g][l].slot].owner = l)
    end
  end;

liveness "every pass is binned and drained"
  next_prim = NUM_PRIMS & !setup_valid & !stepper_valid & !pass_stall
  & forall g : group_t do
      groups[g].wire_count = 0 & groups[g].queue_count = 0
      & !groups[g].split_busy & groups[g].pending_count = 0
    end;

-- COVERAGE

cover "a tile completes its split"
  exists g : group_t do exists l : local_t do tiles[g][l].mode = SPLIT end end;

cover "sub-bin full at the head"
  exists g : group_t do
    head_blocked(g) & tiles[g][queue[g][0].tile].mode = SPLIT
  end;

cover "pool full at the head"
  exists g : group_t do
    head_blocked(g) & tiles[g][queue[g][0].tile].mode = PRIMARY
  end;

cover "pass-end token held behind a blocked head"
  exists g : group_t do
    head_blocked(g) & queue[g][groups[g].queue_count - 1].kind = PASS_END
  end;

cover "flush granted with windows frozen in the stepper"
  flush_granted & stepper_valid & !token_due;

cover "stepper stopped by credit"
  stepper_valid & !credit_ok() & exists g : group_t do head_blocked(g) end;

cover "one group reached its pass end while another is blocked"
  exists g : group_t do
    groups[g].pass_end_reached & exists h : group_t do head_blocked(h) end
  end;
