-- slot protocol as messages between units, without timing

const
  SLOT_COUNT: 2;
  BLOCK_COUNT: 3;
  TILE_COUNT: 3;
  USES_MAX: 3;

type
  slot_t: 0..SLOT_COUNT-1;
  block_t: 0..BLOCK_COUNT-1;
  block_count_t: 0..BLOCK_COUNT;
  tile_t: 0..TILE_COUNT-1;
  tile_count_t: 0..TILE_COUNT;
  uses_t: 1..USES_MAX;
  use_count_t: 0..USES_MAX;
  depth_t: 0..SLOT_COUNT;
  plane_t: 0..1;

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
    plane: plane_t;
  end;

  done_t: record
    slot: slot_t;
    plane: plane_t;
  end;

  release_t: record
    mask: array [slot_t] of boolean;
    plane: plane_t;
  end;

  plane_phase_t: enum { RUNNING, DRAINING, ENDED };
  prefetch_phase_t: enum { PF_IDLE, PF_ENTRY, PF_WAIT, PF_FINISHED, PF_STOPPED };
  error_t: enum { NO_ERROR, ERR_HIT, ERR_MISS, ERR_NO_SLOT, ERR_USES_LEFT, ERR_AXI };

var
  -- plane control
  plane_phase: plane_phase_t;
  plane: plane_t;
  lookahead: 1..BLOCK_COUNT;
  plane_error: error_t;

  -- slot table
  slots: array [slot_t] of slot_entry_t;

  -- prefetcher
  pf_phase: prefetch_phase_t;
  pf_block: block_count_t;
  pf_position: tile_count_t;
  pf_wait_tile: tile_t;
  pf_wait_uses: uses_t;
  building: block_entry_t;
  blocks_open: block_count_t;

  -- block queue, head at 0
  queue: array [block_t] of block_entry_t;
  queue_depth: block_count_t;

  -- tile requests in AXI order, decoder input
  requests: array [slot_t] of request_t;
  request_depth: depth_t;

  -- decoder and tile cache write path
  decoding: boolean;
  decode_request: request_t;
  dones: array [slot_t] of done_t;
  done_depth: depth_t;

  -- bank address generator and release
  filtering: boolean;
  filter_block: block_entry_t;
  releases: array [block_t] of release_t;
  release_depth: block_count_t;
  blocks_filtered: block_count_t;

  -- ghost: banks, list and expected outcome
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

function lookup(t: tile_t): depth_t;
begin
  for s: slot_t do
    if slots[s].state != FREE & slots[s].use_count > 0 & slots[s].tag = t then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

function lowest_free(): depth_t;
begin
  for s: slot_t do
    if slots[s].state = FREE then
      return s;
    end;
  end;
  return SLOT_COUNT;
end;

function slot_needed(s: slot_t): boolean;
begin
  if filtering & exists t: tile_t do filter_block.listed[t] & filter_block.map[t] = s end then
    return true;
  end;
  for b: block_t do
    if b < queue_depth & exists t: tile_t do queue[b].listed[t] & queue[b].map[t] = s end then
      return true;
    end;
  end;
  for r: block_t do
    if r < release_depth & releases[r].mask[s] then
      return true;
    end;
  end;
  return exists t: tile_t do building.listed[t] & building.map[t] = s end;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].tag;
  slots[s].use_count := 0;
  slots[s].queued := 0;
  undefine content[s];
end;

procedure clear_block(var b: block_entry_t);
begin
  undefine b.index;
  for t: tile_t do
    b.listed[t] := false;
    undefine b.map[t];
  end;
end;

procedure stop_plane(e: error_t);
begin
  plane_error := e;
  plane_phase := DRAINING;
  pf_phase := PF_STOPPED;
  undefine pf_block;
  undefine pf_position;
  undefine pf_wait_tile;
  undefine pf_wait_uses;
  clear_block(building);
  for b: block_t do
    clear_block(queue[b]);
  end;
  queue_depth := 0;
  blocks_open := 0;
  filtering := false;
  clear_block(filter_block);
end;

-- a slot becomes free again when both counts are zero and its tile is complete
procedure settle(s: slot_t);
begin
  if slots[s].state = READY & slots[s].use_count = 0 & slots[s].queued = 0 then
    clear_slot(s);
  end;
end;

procedure allocate(s: slot_t; t: tile_t; uses: uses_t);
begin
  assert !slot_needed(s) "slot reallocated while a block still needs it";
  slots[s].state := LOADING;
  slots[s].tag := t;
  slots[s].use_count := uses - 1;
  slots[s].queued := 1;
  undefine content[s];
  assert request_depth < SLOT_COUNT "request queue overflow";
  requests[request_depth].slot := s;
  requests[request_depth].tile := t;
  requests[request_depth].plane := plane;
  request_depth := request_depth + 1;
  building.listed[t] := true;
  building.map[t] := s;
  pf_position := t + 1;
  pf_phase := PF_ENTRY;
  undefine pf_wait_tile;
  undefine pf_wait_uses;
end;

-- a fetch with no free slot fails only when nothing parsed is still open
procedure try_allocate(t: tile_t; uses: uses_t);
var
  s: depth_t;
begin
  s := lowest_free();
  if s < SLOT_COUNT then
    allocate(s, t, uses);
  elsif blocks_open = 0 then
    assert limit_broken "no free slot although the list keeps the slot limit";
    stop_plane(ERR_NO_SLOT);
  else
    pf_phase := PF_WAIT;
    pf_wait_tile := t;
    pf_wait_uses := uses;
  end;
end;

procedure start_plane(l: block_count_t);
begin
  assert request_depth = 0 & !decoding & release_depth = 0 "plane starts with traffic in flight";
  plane_phase := RUNNING;
  plane := 1 - plane;
  lookahead := l;
  plane_error := NO_ERROR;
  for s: slot_t do
    clear_slot(s);
  end;
  pf_phase := PF_IDLE;
  pf_block := 0;
  undefine pf_position;
  undefine pf_wait_tile;
  undefine pf_wait_uses;
  clear_block(building);
  blocks_open := 0;
  for b: block_t do
    clear_block(queue[b]);
  end;
  queue_depth := 0;
  filtering := false;
  clear_block(filter_block);
  blocks_filtered := 0;
  for t: tile_t do
    tool_left[t] := 0;
    in_record[t] := false;
  end;
  list_bad := false;
  limit_broken := false;
end;


startstate "reset"
  plane := 0;
  plane_phase := ENDED;
  undefine lookahead;
  plane_error := NO_ERROR;
  for s: slot_t do
    clear_slot(s);
  end;
  pf_phase := PF_IDLE;
  undefine pf_block;
  undefine pf_position;
  undefine pf_wait_tile;
  undefine pf_wait_uses;
  clear_block(building);
  blocks_open := 0;
  for b: block_t do
    clear_block(queue[b]);
    undefine releases[b];
  end;
  queue_depth := 0;
  for s: slot_t do
    undefine requests[s];
    undefine dones[s];
  end;
  request_depth := 0;
  decoding := false;
  undefine decode_request;
  done_depth := 0;
  filtering := false;
  clear_block(filter_block);
  release_depth := 0;
  blocks_filtered := 0;
  for t: tile_t do
    tool_left[t] := 0;
    in_record[t] := false;
  end;
  list_bad := false;
  limit_broken := false;
end;


-- plane control

ruleset l: 1..BLOCK_COUNT do
  rule "plane start"
    plane_phase = ENDED
  ==>
    start_plane(l);
  end;
end;

rule "axi error"
  plane_phase = RUNNING
==>
  stop_plane(ERR_AXI);
end;

rule "plane done"
  plane_phase = RUNNING & blocks_filtered = BLOCK_COUNT & release_depth = 0
==>
  assert !list_bad & !limit_broken "bad list completes without an error";
  assert request_depth = 0 & !decoding "tiles still loading at the plane end";
  plane_phase := ENDED;
  undefine lookahead;
  undefine pf_block;
  pf_phase := PF_IDLE;
end;

-- the drain ends when the reader, decoder, prefetcher and read pipeline are idle and
-- the tile cache has no completion left to report
rule "drain complete"
  plane_phase = DRAINING & request_depth = 0 & !decoding & done_depth = 0 & release_depth = 0
==>
  plane_phase := ENDED;
  undefine lookahead;
  pf_phase := PF_IDLE;
end;


-- prefetcher

rule "record start"
  plane_phase = RUNNING & pf_phase = PF_IDLE & pf_block < BLOCK_COUNT & blocks_open < lookahead
==>
  pf_phase := PF_ENTRY;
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

ruleset t: tile_t do
  rule "use entry"
    plane_phase = RUNNING & pf_phase = PF_ENTRY & t >= pf_position
  ==>
  var
    s: depth_t;
  begin
    if tool_left[t] = 0 then
      list_bad := true;
    else
      tool_left[t] := tool_left[t] - 1;
    end;
    in_record[t] := true;

    s := lookup(t);
    if s = SLOT_COUNT then
      assert list_bad "use misses on a good list";
      stop_plane(ERR_MISS);
    else
      slots[s].use_count := slots[s].use_count - 1;
      slots[s].queued := slots[s].queued + 1;
      building.listed[t] := true;
      building.map[t] := s;
      pf_position := t + 1;
    end;
  end;

  ruleset uses: uses_t do
    rule "fetch entry"
      plane_phase = RUNNING & pf_phase = PF_ENTRY & t >= pf_position & uses <= BLOCK_COUNT - pf_block + 1
    ==>
      if tool_left[t] > 0 then
        list_bad := true;
      end;
      tool_left[t] := uses - 1;
      in_record[t] := true;
      if live_count() > SLOT_COUNT then
        limit_broken := true;
      end;

      if lookup(t) != SLOT_COUNT then
        assert list_bad "fetch hits on a good list";
        stop_plane(ERR_HIT);
      else
        try_allocate(t, uses);
      end;
    end;
  end;
end;

rule "retry allocation"
  plane_phase = RUNNING & pf_phase = PF_WAIT & (lowest_free() < SLOT_COUNT | blocks_open = 0)
==>
  try_allocate(pf_wait_tile, pf_wait_uses);
end;

rule "record end"
  plane_phase = RUNNING & pf_phase = PF_ENTRY & exists t: tile_t do building.listed[t] end
==>
  queue[queue_depth] := building;
  queue_depth := queue_depth + 1;
  blocks_open := blocks_open + 1;
  clear_block(building);
  undefine pf_position;
  pf_block := pf_block + 1;
  pf_phase := PF_IDLE;
  if pf_block = BLOCK_COUNT then
    pf_phase := PF_FINISHED;
    undefine pf_block;
    for t: tile_t do
      if tool_left[t] > 0 then
        list_bad := true;
      end;
      in_record[t] := false;
    end;
    if exists s: slot_t do slots[s].state != FREE & slots[s].use_count > 0 end then
      assert list_bad "uses left on a good list";
      stop_plane(ERR_USES_LEFT);
    end;
  end;
end;


-- AXI reader and decoder, in request order

rule "decode start"
  request_depth > 0 & !decoding
==>
  decoding := true;
  decode_request := requests[0];
  for i: slot_t do
    if i + 1 < request_depth then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[request_depth - 1];
  request_depth := request_depth - 1;
end;

rule "decode finish"
  decoding
==>
  if plane_phase = RUNNING then
    assert decode_request.plane = plane "decoder writes a tile of another plane";
    assert slots[decode_request.slot].state = LOADING "decoder writes a slot that is not loading";
    assert slots[decode_request.slot].tag = decode_request.tile "decoder writes another tile's slot";
    assert !(filtering & exists t: tile_t do
                 filter_block.listed[t] & filter_block.map[t] = decode_request.slot end)
      "slot written while read";
    content[decode_request.slot] := decode_request.tile;
  end;
  assert done_depth < SLOT_COUNT "completion queue overflow";
  dones[done_depth].slot := decode_request.slot;
  dones[done_depth].plane := decode_request.plane;
  done_depth := done_depth + 1;
  decoding := false;
  undefine decode_request;
end;

rule "drain discards request"
  plane_phase = DRAINING & request_depth > 0
==>
  for i: slot_t do
    if i + 1 < request_depth then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[request_depth - 1];
  request_depth := request_depth - 1;
end;

rule "drain discards decode"
  plane_phase = DRAINING & decoding
==>
  decoding := false;
  undefine decode_request;
end;

rule "tile done"
  done_depth > 0
==>
var
  s: slot_t;
begin
  s := dones[0].slot;
  if plane_phase = RUNNING then
    assert dones[0].plane = plane "tile done of another plane";
    assert slots[s].state = LOADING "tile done for a slot that is not loading";
    slots[s].state := READY;
    settle(s);
  end;
  for i: slot_t do
    if i + 1 < done_depth then
      dones[i] := dones[i + 1];
    end;
  end;
  undefine dones[done_depth - 1];
  done_depth := done_depth - 1;
end;


-- bank address generator and release

rule "block start"
  plane_phase = RUNNING & !filtering & queue_depth > 0
  & forall t: tile_t do !queue[0].listed[t] | slots[queue[0].map[t]].state = READY end
==>
  assert queue[0].index = blocks_filtered "blocks out of order";
  filter_block := queue[0];
  for b: block_t do
    if b + 1 < queue_depth then
      queue[b] := queue[b + 1];
    end;
  end;
  clear_block(queue[queue_depth - 1]);
  queue_depth := queue_depth - 1;
  filtering := true;
end;

rule "block reads"
  plane_phase = RUNNING & filtering
==>
  for t: tile_t do
    if filter_block.listed[t] then
      assert slots[filter_block.map[t]].state = READY "block reads a slot that is not ready";
      assert content[filter_block.map[t]] = t "block reads another tile";
    end;
  end;
  assert release_depth < BLOCK_COUNT "release queue overflow";
  for s: slot_t do
    releases[release_depth].mask[s] := exists t: tile_t do
                                         filter_block.listed[t] & filter_block.map[t] = s end;
  end;
  releases[release_depth].plane := plane;
  release_depth := release_depth + 1;
  filtering := false;
  clear_block(filter_block);
  blocks_filtered := blocks_filtered + 1;
end;

rule "release"
  release_depth > 0
==>
  if plane_phase = RUNNING then
    assert releases[0].plane = plane "release of another plane";
    for s: slot_t do
      if releases[0].mask[s] then
        assert slots[s].state = READY & slots[s].queued > 0 "release of a slot with nothing queued";
        slots[s].queued := slots[s].queued - 1;
        settle(s);
      end;
    end;
    blocks_open := blocks_open - 1;
  end;
  for r: block_t do
    if r + 1 < release_depth then
      releases[r] := releases[r + 1];
    end;
  end;
  undefine releases[release_depth - 1];
  release_depth := release_depth - 1;
end;


-- properties

invariant "use counts follow the list"
  plane_phase != RUNNING | list_bad |
  forall t: tile_t do
    tool_left[t] = 0 | (pf_phase = PF_WAIT & pf_wait_tile = t) |
    exists s: slot_t do slots[s].state != FREE & slots[s].tag = t & slots[s].use_count = tool_left[t] end
  end;

invariant "one used slot per tag"
  forall s: slot_t do forall u: slot_t do
    s = u | slots[s].state = FREE | slots[u].state = FREE |
    slots[s].use_count = 0 | slots[u].use_count = 0 | slots[s].tag != slots[u].tag
  end end;

invariant "open blocks counted"
  plane_phase != RUNNING |
  blocks_open = queue_depth + (filtering ? 1 : 0) + release_depth;

liveness "every plane ends"
  plane_phase = ENDED;
