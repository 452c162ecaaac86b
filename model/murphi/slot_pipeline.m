-- slot table, prefetcher entry pipeline, decoder completion and bank address issue, clock by clock

const
  SLOT_COUNT: 2;
  BLOCK_COUNT: 3;
  TILE_COUNT: 3;
  USES_MAX: 3;
  READ_CYCLES: 2;

type
  slot_t: 0..SLOT_COUNT-1;
  slot_or_none_t: 0..SLOT_COUNT;
  block_t: 0..BLOCK_COUNT-1;
  block_count_t: 0..BLOCK_COUNT;
  tile_t: 0..TILE_COUNT-1;
  tile_count_t: 0..TILE_COUNT;
  uses_t: 1..USES_MAX;
  use_count_t: 0..USES_MAX;
  read_count_t: 0..READ_CYCLES;

  slot_state_t: enum { FREE, LOADING, READY };
  slot_entry_t: record
    state: slot_state_t;
    tag: tile_t;
    use_count: use_count_t;
    queued: block_count_t;
  end;

  block_entry_t: record
    index: block_t;
    listed: array [tile_t] of boolean;
    map: array [tile_t] of slot_t;
  end;

  request_t: record
    slot: slot_t;
    tile: tile_t;
  end;

  -- the tool's next list item: an entry, or the end of the record
  item_t: enum { ITEM_NONE, ITEM_USE, ITEM_FETCH, ITEM_END };

  plane_phase_t: enum { RUNNING, ENDED };
  prefetch_phase_t: enum { P_IDLE, P_ENTRY, P_LOOKUP, P_DECIDE, P_FINISHED };
  error_t: enum { NO_ERROR, ERR_HIT, ERR_MISS, ERR_NO_SLOT, ERR_USES_LEFT };

var
  plane_phase: plane_phase_t;
  lookahead: 1..BLOCK_COUNT;
  plane_error: error_t;

  -- slot table registers
  slots: array [slot_t] of slot_entry_t;

  -- prefetcher registers
  pf_phase: prefetch_phase_t;
  pf_block: block_count_t;
  pf_position: tile_count_t;
  entry_fetch: boolean;
  entry_tile: tile_t;
  entry_uses: uses_t;
  lookup_hit: boolean;
  lookup_hit_slot: slot_t;
  lookup_free: boolean;
  lookup_free_slot: slot_t;
  lookup_open_zero: boolean;
  building: block_entry_t;
  blocks_open: block_count_t;
  request_valid: boolean;
  request: request_t;

  -- block queue, head at 0; the head's readiness is registered twice
  queue: array [block_t] of block_entry_t;
  queue_depth: block_count_t;
  head_seen: boolean;
  head_ready: boolean;

  -- AXI reader and decoder in request order, tile cache completion register
  axi: array [slot_t] of request_t;
  axi_depth: slot_or_none_t;
  done_valid: boolean;
  done_slot: slot_t;

  -- bank address generator
  bank_busy: boolean;
  bank_block: block_entry_t;
  bank_reads: read_count_t;
  blocks_filtered: block_count_t;
  read_age_1: array [slot_t] of boolean;
  read_age_2: array [slot_t] of boolean;

  -- list tool, chosen before the clock that reads the item
  item: item_t;
  item_tile: tile_t;
  item_uses: uses_t;

  -- ghost: banks and the list's intent
  content: array [slot_t] of tile_t;
  tool_left: array [tile_t] of use_count_t;
  in_record: array [tile_t] of boolean;
  list_bad: boolean;
  limit_broken: boolean;


function live_count(): tile_count_t;
var
  n: tile_count_t;
begin
  n := 0;
  for t: tile_t do
    if tool_left[t] > 0 | in_record[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function maps(b: block_entry_t; s: slot_t): boolean;
begin
  return exists t: tile_t do b.listed[t] & b.map[t] = s end;
end;

function slot_needed(s: slot_t): boolean;
begin
  if bank_busy & maps(bank_block, s) then
    return true;
  end;
  for b: block_t do
    if b < queue_depth & maps(queue[b], s) then
      return true;
    end;
  end;
  return maps(building, s);
end;

procedure clear_block(var b: block_entry_t);
begin
  undefine b.index;
  for t: tile_t do
    b.listed[t] := false;
    undefine b.map[t];
  end;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].tag;
  slots[s].use_count := 0;
  slots[s].queued := 0;
  undefine content[s];
end;

procedure clear_entry();
begin
  undefine entry_fetch;
  undefine entry_tile;
  undefine entry_uses;
end;

procedure clear_lookup();
begin
  undefine lookup_hit;
  undefine lookup_hit_slot;
  undefine lookup_free;
  undefine lookup_free_slot;
  undefine lookup_open_zero;
end;

procedure clear_item();
begin
  item := ITEM_NONE;
  undefine item_tile;
  undefine item_uses;
end;

procedure end_plane(e: error_t);
begin
  plane_error := e;
  plane_phase := ENDED;
end;

procedure reset_all();
begin
  undefine lookahead;
  plane_error := NO_ERROR;
  for s: slot_t do
    clear_slot(s);
    undefine axi[s];
    read_age_1[s] := false;
    read_age_2[s] := false;
  end;
  pf_phase := P_IDLE;
  pf_block := 0;
  undefine pf_position;
  clear_entry();
  clear_lookup();
  clear_block(building);
  blocks_open := 0;
  request_valid := false;
  undefine request;
  for b: block_t do
    clear_block(queue[b]);
  end;
  queue_depth := 0;
  head_seen := false;
  head_ready := false;
  axi_depth := 0;
  done_valid := false;
  undefine done_slot;
  bank_busy := false;
  clear_block(bank_block);
  undefine bank_reads;
  blocks_filtered := 0;
  clear_item();
  for t: tile_t do
    tool_left[t] := 0;
    in_record[t] := false;
  end;
  list_bad := false;
  limit_broken := false;
end;


startstate "reset"
  plane_phase := ENDED;
  reset_all();
end;

-- the model drops every register at a plane start; draining after an error is in the message model
ruleset l: 1..BLOCK_COUNT do
  rule "plane start"
    plane_phase = ENDED
  ==>
    reset_all();
    lookahead := l;
    plane_phase := RUNNING;
  end;
end;


-- list tool: contents of the next item, before the clock that reads it

ruleset t: tile_t do
  rule "tool use entry"
    plane_phase = RUNNING & pf_phase = P_ENTRY & item = ITEM_NONE & t >= pf_position
  ==>
    item := ITEM_USE;
    item_tile := t;
  end;

  ruleset uses: uses_t do
    rule "tool fetch entry"
      plane_phase = RUNNING & pf_phase = P_ENTRY & item = ITEM_NONE & t >= pf_position
      & uses <= BLOCK_COUNT - pf_block + 1
    ==>
      item := ITEM_FETCH;
      item_tile := t;
      item_uses := uses;
    end;
  end;
end;

rule "tool record end"
  plane_phase = RUNNING & pf_phase = P_ENTRY & item = ITEM_NONE
  & exists t: tile_t do building.listed[t] end
==>
  item := ITEM_END;
end;


-- one clock: every register takes its next value from this cycle's values

ruleset list_ready: boolean; decode: boolean; issue: boolean; accept: boolean do
  rule "clock"
    plane_phase = RUNNING & !(pf_phase = P_ENTRY & item = ITEM_NONE)
  ==>
  var
    allocate: boolean;
    allocate_slot: slot_t;
    allocate_tile: tile_t;
    allocate_uses: uses_t;
    use_hit: boolean;
    use_slot: slot_t;
    release: boolean;
    release_mask: array [slot_t] of boolean;
    read_now: array [slot_t] of boolean;
    take: boolean;
    head_now: boolean;
    join: boolean;
    write: boolean;
    write_slot: slot_t;
    queued_next: 0..BLOCK_COUNT+1;
    plane_fault: error_t;
    hit: boolean;
    hit_slot: slot_t;
    free_any: boolean;
    free_slot: slot_t;
  begin
    allocate := false;
    use_hit := false;
    release := false;
    take := false;
    join := false;
    write := false;
    plane_fault := NO_ERROR;
    for s: slot_t do
      release_mask[s] := false;
      read_now[s] := false;
    end;

    -- bank address generator: issue, and release with the last read address
    if bank_busy & issue then
      for t: tile_t do
        if bank_block.listed[t] then
          assert slots[bank_block.map[t]].state = READY "block reads a slot that is not ready";
          assert content[bank_block.map[t]] = t "block reads another tile";
          read_now[bank_block.map[t]] := true;
        end;
      end;
      if bank_reads = READ_CYCLES - 1 then
        release := true;
        release_mask := read_now;
      end;
    end;

    -- block queue head, valid only when every slot of the block was ready two clocks ago
    take := !bank_busy & queue_depth > 0 & head_ready;
    head_now := queue_depth > 0 & forall t: tile_t do
                  !queue[0].listed[t] | slots[queue[0].map[t]].state = READY end;

    -- decoder writes the tile at the head of the AXI order
    if decode & axi_depth > 0 then
      write := true;
      write_slot := axi[0].slot;
      assert slots[write_slot].state = LOADING "decoder writes a slot that is not loading";
      assert slots[write_slot].tag = axi[0].tile "decoder writes another tile's slot";
      assert !read_now[write_slot] & !read_age_1[write_slot] & !read_age_2[write_slot]
        "slot written while read";
    end;

    -- prefetcher
    switch pf_phase
    case P_IDLE:
      if pf_block < BLOCK_COUNT & blocks_open < lookahead & list_ready then
        pf_phase := P_ENTRY;
        pf_position := 0;
        clear_block(building);
        building.index := pf_block;
        for t: tile_t do
          in_record[t] := false;
        end;
        if live_count() > SLOT_COUNT then
          limit_broken := true;
        end;
      end;

    case P_ENTRY:
      if list_ready then
        if item = ITEM_END then
          join := true;
        else
          entry_fetch := item = ITEM_FETCH;
          entry_tile := item_tile;
          if item = ITEM_FETCH then
            entry_uses := item_uses;
            if tool_left[item_tile] > 0 then
              list_bad := true;
            end;
            tool_left[item_tile] := item_uses - 1;
          else
            if tool_left[item_tile] = 0 then
              list_bad := true;
            else
              tool_left[item_tile] := tool_left[item_tile] - 1;
            end;
          end;
          in_record[item_tile] := true;
          if live_count() > SLOT_COUNT then
            limit_broken := true;
          end;
          pf_position := item_tile + 1;
          pf_phase := P_LOOKUP;
        end;
        clear_item();
      end;

    -- lookup: match and free vectors are registered with the emptiness of this same cycle
    case P_LOOKUP:
      hit := false;
      free_any := false;
      for s: slot_t do
        if slots[s].state != FREE & slots[s].use_count > 0 & slots[s].tag = entry_tile then
          hit := true;
          hit_slot := s;
        end;
      end;
      for s: slot_t do
        if !free_any & slots[s].state = FREE then
          free_any := true;
          free_slot := s;
        end;
      end;
      lookup_hit := hit;
      if hit then
        lookup_hit_slot := hit_slot;
      end;
      lookup_free := free_any;
      if free_any then
        lookup_free_slot := free_slot;
      end;
      lookup_open_zero := blocks_open = 0;
      pf_phase := P_DECIDE;

    -- update, or retry the lookup
    case P_DECIDE:
      if entry_fetch then
        if lookup_hit then
          assert list_bad "fetch hits on a good list";
          plane_fault := ERR_HIT;
        elsif !lookup_free then
          if lookup_open_zero then
            assert limit_broken "no free slot although the list keeps the slot limit";
            plane_fault := ERR_NO_SLOT;
          else
            pf_phase := P_LOOKUP;
          end;
        elsif request_valid & !accept then
          pf_phase := P_LOOKUP;
        else
          allocate := true;
          allocate_slot := lookup_free_slot;
          allocate_tile := entry_tile;
          allocate_uses := entry_uses;
          assert !slot_needed(allocate_slot) "slot reallocated while a block still needs it";
          building.listed[entry_tile] := true;
          building.map[entry_tile] := allocate_slot;
          pf_phase := P_ENTRY;
        end;
      else
        if !lookup_hit then
          assert list_bad "use misses on a good list";
          plane_fault := ERR_MISS;
        else
          use_hit := true;
          use_slot := lookup_hit_slot;
          building.listed[entry_tile] := true;
          building.map[entry_tile] := use_slot;
          pf_phase := P_ENTRY;
        end;
      end;
      if pf_phase != P_DECIDE then
        clear_lookup();
      end;
      if pf_phase = P_ENTRY then
        clear_entry();
      end;

    case P_FINISHED:
    end;

    -- AXI reader takes the request register
    if request_valid & accept then
      assert axi_depth < SLOT_COUNT "AXI order overflow";
      axi[axi_depth] := request;
      axi_depth := axi_depth + 1;
      request_valid := false;
      undefine request;
    end;
    if allocate then
      request_valid := true;
      request.slot := allocate_slot;
      request.tile := allocate_tile;
    end;

    -- decoder completion register
    if write then
      content[write_slot] := axi[0].tile;
      for i: slot_t do
        if i + 1 < axi_depth then
          axi[i] := axi[i + 1];
        end;
      end;
      undefine axi[axi_depth - 1];
      axi_depth := axi_depth - 1;
    end;

    -- slot table: every change of this cycle takes effect at once
    for s: slot_t do
      if done_valid & done_slot = s then
        assert slots[s].state = LOADING "tile done for a slot that is not loading";
        slots[s].state := READY;
      end;
      queued_next := slots[s].queued;
      if use_hit & use_slot = s then
        slots[s].use_count := slots[s].use_count - 1;
        queued_next := queued_next + 1;
      end;
      if release_mask[s] then
        assert queued_next > 0 "release of a slot with nothing queued";
        queued_next := queued_next - 1;
      end;
      assert queued_next <= BLOCK_COUNT "queued count overflow";
      slots[s].queued := queued_next;
      if allocate & allocate_slot = s then
        assert slots[s].state = FREE & !release_mask[s] & !(done_valid & done_slot = s)
          "allocation meets another change";
        slots[s].state := LOADING;
        slots[s].tag := allocate_tile;
        slots[s].use_count := allocate_uses - 1;
        slots[s].queued := 1;
        undefine content[s];
      end;
      if slots[s].state = READY & slots[s].use_count = 0 & slots[s].queued = 0 then
        clear_slot(s);
      end;
    end;
    done_valid := write;
    if write then
      done_slot := write_slot;
    else
      undefine done_slot;
    end;

    -- read history for the write check
    read_age_2 := read_age_1;
    read_age_1 := read_now;

    -- bank address generator registers
    if bank_busy & issue then
      if bank_reads = READ_CYCLES - 1 then
        bank_busy := false;
        clear_block(bank_block);
        undefine bank_reads;
        blocks_filtered := blocks_filtered + 1;
      else
        bank_reads := bank_reads + 1;
      end;
    end;
    if take then
      head_seen := false;
      head_ready := false;
    else
      head_ready := queue_depth > 0 & head_seen;
      head_seen := head_now;
    end;
    if take then
      assert forall t: tile_t do !queue[0].listed[t] | slots[queue[0].map[t]].state = READY end
        "block starts on a slot that is not ready";
      assert queue[0].index = blocks_filtered "blocks out of order";
      bank_busy := true;
      bank_block := queue[0];
      bank_reads := 0;
      for b: block_t do
        if b + 1 < queue_depth then
          queue[b] := queue[b + 1];
        end;
      end;
      clear_block(queue[queue_depth - 1]);
      queue_depth := queue_depth - 1;
    end;

    -- block queue join and open count
    if join then
      queue[queue_depth] := building;
      queue_depth := queue_depth + 1;
      clear_block(building);
      undefine pf_position;
      pf_block := pf_block + 1;
      pf_phase := P_IDLE;
    end;
    if join & !release then
      blocks_open := blocks_open + 1;
    elsif release & !join then
      blocks_open := blocks_open - 1;
    end;

    -- end of the list: uses left over are checked on the table after the last update
    if join & pf_block = BLOCK_COUNT then
      pf_phase := P_FINISHED;
      undefine pf_block;
      for t: tile_t do
        if tool_left[t] > 0 then
          list_bad := true;
        end;
        in_record[t] := false;
      end;
      if exists s: slot_t do slots[s].state != FREE & slots[s].use_count > 0 end then
        assert list_bad "uses left on a good list";
        plane_fault := ERR_USES_LEFT;
      end;
    end;

    if plane_fault != NO_ERROR then
      end_plane(plane_fault);
    elsif blocks_filtered = BLOCK_COUNT then
      assert !list_bad & !limit_broken "bad list completes without an error";
      assert axi_depth = 0 & !request_valid & !done_valid "tiles still loading at the plane end";
      end_plane(NO_ERROR);
    end;
  end;
end;


-- properties

invariant "open blocks counted"
  plane_phase != RUNNING |
  blocks_open = queue_depth + (bank_busy ? 1 : 0);

invariant "one used slot per tag"
  forall s: slot_t do forall u: slot_t do
    s = u | slots[s].state = FREE | slots[u].state = FREE |
    slots[s].use_count = 0 | slots[u].use_count = 0 | slots[s].tag != slots[u].tag
  end end;

liveness "every plane ends"
  plane_phase = ENDED;
