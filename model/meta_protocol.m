-- dsplane metadata protocol, message level

-- Tiles A (0) and B (1) share table index 0, and tile C (2) sits at index 1.
-- Versions stand in for data: every split writes the next version of its tile
-- into the planes and the record, and a merge must return the version of the
-- last split of its tile before it in command order.
-- A CONTROL write flushes as FLUSH does and then sets cache_off, which makes
-- every lookup miss.

-- FAULT selects a planted fault for the check that must fail (0 is none):
-- 1 hazard check off, 2 the victim's write-back leaves the entry for a
-- queue of lowest priority, so the entry can retire before it is sent,
-- 3 merge takes the record from the table at read-out instead of its own copy,
-- 4 a fill need not wait for write-backs, so a forced miss can read its
-- tile's record before its own write-back of it.

const
  COMMANDS : 4;
  ENTRIES : 2;
  MERGE_SLOTS : 2;
  FAULT : 0;

type
  tile_t : 0..2;
  index_t : 0..1;
  entry_t : 0..ENTRIES-1;
  slot_t : 0..MERGE_SLOTS-1;
  version_t : 0..COMMANDS;
  seq_t : 0..COMMANDS;
  count_t : 0..COMMANDS;
  op_t : enum { SPLIT, MERGE, FLUSH, CONTROL };
  phase_t : enum { LOOKUP, MISS, FILL_WAIT, WORK };
  kind_t : enum { DEPTH, STENCIL };

  record_t : record
    version : version_t;
    stencil_clear : boolean;
  end;

  command_t : record
    op : op_t;
    tile : tile_t;
    value : boolean;
  end;

  entry_rec : record
    busy : boolean;
    op : op_t;
    tile : tile_t;
    seq : seq_t;
    version : version_t;
    phase : phase_t;
    wb_pending : boolean;
    wb_tile : tile_t;
    wb_rec : record_t;
    fill_pending : boolean;
    own_line : boolean;
    own_version : version_t;
    rec : record_t;
    computed : boolean;
    new_clear : boolean;
    depth_sent : boolean;
    stencil_sent : boolean;
    committed : boolean;
    slot : slot_t;
    has_slot : boolean;
  end;

  line_rec : record
    valid : boolean;
    dirty : boolean;
    tag : tile_t;
    rec : record_t;
  end;

  slot_rec : record
    busy : boolean;
    tile : tile_t;
    seq : seq_t;
    version : version_t;
    rec : record_t;
    depth_in : boolean;
    depth_version : version_t;
    stencil_in : boolean;
    stencil_version : version_t;
  end;

  response_rec : record
    tile : tile_t;
    rec : record_t;
  end;

  read_rec : record
    kind : kind_t;
    tile : tile_t;
    version : version_t;
  end;

  expect_rec : record
    slot : slot_t;
    kind : kind_t;
  end;

var
  -- packed command source
  issued : count_t;
  head_valid : boolean;
  head : command_t;
  flushes : 0..2;

  -- CONTROL.CACHE_OFF
  cache_off : boolean;

  -- order counters
  split_seq : seq_t;
  merge_seq : seq_t;
  split_write_turn : seq_t;
  merge_read_turn : seq_t;
  split_done_turn : seq_t;
  merge_out_turn : seq_t;

  -- metadata cache and in-flight table
  cache : array [index_t] of line_rec;
  entries : array [entry_t] of entry_rec;
  slots : array [slot_t] of slot_rec;

  -- flush walk and its write-back register
  flush_active : boolean;
  flush_index : 0..2;
  spill_valid : boolean;
  spill_tile : tile_t;
  spill_rec : record_t;

  -- fills and reads outstanding, in issue order
  fill_order : array [0..ENTRIES-1] of entry_t;
  fill_count : 0..ENTRIES;
  read_order : array [0..2*MERGE_SLOTS-1] of expect_rec;
  read_count : 0..2*MERGE_SLOTS;

  -- L2 slice and its return channels
  l2_rec : array [tile_t] of record_t;
  l2_depth : array [tile_t] of version_t;
  l2_stencil : array [tile_t] of version_t;
  rsp_queue : array [0..ENTRIES-1] of response_rec;
  rsp_count : 0..ENTRIES;
  in_queue : array [0..2*MERGE_SLOTS-1] of read_rec;
  in_count : 0..2*MERGE_SLOTS;

  -- reference: last split version in command order, last committed record
  last_split : array [tile_t] of version_t;
  committed : array [tile_t] of version_t;

function index_of(t : tile_t) : index_t;
begin
  if t = 2 then
    return 1;
  endif;
  return 0;
end;

function entries_free() : boolean;
begin
  return forall e : entry_t do !entries[e].busy end;
end;

function slots_free() : boolean;
begin
  return forall s : slot_t do !slots[s].busy end;
end;

function writeback_waiting() : boolean;
begin
  if FAULT = 2 then
    return false;
  endif;
  return spill_valid | exists e : entry_t do entries[e].busy & entries[e].wb_pending end;
end;

function fill_waiting() : boolean;
begin
  return exists e : entry_t do entries[e].busy & entries[e].fill_pending end;
end;

function hazard(t : tile_t) : boolean;
begin
  if FAULT = 1 then
    return false;
  endif;
  return exists e : entry_t do entries[e].busy & index_of(entries[e].tile) = index_of(t) end;
end;

-- L2: commands are performed in acceptance order, so a read sees every
-- write accepted before it and none after it.

procedure l2_meta_write(t : tile_t; r : record_t);
begin
  assert r.version > l2_rec[t].version "record overwritten by an older one";
  assert r.version = committed[t] "write-back of a record that is not the latest";
  l2_rec[t] := r;
end;

procedure l2_meta_read(t : tile_t);
begin
  assert l2_rec[t].version = committed[t] "fill read a stale record";
  rsp_queue[rsp_count].tile := t;
  rsp_queue[rsp_count].rec := l2_rec[t];
  rsp_count := rsp_count + 1;
end;

procedure l2_read(k : kind_t; t : tile_t);
begin
  in_queue[in_count].kind := k;
  in_queue[in_count].tile := t;
  if k = DEPTH then
    in_queue[in_count].version := l2_depth[t];
  else
    in_queue[in_count].version := l2_stencil[t];
  endif;
  in_count := in_count + 1;
end;

procedure release_entry(e : entry_t);
begin
  if FAULT = 2 & entries[e].wb_pending then
    spill_valid := true;
    spill_tile := entries[e].wb_tile;
    spill_rec := entries[e].wb_rec;
  endif;
  undefine entries[e];
  entries[e].busy := false;
end;

procedure try_retire(e : entry_t);
begin
  if entries[e].wb_pending & FAULT != 2 then
    return;
  endif;
  if entries[e].op = SPLIT then
    if entries[e].committed & entries[e].depth_sent & (entries[e].stencil_sent | entries[e].new_clear) then
      release_entry(e);
    endif;
  else
    if entries[e].depth_sent & (entries[e].stencil_sent | entries[e].rec.stencil_clear) then
      release_entry(e);
    endif;
  endif;
end;

startstate "reset"
begin
  undefine head;
  undefine rsp_queue;
  undefine in_queue;
  undefine fill_order;
  undefine read_order;
  undefine spill_tile;
  undefine spill_rec;
  issued := 0;
  head_valid := false;
  flushes := 0;
  cache_off := false;
  split_seq := 0;
  merge_seq := 0;
  split_write_turn := 0;
  merge_read_turn := 0;
  split_done_turn := 0;
  merge_out_turn := 0;
  for i : index_t do
    undefine cache[i];
    cache[i].valid := false;
    cache[i].dirty := false;
  end;
  for e : entry_t do
    undefine entries[e];
    entries[e].busy := false;
  end;
  for s : slot_t do
    undefine slots[s];
    slots[s].busy := false;
  end;
  flush_active := false;
  flush_index := 0;
  spill_valid := false;
  fill_count := 0;
  read_count := 0;
  rsp_count := 0;
  in_count := 0;
  for t : tile_t do
    l2_rec[t].version := 0;
    l2_rec[t].stencil_clear := false;
    l2_depth[t] := 0;
    l2_stencil[t] := 0;
    last_split[t] := 0;
    committed[t] := 0;
  end;
end;

-- Packed command source, with at most two register writes, each FLUSH or
-- CONTROL with either value

ruleset o : op_t; t : tile_t; v : boolean do
  rule "present command"
    !head_valid & issued < COMMANDS & (o = CONTROL | !v)
    & ((o != FLUSH & o != CONTROL) | (t = 0 & flushes < 2))
  ==>
  begin
    head_valid := true;
    head.op := o;
    head.tile := t;
    if o = CONTROL then
      head.value := v;
    endif;
    issued := issued + 1;
    if o = FLUSH | o = CONTROL then
      flushes := flushes + 1;
    endif;
  end;
end;

-- Hazard check and entry allocation

ruleset e : entry_t do
  rule "accept command"
    head_valid & head.op != FLUSH & head.op != CONTROL & !flush_active & !entries[e].busy
    & !hazard(head.tile)
  ==>
  begin
    entries[e].busy := true;
    entries[e].op := head.op;
    entries[e].tile := head.tile;
    entries[e].phase := LOOKUP;
    entries[e].wb_pending := false;
    entries[e].fill_pending := false;
    entries[e].own_line := false;
    entries[e].depth_sent := false;
    entries[e].stencil_sent := false;
    entries[e].has_slot := false;
    if head.op = SPLIT then
      last_split[head.tile] := last_split[head.tile] + 1;
      entries[e].version := last_split[head.tile];
      entries[e].seq := split_seq;
      split_seq := split_seq + 1;
      entries[e].computed := false;
      entries[e].committed := false;
    else
      entries[e].version := last_split[head.tile];
      entries[e].seq := merge_seq;
      merge_seq := merge_seq + 1;
    endif;
    head_valid := false;
    undefine head;
  end;
end;

-- Lookup: a hit copies the record into the entry, a miss hands a dirty
-- victim to the write-back queue and waits to fill. With the cache off, a
-- line that holds the tile's own record is a victim like any other.

ruleset e : entry_t do
  rule "lookup"
    entries[e].busy & entries[e].phase = LOOKUP
  ==>
  var i : index_t;
  begin
    i := index_of(entries[e].tile);
    if cache[i].valid & cache[i].tag = entries[e].tile & !cache_off then
      entries[e].rec := cache[i].rec;
      entries[e].phase := WORK;
    else
      if cache[i].valid & cache[i].dirty then
        entries[e].wb_pending := true;
        entries[e].wb_tile := cache[i].tag;
        entries[e].wb_rec := cache[i].rec;
      endif;
      if cache[i].valid & cache[i].tag = entries[e].tile then
        entries[e].own_line := true;
        entries[e].own_version := cache[i].rec.version;
      endif;
      undefine cache[i];
      cache[i].valid := false;
      cache[i].dirty := false;
      entries[e].fill_pending := true;
      entries[e].phase := MISS;
    endif;
  end;
end;

-- Plane command channel: write-backs, then fills, then merge reads and
-- split writes. Every rule below is one command accepted by the L2.

ruleset e : entry_t do
  rule "pl_cmd META_WRITE victim"
    entries[e].busy & entries[e].wb_pending
  ==>
  begin
    l2_meta_write(entries[e].wb_tile, entries[e].wb_rec);
    entries[e].wb_pending := false;
    undefine entries[e].wb_tile;
    undefine entries[e].wb_rec;
  end;
end;

rule "pl_cmd META_WRITE flush"
  spill_valid & (FAULT != 2 | !fill_waiting())
==>
begin
  l2_meta_write(spill_tile, spill_rec);
  spill_valid := false;
  undefine spill_tile;
  undefine spill_rec;
end;

ruleset e : entry_t do
  rule "pl_cmd META_READ"
    entries[e].busy & entries[e].fill_pending
    & (FAULT = 2 | FAULT = 4 | !entries[e].wb_pending) & (FAULT = 4 | !writeback_waiting())
  ==>
  begin
    if entries[e].own_line then
      assert l2_rec[entries[e].tile].version = entries[e].own_version
        "refill of the tile's own line read another version";
    endif;
    l2_meta_read(entries[e].tile);
    entries[e].fill_pending := false;
    entries[e].phase := FILL_WAIT;
    fill_order[fill_count] := e;
    fill_count := fill_count + 1;
  end;
end;

-- Merge reads go in merge command order, each once a slot is reserved for
-- its returns.

ruleset e : entry_t; s : slot_t do
  rule "reserve merge slot"
    entries[e].busy & entries[e].op = MERGE & entries[e].phase = WORK
    & !entries[e].has_slot & entries[e].seq = merge_read_turn & !slots[s].busy
  ==>
  begin
    slots[s].busy := true;
    slots[s].tile := entries[e].tile;
    slots[s].seq := entries[e].seq;
    slots[s].version := entries[e].version;
    slots[s].rec := entries[e].rec;
    slots[s].depth_in := false;
    slots[s].stencil_in := false;
    entries[e].slot := s;
    entries[e].has_slot := true;
  end;
end;

ruleset e : entry_t do
  rule "pl_cmd DEPTH_READ"
    entries[e].busy & entries[e].op = MERGE & entries[e].has_slot & !entries[e].depth_sent
    & !writeback_waiting() & !fill_waiting()
  ==>
  begin
    l2_read(DEPTH, entries[e].tile);
    read_order[read_count].slot := entries[e].slot;
    read_order[read_count].kind := DEPTH;
    read_count := read_count + 1;
    entries[e].depth_sent := true;
    if entries[e].rec.stencil_clear then
      merge_read_turn := merge_read_turn + 1;
    endif;
    try_retire(e);
  end;

  rule "pl_cmd STENCIL_READ"
    entries[e].busy & entries[e].op = MERGE & entries[e].depth_sent
    & !entries[e].rec.stencil_clear & !entries[e].stencil_sent
    & !writeback_waiting() & !fill_waiting()
  ==>
  begin
    l2_read(STENCIL, entries[e].tile);
    read_order[read_count].slot := entries[e].slot;
    read_order[read_count].kind := STENCIL;
    read_count := read_count + 1;
    entries[e].stencil_sent := true;
    merge_read_turn := merge_read_turn + 1;
    try_retire(e);
  end;
end;

-- Split: the new stencil state is known once the tile has passed the
-- compactor, and its writes go in split command order.

ruleset e : entry_t; c : boolean do
  rule "split compacts"
    entries[e].busy & entries[e].op = SPLIT & entries[e].phase = WORK & !entries[e].computed
  ==>
  begin
    entries[e].computed := true;
    entries[e].new_clear := c;
  end;
end;

ruleset e : entry_t do
  rule "pl_cmd DEPTH_WRITE"
    entries[e].busy & entries[e].op = SPLIT & entries[e].computed & !entries[e].depth_sent
    & entries[e].seq = split_write_turn & !writeback_waiting() & !fill_waiting()
  ==>
  begin
    assert entries[e].version > l2_depth[entries[e].tile] "depth plane overwritten by an older one";
    assert entries[e].seq = split_done_turn "split writes out of command order";
    l2_depth[entries[e].tile] := entries[e].version;
    entries[e].depth_sent := true;
    split_done_turn := split_done_turn + 1;
    if entries[e].new_clear then
      split_write_turn := split_write_turn + 1;
    endif;
    try_retire(e);
  end;

  rule "pl_cmd STENCIL_WRITE"
    entries[e].busy & entries[e].op = SPLIT & entries[e].depth_sent
    & !entries[e].new_clear & !entries[e].stencil_sent
    & !writeback_waiting() & !fill_waiting()
  ==>
  begin
    assert entries[e].version > l2_stencil[entries[e].tile] "stencil line overwritten by an older one";
    l2_stencil[entries[e].tile] := entries[e].version;
    entries[e].stencil_sent := true;
    split_write_turn := split_write_turn + 1;
    try_retire(e);
  end;

  rule "split commits"
    entries[e].busy & entries[e].op = SPLIT & entries[e].computed & !entries[e].committed
  ==>
  var i : index_t;
  begin
    i := index_of(entries[e].tile);
    assert cache[i].valid & cache[i].tag = entries[e].tile "commit without the tile's line";
    assert entries[e].version > committed[entries[e].tile] "record overwritten by an older one";
    cache[i].rec.version := entries[e].version;
    cache[i].rec.stencil_clear := entries[e].new_clear;
    cache[i].dirty := true;
    committed[entries[e].tile] := entries[e].version;
    entries[e].committed := true;
    try_retire(e);
  end;
end;

-- Returns from the L2, matched to requests by order alone

rule "pl_rsp record"
  rsp_count > 0
==>
var e : entry_t;
    i : index_t;
begin
  if fill_count = 0 then
    error "fill response with no fill outstanding";
  endif;
  e := fill_order[0];
  if !entries[e].busy | entries[e].phase != FILL_WAIT | entries[e].tile != rsp_queue[0].tile then
    error "fill response that the entry does not expect";
  endif;
  i := index_of(entries[e].tile);
  assert !cache[i].valid "fill over a valid line";
  cache[i].valid := true;
  cache[i].dirty := false;
  cache[i].tag := entries[e].tile;
  cache[i].rec := rsp_queue[0].rec;
  entries[e].rec := rsp_queue[0].rec;
  entries[e].phase := WORK;
  for k : 0..ENTRIES-2 do
    if k + 1 < fill_count then
      fill_order[k] := fill_order[k+1];
    endif;
    if k + 1 < rsp_count then
      rsp_queue[k] := rsp_queue[k+1];
    endif;
  end;
  fill_count := fill_count - 1;
  rsp_count := rsp_count - 1;
  undefine fill_order[fill_count];
  undefine rsp_queue[rsp_count];
end;

rule "pl_in line"
  in_count > 0
==>
var s : slot_t;
begin
  if read_count = 0 then
    error "read data with no read outstanding";
  endif;
  s := read_order[0].slot;
  if !slots[s].busy | read_order[0].kind != in_queue[0].kind | slots[s].tile != in_queue[0].tile then
    error "read data that the merge slot does not expect";
  endif;
  if in_queue[0].kind = DEPTH then
    slots[s].depth_in := true;
    slots[s].depth_version := in_queue[0].version;
  else
    slots[s].stencil_in := true;
    slots[s].stencil_version := in_queue[0].version;
  endif;
  for k : 0..2*MERGE_SLOTS-2 do
    if k + 1 < read_count then
      read_order[k] := read_order[k+1];
    endif;
    if k + 1 < in_count then
      in_queue[k] := in_queue[k+1];
    endif;
  end;
  read_count := read_count - 1;
  in_count := in_count - 1;
  undefine read_order[read_count];
  undefine in_queue[in_count];
end;

-- Merge read-out on pk_out in merge command order

ruleset s : slot_t do
  rule "pk_out tile"
    slots[s].busy & slots[s].seq = merge_out_turn
    & slots[s].depth_in & (slots[s].stencil_in | slots[s].rec.stencil_clear)
  ==>
  var r : record_t;
      i : index_t;
  begin
    r := slots[s].rec;
    if FAULT = 3 then
      i := index_of(slots[s].tile);
      if cache[i].valid & cache[i].tag = slots[s].tile then
        r := cache[i].rec;
      endif;
    endif;
    assert r.version = slots[s].version "merge returned another version's record";
    assert slots[s].depth_version = slots[s].version "merge returned another version's depth";
    assert r.stencil_clear | slots[s].stencil_version = slots[s].version "merge returned another version's stencil";
    merge_out_turn := merge_out_turn + 1;
    undefine slots[s];
    slots[s].busy := false;
  end;
end;

-- Flush: waits until nothing is in flight, writes back every dirty line
-- and clears every valid bit.

rule "flush starts"
  head_valid & (head.op = FLUSH | head.op = CONTROL) & !flush_active & entries_free()
  & slots_free()
==>
begin
  flush_active := true;
  flush_index := 0;
end;

rule "flush walks"
  flush_active & flush_index < 2 & !spill_valid
==>
begin
  if cache[flush_index].valid & cache[flush_index].dirty then
    spill_valid := true;
    spill_tile := cache[flush_index].tag;
    spill_rec := cache[flush_index].rec;
  endif;
  undefine cache[flush_index];
  cache[flush_index].valid := false;
  cache[flush_index].dirty := false;
  flush_index := flush_index + 1;
end;

rule "flush done"
  flush_active & flush_index = 2 & !spill_valid
==>
begin
  if head.op = CONTROL then
    cache_off := head.value;
  endif;
  flush_active := false;
  flush_index := 0;
  head_valid := false;
  undefine head;
end;

-- Finished: lets a run end without a stuck state.

function finished() : boolean;
begin
  return issued = COMMANDS & !head_valid & !flush_active & entries_free() & slots_free()
         & rsp_count = 0 & in_count = 0;
end;

rule "idle"
  finished()
==>
begin
end;

-- Ownership

invariant "one in-flight entry per table index"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & entries[e1].busy & entries[e2].busy)
    -> index_of(entries[e1].tile) != index_of(entries[e2].tile)
  end end;

invariant "a tile's latest record has one owner"
  forall t : tile_t do
    (cache[index_of(t)].valid & cache[index_of(t)].tag = t & cache[index_of(t)].dirty
      -> cache[index_of(t)].rec.version = committed[t])
    & (cache[index_of(t)].valid & cache[index_of(t)].tag = t & !cache[index_of(t)].dirty
      -> cache[index_of(t)].rec.version = committed[t] & l2_rec[t].version = committed[t])
    & (forall e : entry_t do
         entries[e].busy & entries[e].wb_pending & entries[e].wb_tile = t
         -> entries[e].wb_rec.version = committed[t]
         & !(cache[index_of(t)].valid & cache[index_of(t)].tag = t)
       end)
    & (spill_valid & spill_tile = t -> spill_rec.version = committed[t])
    & (!(cache[index_of(t)].valid & cache[index_of(t)].tag = t & cache[index_of(t)].dirty)
       & !(spill_valid & spill_tile = t)
       & !(exists e : entry_t do entries[e].busy & entries[e].wb_pending & entries[e].wb_tile = t end)
       -> l2_rec[t].version = committed[t])
  end;

-- Deadlock

liveness "every accepted command finishes"
  finished();

-- Collisions that the run must reach

cover "a command waits on the hazard check"
  head_valid & head.op != FLUSH & head.op != CONTROL
  & exists e : entry_t do entries[e].busy & index_of(entries[e].tile) = index_of(head.tile) end;

cover "a dirty victim is written back"
  exists e : entry_t do entries[e].busy & entries[e].wb_pending end;

cover "a flush writes back a dirty line"
  flush_active & spill_valid;

cover "a merge returns a split's tile"
  exists s : slot_t do slots[s].busy & slots[s].version > 0 & slots[s].depth_in end;

cover "a merge waits on pk_out while a split of its tile commits"
  exists s : slot_t do exists e : entry_t do
    slots[s].busy & entries[e].busy & entries[e].op = SPLIT & entries[e].committed
    & entries[e].tile = slots[s].tile
  end end;

cover "a forced miss writes back the tile's own record"
  exists e : entry_t do entries[e].busy & entries[e].wb_pending & entries[e].wb_tile = entries[e].tile end;

cover "a merge with the cache off returns a split's tile"
  cache_off & exists s : slot_t do slots[s].busy & slots[s].version > 0 & slots[s].depth_in end;
