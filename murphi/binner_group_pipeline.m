const
  GROUP_TILES : 2;
  BUDGET : 2;             -- entries per primary list (16 in the design)
  SUBBIN_BUDGET : 2;      -- entries per sub-bin (16 in the design)
  NUM_SLOTS : 1;
  HOLD_DEPTH : 4;
  HOLD_ALLOWANCE : 3;
  NUM_BEATS : 4;          -- appends offered by the stepper
  ALL_SHAPES : 1;         -- 0: appends overlap quadrant 0, or quadrants 2 and 3

  -- Broken rules, one at a time, to see each check fail
  --   1 credit allowance of 2
  --   2 split reads take the list bank ahead of an append write
  --   3 sub-bin room checked per half of a four-quadrant write
  --   4 a bypassing append ignores a split-engine write in the same cycle
  MUTANT : 0;

type
  local_t : 0..GROUP_TILES-1;
  beat_id_t : 0..NUM_BEATS-1;
  slot_t : 0..NUM_SLOTS-1;
  quadrant_t : 0..3;
  bank_t : 0..1;
  entry_index_t : 0..BUDGET-1;
  subbin_index_t : 0..SUBBIN_BUDGET-1;
  mode_t : enum { PRIMARY, SPLIT_PENDING, SPLIT };
  shape_t : enum { Q0, TOP, BOTTOM, WHOLE };   -- quadrants {0}, {0,1}, {2,3}, {0,1,2,3}
  beat_kind_t : enum { APPEND, PASS_END };
  half_t : 0..1;

  beat_t : record
    kind : beat_kind_t;
    tile : local_t;
    id : beat_id_t;
  end;

  -- one request in a stage of the SRAM path, per bank
  list_op_t : record
    write : boolean;      -- false: split-engine read
    tile : local_t;
    index : entry_index_t;
    id : beat_id_t;
  end;

  pool_op_t : record
    slot : slot_t;
    quadrant : quadrant_t;
    index : subbin_index_t;
    id : beat_id_t;
  end;

  path_stage_t : record
    list : array [bank_t] of list_op_t;
    list_valid : array [bank_t] of boolean;
    pool : array [bank_t] of pool_op_t;
    pool_valid : array [bank_t] of boolean;
  end;

var
  -- stepper side
  beats_offered : 0..NUM_BEATS;
  token_offered : boolean;
  frozen : boolean;
  stepper_reg : beat_t;
  stepper_valid : boolean;
  broadcast_reg : beat_t;
  broadcast_valid : boolean;
  credit_free : 0..HOLD_DEPTH;

  -- count table and pool allocator
  mode : array [local_t] of mode_t;
  count : array [local_t] of 0..BUDGET;
  slot : array [local_t] of slot_t;
  slot_owned : array [slot_t] of boolean;
  subbin_count : array [slot_t] of array [quadrant_t] of 0..SUBBIN_BUDGET;

  -- SRAM contents
  list_ram : array [local_t] of array [entry_index_t] of beat_id_t;
  pool_ram : array [slot_t] of array [quadrant_t] of array [subbin_index_t] of beat_id_t;

  -- SRAM path: address register, then SRAM input register
  address_stage : path_stage_t;
  input_stage : path_stage_t;

  -- hold queue
  queue : array [0..HOLD_DEPTH-1] of beat_t;
  queue_count : 0..HOLD_DEPTH;
  head_half_done : boolean;

  -- split engine
  pending : array [0..NUM_SLOTS-1] of local_t;
  pending_count : 0..NUM_SLOTS;
  split_busy : boolean;
  split_tile : local_t;
  split_next : 0..BUDGET;
  split_waiting : boolean;       -- read issued, data not back
  read_data_valid : boolean;     -- SRAM output register
  read_data : beat_id_t;
  split_data_valid : boolean;
  split_data : beat_id_t;
  split_half_done : boolean;

  -- status
  token_left : boolean;
  pass_end_reached : boolean;
  settled_reg : boolean;
  flush_cause_reg : boolean;
  flush_granted : boolean;

  -- scoreboard
  beat_tile : array [beat_id_t] of local_t;
  beat_shape : array [beat_id_t] of shape_t;
  drained : array [beat_id_t] of boolean;
  last_drained : array [local_t] of beat_id_t;

-- FUNCTIONS

function in_shape(s : shape_t; q : quadrant_t) : boolean;
begin
  switch s
  case Q0: return q = 0;
  case TOP: return q <= 1;
  case BOTTOM: return q >= 2;
  else return true;
  endswitch;
end;

-- A four-quadrant entry is written in two cycles, q0 and q1 first, then q2 and q3.
function in_half(s : shape_t; q : quadrant_t; h : half_t) : boolean;
begin
  return in_shape(s, q) & (s != WHOLE | q / 2 = h);
end;

function pool_bank(q : quadrant_t) : bank_t;
begin
  if q = 0 | q = 3 then
    return 0;
  else
    return 1;
  endif;
end;

function queued_for(t : local_t) : boolean;
begin
  for i : 0..HOLD_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = APPEND & queue[i].tile = t then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function free_slot_exists() : boolean;
begin
  return exists s : slot_t do !slot_owned[s] end;
end;

function subbin_room(t : local_t; s : shape_t; h : half_t; whole : boolean) : boolean;
begin
  for q : quadrant_t do
    if (whole & in_shape(s, q)) | (!whole & in_half(s, q, h)) then
      if subbin_count[slot[t]][q] = SUBBIN_BUDGET then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function head_blocked() : boolean;
var t : local_t;
begin
  if queue_count = 0 then
    return false;
  endif;
  if queue[0].kind = PASS_END then
    return false;
  endif;
  t := queue[0].tile;
  switch mode[t]
  case SPLIT:
    if MUTANT = 3 then
      return !subbin_room(t, beat_shape[queue[0].id], (head_half_done ? 1 : 0), false);
    elsif head_half_done then
      return false;
    else
      return !subbin_room(t, beat_shape[queue[0].id], 0, true);
    endif;
  case PRIMARY:
    return count[t] = BUDGET & !free_slot_exists();
  else
    return false;
  endswitch;
end;

function path_writes(p : path_stage_t) : boolean;
begin
  return exists b : bank_t do p.pool_valid[b] | (p.list_valid[b] & p.list[b].write) end;
end;

function group_settled() : boolean;
begin
  return !split_busy & pending_count = 0
       & !path_writes(address_stage) & !path_writes(input_stage)
       & (queue_count = 0 | head_blocked());
end;

-- WRITE PATH

procedure issue_list(var next : path_stage_t; op : list_op_t);
var b : bank_t;
begin
  b := op.index % 2;
  if next.list_valid[b] then
    error "two accesses to one list bank in a cycle";
  endif;
  next.list[b] := op;
  next.list_valid[b] := true;
end;

procedure issue_pool(var next : path_stage_t; t : local_t; q : quadrant_t; id : beat_id_t);
var
  b : bank_t;
  op : pool_op_t;
begin
  b := pool_bank(q);
  if next.pool_valid[b] then
    error "two accesses to one pool bank in a cycle";
  endif;
  if subbin_count[slot[t]][q] = SUBBIN_BUDGET then
    error "sub-bin write past its budget";
  endif;
  op.slot := slot[t];
  op.quadrant := q;
  op.index := subbin_count[slot[t]][q];
  op.id := id;
  subbin_count[slot[t]][q] := subbin_count[slot[t]][q] + 1;
  next.pool[b] := op;
  next.pool_valid[b] := true;
end;

function banks_free(next : path_stage_t; s : shape_t; h : half_t) : boolean;
begin
  for q : quadrant_t do
    if in_half(s, q, h) & next.pool_valid[pool_bank(q)] then
      return false;
    endif;
  end;
  return true;
end;

procedure write_half(var next : path_stage_t; t : local_t; id : beat_id_t; h : half_t);
begin
  for q : quadrant_t do
    if in_half(beat_shape[id], q, h) then
      issue_pool(next, t, q, id);
    endif;
  end;
end;

procedure start_split(t : local_t);
var chosen : slot_t;
begin
  for s : slot_t do
    if !slot_owned[s] then
      chosen := s;
    endif;
  end;
  slot_owned[chosen] := true;
  slot[t] := chosen;
  mode[t] := SPLIT_PENDING;
  pending[pending_count] := t;
  pending_count := pending_count + 1;
end;

-- Count update for a primary tile. Returns true when the append was written to the list.
function count_update(var next : path_stage_t; b : beat_t) : boolean;
var op : list_op_t;
begin
  if count[b.tile] < BUDGET then
    op.write := true;
    op.tile := b.tile;
    op.index := count[b.tile];
    op.id := b.id;
    issue_list(next, op);
    count[b.tile] := count[b.tile] + 1;
    return true;
  endif;
  if free_slot_exists() then
    start_split(b.tile);
  endif;
  return false;
end;

procedure push_queue(b : beat_t);
begin
  if queue_count = HOLD_DEPTH then
    error "hold queue overflow: append dropped";
  endif;
  queue[queue_count] := b;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i : 0..HOLD_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  head_half_done := false;
end;

-- Pool write of the head (or of a bypassing append). Returns true when the append is complete.
function pool_head_write(var next : path_stage_t; b : beat_t; half_done : boolean) : boolean;
var h : half_t;
begin
  h := half_done ? 1 : 0;
  if MUTANT != 4 & !banks_free(next, beat_shape[b.id], h) then
    return false;
  endif;
  if half_done then
    write_half(next, b.tile, b.id, 1);
    return true;
  endif;
  write_half(next, b.tile, b.id, 0);
  if beat_shape[b.id] = WHOLE then
    head_half_done := true;
    return false;
  endif;
  return true;
end;

-- DRAIN

procedure drain_tile(t : local_t);
var
  seen : array [beat_id_t] of array [quadrant_t] of boolean;
  previous : beat_id_t;
  id : beat_id_t;
begin
  for i : beat_id_t do
    for q : quadrant_t do
      seen[i][q] := false;
    end;
  end;

  if mode[t] = PRIMARY then
    for e : entry_index_t do
      if e < count[t] then
        id := list_ram[t][e];
        if e > 0 & id <= previous then
          error "primary list out of order";
        endif;
        seen[id][0] := true;
        previous := id;
      endif;
    end;
  else
    for q : quadrant_t do
      for e : subbin_index_t do
        if e < subbin_count[slot[t]][q] then
          id := pool_ram[slot[t]][q][e];
          if e > 0 & id <= previous then
            error "sub-bin out of order";
          endif;
          if !in_shape(beat_shape[id], q) then
            error "entry in a sub-bin it does not overlap";
          endif;
          seen[id][q] := true;
          previous := id;
        endif;
      end;
    end;
  endif;

  for i : beat_id_t do
    if exists q : quadrant_t do seen[i][q] end then
      if beat_tile[i] != t then
        error "entry in the wrong tile";
      endif;
      if drained[i] then
        error "entry drained twice";
      endif;
      if mode[t] = SPLIT then
        for q : quadrant_t do
          if in_shape(beat_shape[i], q) & !seen[i][q] then
            error "split tile lost a quadrant copy";
          endif;
        end;
      endif;
      if !isundefined(last_drained[t]) then
        if i <= last_drained[t] then
          error "later append drained before an earlier one";
        endif;
      endif;
    endif;
  end;
  for i : beat_id_t do
    if exists q : quadrant_t do seen[i][q] end then
      drained[i] := true;
      last_drained[t] := i;
    endif;
  end;
end;

procedure drain(flush : boolean);
begin
  if stepper_valid | broadcast_valid then
    error "beat in flight when the drain starts";
  endif;
  if !group_settled() then
    error "drain started with the group not settled";
  endif;
  for t : local_t do
    if mode[t] = SPLIT_PENDING then
      error "drain reached a split-pending tile";
    endif;
    drain_tile(t);
  end;

  for t : local_t do
    mode[t] := PRIMARY;
    count[t] := 0;
    undefine slot[t];
    undefine list_ram[t];
  end;
  for s : slot_t do
    slot_owned[s] := false;
    for q : quadrant_t do
      subbin_count[s][q] := 0;
    end;
  end;
  undefine pool_ram;
  flush_granted := false;
  flush_cause_reg := false;
  settled_reg := false;
  if !flush then
    for i : beat_id_t do
      if i < beats_offered & !drained[i] then
        error "entry lost: not drained by the end of the pass";
      endif;
    end;
    pass_end_reached := false;
  endif;
end;

-- ONE CLOCK CYCLE

procedure clock(offer : boolean; offer_token : boolean; offer_tile : local_t; offer_shape : shape_t);
var
  next_address : path_stage_t;
  b : beat_t;
  done : boolean;
  bypass_taken : boolean;
  head_used_count : boolean;
  op : list_op_t;
  queue_at_start : 0..HOLD_DEPTH;
begin
  queue_at_start := queue_count;
  undefine next_address;
  for k : bank_t do
    next_address.list_valid[k] := false;
    next_address.pool_valid[k] := false;
  end;

  -- split engine writes (priority over the head for the pool banks)
  if read_data_valid then
    split_data := read_data;
    split_data_valid := true;
  endif;
  if split_data_valid then
    if beat_shape[split_data] = WHOLE & !split_half_done then
      write_half(next_address, split_tile, split_data, 0);
      split_half_done := true;
    else
      write_half(next_address, split_tile, split_data, split_half_done ? 1 : 0);
      split_half_done := false;
      split_data_valid := false;
      undefine split_data;
      split_waiting := false;
      if split_next = BUDGET then
        mode[split_tile] := SPLIT;
        split_busy := false;
        undefine split_tile;
        undefine split_next;
      endif;
    endif;
  endif;

  -- count update for the broadcast beat
  bypass_taken := false;
  head_used_count := false;
  if broadcast_valid then
    b := broadcast_reg;
    if b.kind = PASS_END then
      if queue_count = 0 then
        token_left := true;
      else
        push_queue(b);
      endif;
    elsif mode[b.tile] = PRIMARY & !queued_for(b.tile) then
      head_used_count := true;
      done := count_update(next_address, b);
      if !done then
        push_queue(b);
      endif;
    elsif mode[b.tile] = SPLIT & queue_count = 0
          & subbin_room(b.tile, beat_shape[b.id], 0, true)
          & (banks_free(next_address, beat_shape[b.id], 0) | MUTANT = 4) then
      bypass_taken := true;
      push_queue(b);
      done := pool_head_write(next_address, b, false);
      if done then
        pop_queue();
      endif;
    else
      push_queue(b);
    endif;
  endif;

  -- hold-queue head
  if queue_count > 0 & !bypass_taken & !head_blocked() then
    b := queue[0];
    if b.kind = PASS_END then
      token_left := true;
      pop_queue();
    elsif mode[b.tile] = SPLIT then
      done := pool_head_write(next_address, b, head_half_done);
      if done then
        pop_queue();
      endif;
    elsif mode[b.tile] = PRIMARY & !head_used_count then
      done := count_update(next_address, b);
      if done then
        pop_queue();
      endif;
    endif;
  endif;

  -- split engine reads (appends keep the list bank)
  if !split_busy & pending_count > 0 then
    split_busy := true;
    split_tile := pending[0];
    split_next := 0;
    split_waiting := false;
    split_half_done := false;
    for i : 0..NUM_SLOTS-1 do
      if i + 1 < pending_count then
        pending[i] := pending[i + 1];
      endif;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
  elsif split_busy & !split_waiting & split_next < BUDGET then
    if MUTANT = 2 | !next_address.list_valid[split_next % 2] then
      op.write := false;
      op.tile := split_tile;
      op.index := split_next;
      undefine op.id;
      issue_list(next_address, op);
      split_next := split_next + 1;
      split_waiting := true;
    endif;
  endif;

  -- SRAM writes and reads at the edge
  read_data_valid := false;
  undefine read_data;
  for k : bank_t do
    if input_stage.list_valid[k] then
      if input_stage.list[k].write then
        list_ram[input_stage.list[k].tile][input_stage.list[k].index] := input_stage.list[k].id;
      else
        if isundefined(list_ram[input_stage.list[k].tile][input_stage.list[k].index]) then
          error "split read of an entry not yet written";
        endif;
        read_data := list_ram[input_stage.list[k].tile][input_stage.list[k].index];
        read_data_valid := true;
      endif;
    endif;
    if input_stage.pool_valid[k] then
      pool_ram[input_stage.pool[k].slot][input_stage.pool[k].quadrant][input_stage.pool[k].index] := input_stage.pool[k].id;
    endif;
  end;

  -- SRAM path registers
  input_stage := address_stage;
  address_stage := next_address;

  -- pass end after earlier writes land
  if token_left & !path_writes(address_stage) & !path_writes(input_stage) then
    token_left := false;
    pass_end_reached := true;
  endif;

  -- status and credit registers
  settled_reg := group_settled();
  flush_cause_reg := head_blocked();
  credit_free := HOLD_DEPTH - queue_at_start;

  -- broadcast and stepper registers
  broadcast_valid := stepper_valid;
  broadcast_reg := stepper_reg;
  if offer then
    if offer_token then
      stepper_reg.kind := PASS_END;
      undefine stepper_reg.tile;
      undefine stepper_reg.id;
      token_offered := true;
    else
      stepper_reg.kind := APPEND;
      stepper_reg.tile := offer_tile;
      stepper_reg.id := beats_offered;
      beat_tile[beats_offered] := offer_tile;
      beat_shape[beats_offered] := offer_shape;
      beats_offered := beats_offered + 1;
    endif;
    stepper_valid := true;
  else
    stepper_valid := false;
    undefine stepper_reg;
  endif;
end;

function credit_ok() : boolean;
begin
  if MUTANT = 1 then
    return credit_free > 2;
  endif;
  return credit_free > HOLD_ALLOWANCE;
end;

-- RULES

ruleset tile : local_t; shape : shape_t do
  rule "cycle with an append offered"
    beats_offered < NUM_BEATS & !token_offered & !frozen & credit_ok()
    & (ALL_SHAPES = 1 | shape = Q0 | shape = BOTTOM)
  ==>
  begin
    clock(true, false, tile, shape);
  end;
end;

rule "cycle with the pass-end token offered"
  !token_offered & !frozen & credit_ok()
==>
begin
  clock(true, true, 0, Q0);
end;

rule "idle cycle"
  true
==>
begin
  clock(false, false, 0, Q0);
end;

rule "command processor grants a flush"
  flush_cause_reg & !flush_granted & !frozen
==>
begin
  flush_granted := true;
  frozen := true;
end;

rule "flush drain"
  flush_granted & settled_reg & !stepper_valid & !broadcast_valid
==>
begin
  drain(true);
  frozen := false;
end;

rule "end-of-pass drain"
  pass_end_reached & settled_reg & !stepper_valid & !broadcast_valid & !flush_granted
==>
begin
  drain(false);
end;

-- START

startstate
begin
  beats_offered := 0;
  token_offered := false;
  frozen := false;
  undefine stepper_reg;
  stepper_valid := false;
  undefine broadcast_reg;
  broadcast_valid := false;
  credit_free := HOLD_DEPTH;
  for t : local_t do
    mode[t] := PRIMARY;
    count[t] := 0;
    undefine slot[t];
  end;
  for s : slot_t do
    slot_owned[s] := false;
    for q : quadrant_t do
      subbin_count[s][q] := 0;
    end;
  end;
  undefine list_ram;
  undefine pool_ram;
  undefine address_stage;
  undefine input_stage;
  for k : bank_t do
    address_stage.list_valid[k] := false;
    address_stage.pool_valid[k] := false;
    input_stage.list_valid[k] := false;
    input_stage.pool_valid[k] := false;
  end;
  undefine queue;
  queue_count := 0;
  head_half_done := false;
  undefine pending;
  pending_count := 0;
  split_busy := false;
  undefine split_tile;
  undefine split_next;
  split_waiting := false;
  read_data_valid := false;
  undefine read_data;
  split_data_valid := false;
  undefine split_data;
  split_half_done := false;
  token_left := false;
  pass_end_reached := false;
  settled_reg := false;
  flush_cause_reg := false;
  flush_granted := false;
  undefine beat_tile;
  undefine beat_shape;
  for i : beat_id_t do
    drained[i] := false;
  end;
  undefine last_drained;
end;

-- PROPERTIES

invariant "a pool slot has at most one owner"
  forall a : local_t do
    forall b : local_t do
      (a != b & mode[a] != PRIMARY & mode[b] != PRIMARY) -> slot[a] != slot[b]
    end
  end;

liveness "the pass is binned and drained"
  token_offered & !stepper_valid & !broadcast_valid & !pass_end_reached & !token_left
  & queue_count = 0 & !split_busy & pending_count = 0
  & forall t : local_t do count[t] = 0 end;

-- COVERAGE

cover "a tile completes its split"
  exists t : local_t do mode[t] = SPLIT end;

cover "hold queue full"
  NUM_BEATS < 6 | queue_count = HOLD_DEPTH;

cover "four-quadrant head between its halves"
  ALL_SHAPES = 0 | head_half_done;

cover "sub-bin full at the head"
  head_blocked() & mode[queue[0].tile] = SPLIT;

cover "pool full at the head"
  NUM_BEATS < 6 | NUM_SLOTS > 1 | (head_blocked() & mode[queue[0].tile] = PRIMARY);

cover "append write while a split is running"
  split_busy & exists k : bank_t do
    address_stage.list_valid[k] & address_stage.list[k].write
  end;

cover "two split requests pending"
  NUM_SLOTS = 1 | NUM_BEATS < 6 | pending_count = 2;
