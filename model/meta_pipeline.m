-- dsplane metadata controller, cycle by cycle

-- One firing of "clock" is one rising edge of clk. Every decision in a cycle
-- is taken from the registers as they stood at the start of it. Only two
-- paths pass within a cycle: a fill record into its entry, and the command
-- that the L2 has just taken into the next pick for pl_cmd.
-- Tiles A (0) and B (1) share table index 0, and tile C (2) sits at index 1.
-- The tag field holds the tile number, which is as good as T[23:8] here.
-- Versions stand in for data, as in the message model.
-- A CONTROL write flushes as FLUSH does and then sets cache_off, which makes
-- every tag compare miss.

-- FAULT selects a planted fault for the check that must fail (0 is none):
-- 1 an entry is taken one cycle after the hazard check instead of in it,
-- 2 the victim's write-back leaves the entry for a queue of lowest
-- priority, so the entry can retire before it is sent,
-- 3 only a miss holds its index, so hits and lookups in the pipeline pass,
-- 4 fills go ahead of write-backs on pl_cmd, so a forced miss can read its
-- tile's record before its own write-back of it.

const
  COMMANDS : 4;
  ENTRIES : 2;
  MERGE_SLOTS : 2;
  L2_DELAY : 2;
  FAULT : 0;

type
  tile_t : 0..2;
  index_t : 0..1;
  entry_t : 0..ENTRIES-1;
  slot_t : 0..MERGE_SLOTS-1;
  version_t : 0..COMMANDS;
  seq_t : 0..COMMANDS;
  op_t : enum { SPLIT, MERGE, FLUSH, CONTROL };
  phase_t : enum { OUTPUT, COMPARE, MISS, FILL_WAIT, WORK };
  code_t : enum { DEPTH_WRITE, STENCIL_WRITE, META_WRITE, DEPTH_READ, STENCIL_READ, META_READ };
  walk_t : enum { WALK_IDLE, WALK_CHECK, WALK_OUTPUT, WALK_COMPARE, WALK_SEND, WALK_DONE };

  record_t : record
    version : version_t;
    stencil_clear : boolean;
  end;

  table_word : record
    tag : tile_t;
    rec : record_t;
  end;

  entry_rec : record
    busy : boolean;
    op : op_t;
    tile : tile_t;
    seq : seq_t;
    version : version_t;
    phase : phase_t;
    word : table_word;
    wb_pending : boolean;
    wb_word : table_word;
    fill_pending : boolean;
    own_line : boolean;
    own_version : version_t;
    rec : record_t;
    computed : boolean;
    new_clear : boolean;
    depth_sent : boolean;
    stencil_sent : boolean;
    committed : boolean;
    has_slot : boolean;
    slot : slot_t;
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

  command_rec : record
    valid : boolean;
    code : code_t;
    tile : tile_t;
    owner : entry_t;
    from_flush : boolean;
    word : table_word;
    version : version_t;
  end;

  return_rec : record
    valid : boolean;
    code : code_t;
    tile : tile_t;
    rec : record_t;
    version : version_t;
  end;

  expect_rec : record
    slot : slot_t;
    code : code_t;
  end;

var
  -- packed command source
  issued : 0..COMMANDS;
  head_valid : boolean;
  head_op : op_t;
  head_tile : tile_t;
  head_value : boolean;
  flushes : 0..2;

  -- CONTROL.CACHE_OFF
  cache_off : boolean;

  -- tables (macros) and the valid and dirty flops
  table : array [index_t] of table_word;
  valid : array [index_t] of boolean;
  dirty : array [index_t] of boolean;

  -- in-flight table, merge slots and order counters
  entries : array [entry_t] of entry_rec;
  late_entry : entry_rec;
  late_valid : boolean;
  spill_valid : boolean;
  spill_word : table_word;
  slots : array [slot_t] of slot_rec;
  split_seq : seq_t;
  merge_seq : seq_t;
  split_write_turn : seq_t;
  merge_read_turn : seq_t;
  split_done_turn : seq_t;
  merge_out_turn : seq_t;
  merge_first : boolean;

  -- flush walk
  walk : walk_t;
  walk_index : index_t;
  walk_word : table_word;

  -- plane command output register, and requests outstanding in issue order
  command : command_rec;
  fill_order : array [0..ENTRIES-1] of entry_t;
  fill_count : 0..ENTRIES;
  read_order : array [0..2*MERGE_SLOTS-1] of expect_rec;
  read_count : 0..2*MERGE_SLOTS;

  -- L2 slice: memory and its return delay line
  l2_rec : array [tile_t] of record_t;
  l2_depth : array [tile_t] of version_t;
  l2_stencil : array [tile_t] of version_t;
  returns : array [0..L2_DELAY-1] of return_rec;

  -- reference
  last_split : array [tile_t] of version_t;
  committed : array [tile_t] of version_t;

function index_of(t : tile_t) : index_t;
begin
  if t = 2 then
    return 1;
  endif;
  return 0;
end;

procedure clear_entry(var x : entry_rec);
begin
  undefine x;
  x.busy := false;
end;

procedure clear_return(var x : return_rec);
begin
  undefine x;
  x.valid := false;
end;

function retiring(x : entry_rec) : boolean;
begin
  if !x.busy | x.phase != WORK | (x.wb_pending & FAULT != 2) then
    return false;
  endif;
  if x.op = SPLIT then
    return x.committed & x.depth_sent & (x.stencil_sent | (x.computed & x.new_clear));
  endif;
  return x.depth_sent & (x.stencil_sent | x.rec.stencil_clear);
end;

function drained() : boolean;
begin
  return !command.valid & !late_valid & fill_count = 0 & read_count = 0
         & (forall e : entry_t do !entries[e].busy end)
         & (forall s : slot_t do !slots[s].busy end);
end;

startstate "reset"
begin
  issued := 0;
  head_valid := false;
  undefine head_op;
  undefine head_tile;
  undefine head_value;
  flushes := 0;
  cache_off := false;
  for i : index_t do
    undefine table[i];
    valid[i] := false;
    dirty[i] := false;
  end;
  for e : entry_t do
    clear_entry(entries[e]);
  end;
  clear_entry(late_entry);
  late_valid := false;
  spill_valid := false;
  undefine spill_word;
  for s : slot_t do
    undefine slots[s];
    slots[s].busy := false;
  end;
  split_seq := 0;
  merge_seq := 0;
  split_write_turn := 0;
  merge_read_turn := 0;
  split_done_turn := 0;
  merge_out_turn := 0;
  merge_first := true;
  walk := WALK_IDLE;
  walk_index := 0;
  undefine walk_word;
  undefine command;
  command.valid := false;
  undefine fill_order;
  fill_count := 0;
  undefine read_order;
  read_count := 0;
  for t : tile_t do
    l2_rec[t].version := 0;
    l2_rec[t].stencil_clear := false;
    l2_depth[t] := 0;
    l2_stencil[t] := 0;
    last_split[t] := 0;
    committed[t] := 0;
  end;
  for k : 0..L2_DELAY-1 do
    clear_return(returns[k]);
  end;
end;

-- Packed command source: the next command may wait any number of cycles.
-- A run has at most two register writes, each FLUSH or CONTROL with either value.

ruleset o : op_t; t : tile_t; v : boolean do
  rule "present command"
    !head_valid & issued < COMMANDS & (o = CONTROL | !v)
    & ((o != FLUSH & o != CONTROL) | (t = 0 & flushes < 2))
  ==>
  begin
    head_valid := true;
    head_op := o;
    head_tile := t;
    if o = CONTROL then
      head_value := v;
    endif;
    issued := issued + 1;
    if o = FLUSH | o = CONTROL then
      flushes := flushes + 1;
    endif;
  end;
end;

ruleset ready : boolean; out_ready : boolean; new_clear : boolean do
  rule "clock"
    true
  ==>
  var old : array [entry_t] of entry_rec;
      view : array [entry_t] of entry_rec;
      old_slots : array [slot_t] of slot_rec;
      old_table : array [index_t] of table_word;
      old_valid : array [index_t] of boolean;
      old_dirty : array [index_t] of boolean;
      old_command : command_rec;
      old_walk : walk_t;
      arriving : return_rec;
      port_busy : boolean;
      accept : boolean;
      found : boolean;
      free : entry_t;
      i : index_t;
      e : entry_t;
      s : slot_t;
      wb_found : boolean;
      wb_entry : entry_t;
      fill_found : boolean;
      fill_entry : entry_t;
      read_found : boolean;
      read_entry : entry_t;
      write_found : boolean;
      write_entry : entry_t;
  begin
    old := entries;
    old_slots := slots;
    old_table := table;
    old_valid := valid;
    old_dirty := dirty;
    old_command := command;
    old_walk := walk;
    port_busy := false;

    -- L2 delay line
    arriving := returns[0];
    for k : 0..L2_DELAY-2 do
      returns[k] := returns[k+1];
    end;
    clear_return(returns[L2_DELAY-1]);

    -- Fill install has the table port first, because pl_rsp is never held.
    if arriving.valid & arriving.code = META_READ then
      if fill_count = 0 then
        error "fill response with no fill outstanding";
      endif;
      e := fill_order[0];
      if !old[e].busy | old[e].phase != FILL_WAIT | old[e].tile != arriving.tile then
        error "fill response that the entry does not expect";
      endif;
      i := index_of(arriving.tile);
      assert !old_valid[i] "fill over a valid line";
      table[i].tag := arriving.tile;
      table[i].rec := arriving.rec;
      valid[i] := true;
      dirty[i] := false;
      entries[e].rec := arriving.rec;
      entries[e].phase := WORK;
      for k : 0..ENTRIES-2 do
        if k + 1 < fill_count then
          fill_order[k] := fill_order[k+1];
        endif;
      end;
      fill_count := fill_count - 1;
      undefine fill_order[fill_count];
      port_busy := true;
    endif;

    -- Read data into the merge slots
    if arriving.valid & arriving.code != META_READ then
      if read_count = 0 then
        error "read data with no read outstanding";
      endif;
      s := read_order[0].slot;
      if !old_slots[s].busy | read_order[0].code != arriving.code | old_slots[s].tile != arriving.tile then
        error "read data that the merge slot does not expect";
      endif;
      if arriving.code = DEPTH_READ then
        slots[s].depth_in := true;
        slots[s].depth_version := arriving.version;
      else
        slots[s].stencil_in := true;
        slots[s].stencil_version := arriving.version;
      endif;
      for k : 0..2*MERGE_SLOTS-2 do
        if k + 1 < read_count then
          read_order[k] := read_order[k+1];
        endif;
      end;
      read_count := read_count - 1;
      undefine read_order[read_count];
    endif;

    -- Split commit writes both tables in one cycle, oldest split first.
    if !port_busy then
      found := false;
      for x : entry_t do
        if old[x].busy & old[x].op = SPLIT & old[x].phase = WORK & old[x].computed
           & !old[x].committed then
          if !found then
            found := true;
            e := x;
          elsif old[x].seq < old[e].seq then
            e := x;
          endif;
        endif;
      end;
      if found then
        i := index_of(old[e].tile);
        assert old_valid[i] & old_table[i].tag = old[e].tile "commit without the tile's line";
        assert old[e].version > committed[old[e].tile] "record overwritten by an older one";
        table[i].rec.version := old[e].version;
        table[i].rec.stencil_clear := old[e].new_clear;
        dirty[i] := true;
        committed[old[e].tile] := old[e].version;
        entries[e].committed := true;
        port_busy := true;
      endif;
    endif;

    -- Flush walk: a dirty line is read through the same port and written
    -- back, a clean one is only invalidated.
    if old_walk = WALK_CHECK then
      if old_valid[walk_index] & old_dirty[walk_index] then
        if !port_busy then
          walk_word := old_table[walk_index];
          walk := WALK_OUTPUT;
          port_busy := true;
        endif;
      else
        valid[walk_index] := false;
        undefine table[walk_index];
        if walk_index = 1 then
          walk := WALK_DONE;
        else
          walk_index := walk_index + 1;
        endif;
      endif;
    elsif old_walk = WALK_OUTPUT then
      walk := WALK_COMPARE;
    elsif old_walk = WALK_COMPARE then
      valid[walk_index] := false;
      dirty[walk_index] := false;
      undefine table[walk_index];
      walk := WALK_SEND;
    elsif old_walk = WALK_DONE & (!old_command.valid | ready) then
      if head_op = CONTROL then
        cache_off := head_value;
      endif;
      walk := WALK_IDLE;
      walk_index := 0;
      head_valid := false;
      undefine head_op;
      undefine head_tile;
      undefine head_value;
    elsif old_walk = WALK_IDLE & head_valid & (head_op = FLUSH | head_op = CONTROL) & drained() then
      walk := WALK_CHECK;
      walk_index := 0;
    endif;

    -- Lookup stage 3: compare the tag and act. With the cache off, a line
    -- that holds the tile's own record is a victim like any other, and the
    -- refill must bring back the version that the line held.
    for x : entry_t do
      if old[x].busy & old[x].phase = COMPARE then
        i := index_of(old[x].tile);
        if old_valid[i] & old[x].word.tag = old[x].tile & !cache_off then
          entries[x].rec := old[x].word.rec;
          entries[x].phase := WORK;
        else
          if old_valid[i] & old_dirty[i] then
            entries[x].wb_pending := true;
            entries[x].wb_word := old[x].word;
          endif;
          if old_valid[i] & old[x].word.tag = old[x].tile then
            entries[x].own_line := true;
            entries[x].own_version := old[x].word.rec.version;
          endif;
          valid[i] := false;
          dirty[i] := false;
          undefine table[i];
          entries[x].fill_pending := true;
          entries[x].phase := MISS;
        endif;
        undefine entries[x].word;
      endif;
    end;

    -- Lookup stage 2: macro output registered
    for x : entry_t do
      if old[x].busy & old[x].phase = OUTPUT then
        entries[x].phase := COMPARE;
      endif;
    end;

    -- Entry written one cycle late (planted fault 1 only)
    if late_valid then
      found := false;
      for x : entry_t do
        if !old[x].busy & !found then
          found := true;
          entries[x] := late_entry;
          late_valid := false;
          clear_entry(late_entry);
        endif;
      end;
    endif;

    -- Lookup stage 1: hazard check, entry and table read in one cycle
    accept := false;
    if head_valid & head_op != FLUSH & head_op != CONTROL & old_walk = WALK_IDLE & !port_busy
       & !late_valid then
      found := false;
      for x : entry_t do
        if !old[x].busy & !found then
          found := true;
          free := x;
        endif;
      end;
      if FAULT = 3 then
        accept := found
          & !(exists x : entry_t do
                old[x].busy & (old[x].phase = MISS | old[x].phase = FILL_WAIT)
                & index_of(old[x].tile) = index_of(head_tile)
              end);
      else
        accept := found
          & !(exists x : entry_t do old[x].busy & index_of(old[x].tile) = index_of(head_tile) end);
      endif;
    endif;
    if accept then
      i := index_of(head_tile);
      clear_entry(late_entry);
      late_entry.busy := true;
      late_entry.op := head_op;
      late_entry.tile := head_tile;
      late_entry.phase := OUTPUT;
      if old_valid[i] then
        late_entry.word := old_table[i];
      endif;
      late_entry.wb_pending := false;
      late_entry.fill_pending := false;
      late_entry.own_line := false;
      late_entry.depth_sent := false;
      late_entry.stencil_sent := false;
      late_entry.has_slot := false;
      if head_op = SPLIT then
        last_split[head_tile] := last_split[head_tile] + 1;
        late_entry.version := last_split[head_tile];
        late_entry.seq := split_seq;
        split_seq := split_seq + 1;
        late_entry.computed := false;
        late_entry.committed := false;
      else
        late_entry.version := last_split[head_tile];
        late_entry.seq := merge_seq;
        merge_seq := merge_seq + 1;
      endif;
      if FAULT = 1 then
        late_valid := true;
      else
        entries[free] := late_entry;
        clear_entry(late_entry);
      endif;
      head_valid := false;
      undefine head_op;
      undefine head_tile;
    endif;

    -- Split compaction result, one cycle after the record is known
    for x : entry_t do
      if old[x].busy & old[x].op = SPLIT & old[x].phase = WORK & !old[x].computed then
        entries[x].computed := true;
        entries[x].new_clear := new_clear;
      endif;
    end;

    -- Merge slot reserved in merge order before any read goes out
    for x : entry_t do
      if old[x].busy & old[x].op = MERGE & old[x].phase = WORK & !old[x].has_slot
         & old[x].seq = merge_read_turn then
        found := false;
        for y : slot_t do
          if !old_slots[y].busy & !found then
            found := true;
            s := y;
          endif;
        end;
        if found then
          slots[s].busy := true;
          slots[s].tile := old[x].tile;
          slots[s].seq := old[x].seq;
          slots[s].version := old[x].version;
          slots[s].rec := old[x].rec;
          slots[s].depth_in := false;
          slots[s].stencil_in := false;
          entries[x].has_slot := true;
          entries[x].slot := s;
        endif;
      endif;
    end;

    -- pl_cmd: the L2 takes the output register, which then loads the next pick.
    if old_command.valid & ready then
      if old_command.code = META_WRITE then
        assert old_command.word.rec.version > l2_rec[old_command.tile].version "record overwritten by an older one";
        assert old_command.word.rec.version = committed[old_command.tile] "write-back of a record that is not the latest";
        l2_rec[old_command.tile] := old_command.word.rec;
        if FAULT = 2 & old_command.from_flush & spill_valid then
          spill_valid := false;
          undefine spill_word;
        elsif !old_command.from_flush then
          entries[old_command.owner].wb_pending := false;
          undefine entries[old_command.owner].wb_word;
        endif;
      elsif old_command.code = META_READ then
        if old[old_command.owner].own_line then
          assert l2_rec[old_command.tile].version = old[old_command.owner].own_version
            "refill of the tile's own line read another version";
        endif;
        assert l2_rec[old_command.tile].version = committed[old_command.tile] "fill read a stale record";
        returns[L2_DELAY-1].valid := true;
        returns[L2_DELAY-1].code := META_READ;
        returns[L2_DELAY-1].tile := old_command.tile;
        returns[L2_DELAY-1].rec := l2_rec[old_command.tile];
        entries[old_command.owner].phase := FILL_WAIT;
        fill_order[fill_count] := old_command.owner;
        fill_count := fill_count + 1;
      elsif old_command.code = DEPTH_WRITE then
        assert old_command.version > l2_depth[old_command.tile] "depth plane overwritten by an older one";
        assert old[old_command.owner].seq = split_done_turn "split writes out of command order";
        l2_depth[old_command.tile] := old_command.version;
        entries[old_command.owner].depth_sent := true;
        split_done_turn := split_done_turn + 1;
      elsif old_command.code = STENCIL_WRITE then
        assert old_command.version > l2_stencil[old_command.tile] "stencil line overwritten by an older one";
        l2_stencil[old_command.tile] := old_command.version;
        entries[old_command.owner].stencil_sent := true;
      else
        returns[L2_DELAY-1].valid := true;
        returns[L2_DELAY-1].code := old_command.code;
        returns[L2_DELAY-1].tile := old_command.tile;
        if old_command.code = DEPTH_READ then
          returns[L2_DELAY-1].version := l2_depth[old_command.tile];
          entries[old_command.owner].depth_sent := true;
        else
          returns[L2_DELAY-1].version := l2_stencil[old_command.tile];
          entries[old_command.owner].stencil_sent := true;
        endif;
        read_order[read_count].slot := old[old_command.owner].slot;
        read_order[read_count].code := old_command.code;
        read_count := read_count + 1;
      endif;
      undefine command;
      command.valid := false;
    endif;

    -- Pick for the output register, from the registers at the start of the
    -- cycle with the command just taken by the L2 already counted. That
    -- bypass lets pl_cmd stream without a bubble.
    view := old;
    if old_command.valid & ready & !old_command.from_flush then
      if old_command.code = META_WRITE then
        view[old_command.owner].wb_pending := false;
      elsif old_command.code = DEPTH_WRITE | old_command.code = DEPTH_READ then
        view[old_command.owner].depth_sent := true;
      elsif old_command.code = STENCIL_WRITE | old_command.code = STENCIL_READ then
        view[old_command.owner].stencil_sent := true;
      endif;
    endif;
    wb_found := false;
    fill_found := false;
    read_found := false;
    write_found := false;
    for x : entry_t do
      if view[x].busy then
        if view[x].wb_pending then
          wb_found := true;
          wb_entry := x;
        endif;
        if view[x].fill_pending & (!view[x].wb_pending | FAULT = 2 | FAULT = 4) then
          fill_found := true;
          fill_entry := x;
        endif;
        if view[x].op = MERGE & view[x].has_slot
           & (!view[x].depth_sent | (!view[x].rec.stencil_clear & !view[x].stencil_sent)) then
          read_found := true;
          read_entry := x;
        endif;
        if view[x].op = SPLIT & view[x].computed & view[x].seq = split_write_turn
           & (!view[x].depth_sent | (!view[x].new_clear & !view[x].stencil_sent)) then
          write_found := true;
          write_entry := x;
        endif;
      endif;
    end;
    if FAULT = 2 | (FAULT = 4 & fill_found) then
      wb_found := false;
    endif;
    if !command.valid then
      if wb_found then
        command.valid := true;
        command.code := META_WRITE;
        command.tile := view[wb_entry].wb_word.tag;
        command.owner := wb_entry;
        command.from_flush := false;
        command.word := view[wb_entry].wb_word;
      elsif old_walk = WALK_SEND & walk = WALK_SEND then
        command.valid := true;
        command.code := META_WRITE;
        command.tile := walk_word.tag;
        command.from_flush := true;
        command.word := walk_word;
        undefine walk_word;
        if walk_index = 1 then
          walk := WALK_DONE;
        else
          walk_index := walk_index + 1;
          walk := WALK_CHECK;
        endif;
      elsif fill_found then
        command.valid := true;
        command.code := META_READ;
        command.tile := view[fill_entry].tile;
        command.owner := fill_entry;
        command.from_flush := false;
        entries[fill_entry].fill_pending := false;
      elsif read_found | write_found then
        if read_found & write_found then
          read_found := merge_first;
          merge_first := !merge_first;
        endif;
        command.valid := true;
        command.from_flush := false;
        if read_found then
          command.owner := read_entry;
          command.tile := view[read_entry].tile;
          if !view[read_entry].depth_sent then
            command.code := DEPTH_READ;
          else
            command.code := STENCIL_READ;
          endif;
          if command.code = STENCIL_READ | view[read_entry].rec.stencil_clear then
            merge_read_turn := merge_read_turn + 1;
          endif;
        else
          command.owner := write_entry;
          command.tile := view[write_entry].tile;
          command.version := view[write_entry].version;
          if !view[write_entry].depth_sent then
            command.code := DEPTH_WRITE;
          else
            command.code := STENCIL_WRITE;
          endif;
          if command.code = STENCIL_WRITE | view[write_entry].new_clear then
            split_write_turn := split_write_turn + 1;
          endif;
        endif;
      elsif spill_valid then
        command.valid := true;
        command.code := META_WRITE;
        command.tile := spill_word.tag;
        command.from_flush := true;
        command.word := spill_word;
      endif;
    endif;

    -- pk_out in merge order
    for y : slot_t do
      if old_slots[y].busy & old_slots[y].seq = merge_out_turn & out_ready
         & old_slots[y].depth_in & (old_slots[y].stencil_in | old_slots[y].rec.stencil_clear) then
        assert old_slots[y].rec.version = old_slots[y].version "merge returned another version's record";
        assert old_slots[y].depth_version = old_slots[y].version "merge returned another version's depth";
        assert old_slots[y].rec.stencil_clear | old_slots[y].stencil_version = old_slots[y].version "merge returned another version's stencil";
        merge_out_turn := merge_out_turn + 1;
        undefine slots[y];
        slots[y].busy := false;
      endif;
    end;

    -- Retire at the end of the cycle, seen by the next cycle's hazard check
    for x : entry_t do
      if retiring(entries[x]) & !(FAULT = 2 & entries[x].wb_pending & spill_valid) then
        if FAULT = 2 & entries[x].wb_pending then
          spill_valid := true;
          spill_word := entries[x].wb_word;
        endif;
        clear_entry(entries[x]);
      endif;
    end;
  end;
end;

function finished() : boolean;
begin
  return issued = COMMANDS & !head_valid & walk = WALK_IDLE & drained()
         & (forall k : 0..L2_DELAY-1 do !returns[k].valid end);
end;

-- Ownership

invariant "one in-flight entry per table index"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & entries[e1].busy & entries[e2].busy)
    -> index_of(entries[e1].tile) != index_of(entries[e2].tile)
  end end;

invariant "a tile's latest record has one owner"
  forall t : tile_t do
    (valid[index_of(t)] & table[index_of(t)].tag = t
      -> table[index_of(t)].rec.version = committed[t]
         & (dirty[index_of(t)] | l2_rec[t].version = committed[t]))
    & (!(valid[index_of(t)] & table[index_of(t)].tag = t & dirty[index_of(t)])
       & !(exists e : entry_t do
             entries[e].busy & entries[e].wb_pending
             & entries[e].wb_word.tag = t
           end)
       & !(walk = WALK_SEND & walk_word.tag = t)
       & !(spill_valid & spill_word.tag = t)
       & !(command.valid & command.code = META_WRITE & command.tile = t)
       -> l2_rec[t].version = committed[t])
  end;

-- Deadlock

liveness "every accepted command finishes"
  finished();

-- Collisions that the run must reach

cover "a command waits on the hazard check"
  head_valid & head_op != FLUSH & head_op != CONTROL
  & exists x : entry_t do entries[x].busy & index_of(entries[x].tile) = index_of(head_tile) end;

cover "a dirty victim is written back"
  exists x : entry_t do entries[x].busy & entries[x].wb_pending end;

cover "a flush writes back a dirty line"
  walk = WALK_SEND;

cover "a merge returns a split's tile"
  exists y : slot_t do slots[y].busy & slots[y].version > 0 & slots[y].depth_in end;

cover "a merge of a clear tile skips the stencil read"
  exists y : slot_t do slots[y].busy & slots[y].rec.stencil_clear & slots[y].depth_in end;

cover "a forced miss writes back the tile's own record"
  exists x : entry_t do
    entries[x].busy & entries[x].wb_pending & entries[x].wb_word.tag = entries[x].tile
  end;

cover "a merge with the cache off returns a split's tile"
  cache_off & exists y : slot_t do slots[y].busy & slots[y].version > 0 & slots[y].depth_in end;
