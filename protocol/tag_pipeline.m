const
  DEPTH: 1;
  WAYS: 2;
  TILES: 3;
  FIFO_DEPTH: 2;
  BEATS: 2;
  OUTPUT_DEPTH: 2;
  ORDER: 2;
  SURFACES: 2;

  -- false for release 1.0, in which every applied write drops every line
  DROP_BY_OWNER: true;

  -- set one false to bring back the fault that its fix removed
  FIX_R2: true;
  FIX_R3: true;
  FIX_R4: true;
  FIX_R5: true;
  OWNER_KEPT_ON_HIT: true;
  WRITE_DROPS_LINES: true;
  APPLY_WHEN_IDLE: true;

  HOLDERS: FIFO_DEPTH + 3;

type
  Way: 0..WAYS - 1;
  Tile: scalarset(TILES);
  Surface: scalarset(SURFACES);
  Register: enum { reg_base, reg_size, reg_pitch, reg_meta, reg_clear };
  Drop: enum { no_drop, owned_lines, all_lines };
  Order: 0..ORDER - 1;
  Holders: 0..HOLDERS;
  LineState: enum { invalid, pending, valid };

  -- what the banks hold: the tile, the surface whose descriptor filled it, and
  -- whether that surface's BASE, META and CLEAR are unwritten since the fill
  Texels: record
    tile: Tile;
    surface: Surface;
    current: boolean;
  end;

  Line: record
    state: LineState;
    tag: Tile;
    owner: Surface;
    references: Holders;
    data: Texels;
  end;

  Fill: record
    way: Way;
    surface: Surface;
  end;

  -- a footprint: its tile, and from the compare on its way
  Footprint: record
    busy: boolean;
    tile: Tile;
    hit: boolean;
    way: Way;
    order: Order;
  end;

var
  lines: array [Way] of Line;
  least_recent: Way;

  compare: Footprint;
  span: array [1..DEPTH] of Footprint;
  written: Footprint;
  fifo: array [0..FIFO_DEPTH - 1] of Footprint;
  fifo_count: 0..FIFO_DEPTH;
  head: Footprint;
  reader: Footprint;
  responses: 0..OUTPUT_DEPTH;

  fills: array [0..WAYS - 1] of Fill;
  fill_count: 0..WAYS;
  beat: 0..BEATS - 1;

  next_order: Order;
  expected_order: Order;

  dropping: Drop;
  dropped_surface: Surface;

-- functions

function holds(footprint: Footprint; way: Way): boolean;
begin
  return footprint.busy & footprint.way = way;
end;

-- footprints that own a reference on the line under the release rule in force
function holders(way: Way): Holders;
var total: Holders;
begin
  total := 0;
  if holds(written, way) then
    total := total + 1;
  end;
  for index: 0..FIFO_DEPTH - 1 do
    if index < fifo_count then
      if holds(fifo[index], way) then
        total := total + 1;
      end;
    end;
  end;
  if holds(head, way) then
    total := total + 1;
  end;
  if FIX_R2 & holds(reader, way) then
    total := total + 1;
  end;
  return total;
end;

function idle(): boolean;
begin
  return !compare.busy & !written.busy & fifo_count = 0 & !head.busy
         & !reader.busy & responses = 0 & fill_count = 0
         & forall stage: 1..DEPTH do !span[stage].busy end;
end;

function allocatable(way: Way): boolean;
begin
  switch lines[way].state
    case invalid: return FIX_R4;
    case valid: return lines[way].references = 0;
    else return false;
  end;
end;

-- pseudo-LRU choice among the allocatable ways, WAYS when there is none
function victim(): 0..WAYS;
begin
  if allocatable(least_recent) then
    return least_recent;
  end;
  for way: Way do
    if allocatable(way) then
      return way;
    end;
  end;
  return WAYS;
end;

procedure lookup(var footprint: Footprint);
begin
  footprint.hit := false;
  undefine footprint.way;
  for way: Way do
    if lines[way].state != invalid then
      if lines[way].tag = footprint.tile then
        footprint.hit := true;
        footprint.way := way;
      end;
    end;
  end;
end;

procedure empty(var footprint: Footprint);
begin
  undefine footprint;
  footprint.busy := false;
end;

procedure release(footprint: Footprint);
begin
  assert lines[footprint.way].references > 0 "reference released twice";
  lines[footprint.way].references := lines[footprint.way].references - 1;
end;

-- a tag write seen by a compare result behind it
procedure forward(var footprint: Footprint; way: Way; tile: Tile);
begin
  if footprint.busy then
    if footprint.hit then
      if footprint.way = way & footprint.tile != tile then
        footprint.hit := false;
        undefine footprint.way;
      end;
    elsif footprint.tile = tile then
      footprint.hit := true;
      footprint.way := way;
    end;
  end;
end;

procedure clock(request: Footprint; surface: Surface; ready: boolean; start: boolean);
var
  write_beat: boolean;
  depart: boolean;
  capture: boolean;
  to_reader: boolean;
  read_fifo: boolean;
  bypass: boolean;
  to_fifo: boolean;
  resolve: boolean;
  advance: boolean;
  chosen: 0..WAYS;
  completed: Way;
  filler: Surface;
begin
  -- decisions on the state before the edge
  write_beat := beat > 0 | start & fill_count > 0;
  depart := responses > 0 & ready;
  capture := reader.busy & !write_beat & (responses < OUTPUT_DEPTH | depart);
  to_reader := head.busy & (!reader.busy | capture);
  if to_reader then
    to_reader := lines[head.way].state = valid;
  end;
  read_fifo := fifo_count > 0 & (!head.busy | to_reader);
  bypass := !FIX_R3 & fifo_count = 0 & written.busy;
  to_fifo := written.busy & !bypass & (fifo_count < FIFO_DEPTH | read_fifo);

  resolve := false;
  chosen := WAYS;
  if span[DEPTH].busy then
    if !span[DEPTH].hit then
      chosen := victim();
    end;
    resolve := (span[DEPTH].hit | chosen < WAYS) & (!written.busy | to_fifo | bypass);
  end;
  advance := !span[DEPTH].busy | resolve;

  -- lines dropped by the packet applied before this edge
  if dropping != no_drop then
    for way: Way do
      alias line: lines[way] do
        if line.state != invalid & (dropping = all_lines | line.owner = dropped_surface) then
          assert line.references = 0 & line.state != pending "line dropped while referenced or pending";
          line.state := invalid;
          undefine line.tag;
          undefine line.owner;
          undefine line.data;
        end;
      end;
    end;
    dropping := no_drop;
    undefine dropped_surface;
  end;

  -- bank read and response
  if capture then
    alias line: lines[reader.way] do
      assert line.state = valid "bank read of a line that is not valid";
      assert line.data.tile = reader.tile "bank read returns another tile";
      assert line.data.current "bank read returns texels of an old descriptor";
    end;
    assert reader.order = expected_order "response out of request order";
    expected_order := (expected_order + 1) % ORDER;
    if FIX_R2 then
      release(reader);
    end;
  end;
  if depart then
    responses := responses - 1;
  end;
  if capture then
    responses := responses + 1;
  end;

  -- fill write beats, in allocation order
  if write_beat then
    if beat = BEATS - 1 then
      completed := fills[0].way;
      filler := fills[0].surface;
      for index: 0..WAYS - 2 do
        if index + 1 < fill_count then
          fills[index] := fills[index + 1];
        end;
      end;
      fill_count := fill_count - 1;
      undefine fills[fill_count];
      beat := 0;
      alias line: lines[completed] do
        assert line.state = pending "fill completes a line that is not pending";
        line.state := valid;
        line.data.tile := line.tag;
        line.data.surface := filler;
        line.data.current := true;
      end;
    else
      beat := beat + 1;
    end;
  end;

  -- early release at the head check, the fault of R2
  if to_reader & !FIX_R2 then
    release(head);
  end;

  -- resolve, allocate, references and tag write
  if resolve then
    alias resolving: span[DEPTH] do
      if resolving.hit then
        alias line: lines[resolving.way] do
          assert line.state != invalid & line.tag = resolving.tile "hit on a line that holds another tile";
          line.references := line.references + 1;
          if !OWNER_KEPT_ON_HIT then
            line.owner := surface;
          end;
        end;
      else
        resolving.way := chosen;
        alias line: lines[chosen] do
          assert holders(chosen) = 0 & !(holds(reader, chosen) & !capture) "line refilled while referenced";
          line.state := pending;
          line.tag := resolving.tile;
          line.owner := surface;
          line.references := 1;
          undefine line.data;
        end;
        fills[fill_count].way := chosen;
        fills[fill_count].surface := surface;
        fill_count := fill_count + 1;
        -- the compares behind see the new tag, at every depth once fixed
        for stage: 1..DEPTH do
          if FIX_R5 & stage < DEPTH then
            forward(span[stage], chosen, resolving.tile);
          end;
        end;
      end;
      least_recent := 1 - resolving.way;
    end;
  end;

  -- reader and head registers
  if to_reader then
    reader := head;
  elsif capture then
    empty(reader);
  end;
  if bypass then
    head := written;
  elsif read_fifo then
    head := fifo[0];
    for index: 0..FIFO_DEPTH - 2 do
      fifo[index] := fifo[index + 1];
    end;
    fifo_count := fifo_count - 1;
    empty(fifo[fifo_count]);
  elsif to_reader then
    empty(head);
  end;

  -- FIFO write
  if to_fifo then
    fifo[fifo_count] := written;
    fifo_count := fifo_count + 1;
  end;
  if resolve then
    written := span[DEPTH];
    undefine written.hit;
  elsif to_fifo | bypass then
    empty(written);
  end;

  -- compare and the stages up to the tag write
  if advance then
    for offset: 0..DEPTH - 1 do
      if offset < DEPTH - 1 then
        span[DEPTH - offset] := span[DEPTH - offset - 1];
      end;
    end;
    span[1] := compare;
    if compare.busy then
      lookup(span[1]);
    end;
    compare := request;
    if request.busy then
      compare.order := next_order;
      next_order := (next_order + 1) % ORDER;
    end;
  end;
end;

startstate "reset released"
begin
  for way: Way do
    lines[way].state := invalid;
    undefine lines[way].tag;
    undefine lines[way].owner;
    lines[way].references := 0;
    undefine lines[way].data;
  end;
  least_recent := 0;
  empty(compare);
  for stage: 1..DEPTH do
    empty(span[stage]);
  end;
  empty(written);
  for index: 0..FIFO_DEPTH - 1 do
    empty(fifo[index]);
  end;
  fifo_count := 0;
  empty(head);
  empty(reader);
  responses := 0;
  undefine fills;
  fill_count := 0;
  beat := 0;
  next_order := 0;
  expected_order := 0;
  dropping := no_drop;
  undefine dropped_surface;
end;

-- one clock edge, with rsp_ready and the first beat of a fill as inputs that
-- are offered only where they can change the outcome
-- The surface of a footprint is read only as it resolves, so it is an input of
-- that edge, which keeps it out of the compare stages.

ruleset tile: Tile; surface: Surface; ready: boolean; start: boolean do
  rule "clock, request valid"
    (responses > 0 | !ready) & (fill_count > 0 & beat = 0 | !start)
    & dropping = no_drop
  ==>
  var request: Footprint;
  begin
    empty(request);
    request.busy := true;
    request.tile := tile;
    clock(request, surface, ready, start);
  end;
end;

ruleset surface: Surface; ready: boolean; start: boolean do
  rule "clock, no request"
    (responses > 0 | !ready) & (fill_count > 0 & beat = 0 | !start)
  ==>
  var request: Footprint;
  begin
    empty(request);
    clock(request, surface, ready, start);
  end;
end;

-- ring packets, applied only while the cache is idle
-- The lines are dropped at the next edge, which accepts no request because
-- req_ready is still low then.

rule "invalidate"
  dropping = no_drop & (idle() | !APPLY_WHEN_IDLE)
==>
begin
  dropping := all_lines;
end;

ruleset surface: Surface; register: Register do
  rule "register write"
    dropping = no_drop & (idle() | !APPLY_WHEN_IDLE)
  ==>
  begin
    if register = reg_base | register = reg_meta | register = reg_clear then
      for way: Way do
        if lines[way].state = valid & lines[way].data.surface = surface then
          lines[way].data.current := false;
        end;
      end;
      if !DROP_BY_OWNER then
        dropping := all_lines;
      elsif WRITE_DROPS_LINES then
        dropping := owned_lines;
        dropped_surface := surface;
      end;
    elsif !DROP_BY_OWNER then
      dropping := all_lines;
    end;
  end;
end;

-- checks

invariant "no tile resident in two ways"
  lines[0].state != invalid & lines[1].state != invalid
  -> lines[0].tag != lines[1].tag;

invariant "reference counts match the footprints holding them"
  forall way: Way do
    lines[way].references = holders(way)
  end;

invariant "pending lines are queued for a fill"
  forall way: Way do
    lines[way].state = pending
    -> exists index: 0..WAYS - 1 do
         index < fill_count & fills[index].way = way
       end
  end;

invariant "valid lines filled under the current descriptor of their owner"
  dropping = no_drop
  -> forall way: Way do
       lines[way].state = valid
       -> lines[way].data.surface = lines[way].owner
          & lines[way].data.current
     end;

liveness "every accepted footprint responds"
  !compare.busy & !written.busy & fifo_count = 0 & !head.busy & !reader.busy
  & forall stage: 1..DEPTH do !span[stage].busy end;
