const
  L2_CREDITS: 2;
  SLOTS: 3;
  MOST_SECTORS: 3;
  RAW_SECTORS: 4;
  FILLS: 3;
  LANDINGS: SLOTS + 1;
  FAR_END_HELD: 2 * LANDINGS;

  -- set one false to bring back the fault that its fix removed
  FIX_R1: true;
  FIX_R6: true;
  FAR_END_RELEASED_FIRST: true;
  IN_ORDER_ISSUE: true;

type
  FillIndex: 0..FILLS - 1;
  FillCount: 0..FILLS;
  Identity: 0..FILLS - 1;
  Sector: 0..RAW_SECTORS - 1;
  SectorCount: 0..RAW_SECTORS;
  Kind: enum { cleared, compressed, raw };
  Metadata: enum { metadata_missing, metadata_requested, metadata_known };

  Fill: record
    identity: Identity;
    kind: Kind;
    metadata: Metadata;
    sectors: SectorCount;
    issued: SectorCount;
    landed: SectorCount;
    written: SectorCount;
  end;

  -- one request, as the cache reserved it and as the far end holds it
  Request: record
    identity: Identity;
    metadata: boolean;
    sector: Sector;
    stale: boolean;
  end;

var
  cache_in_reset: boolean;
  credits: 0..L2_CREDITS;
  fills: array [FillIndex] of Fill;
  fill_count: FillCount;
  slots_used: 0..SLOTS;
  landings: array [0..LANDINGS - 1] of Request;
  landing_count: 0..LANDINGS;

  far_end_in_reset: boolean;
  far_end_input: array [0..L2_CREDITS - 1] of Request;
  input_count: 0..L2_CREDITS;
  far_end_owed: array [0..FAR_END_HELD - 1] of Request;
  owed_count: 0..FAR_END_HELD;
  credit_wire: 0..FAR_END_HELD;

  resets_left: 0..1;

-- sequencer functions

function held_back(index: FillIndex): boolean;
begin
  return FIX_R1 & index > 0 & fills[index].kind = compressed
         & fills[index].metadata = metadata_known
         & fills[index].issued + 1 = fills[index].sectors;
end;

function issuing(): FillCount;
begin
  for index: FillIndex do
    if index < fill_count then
      if fills[index].metadata != metadata_known
         | fills[index].issued < fills[index].sectors then
        if IN_ORDER_ISSUE | !held_back(index) then
          return index;
        end;
      end;
    end;
  end;
  return fill_count;
end;

function free_identity(): Identity;
var taken: boolean;
begin
  for identity: Identity do
    taken := false;
    for index: FillIndex do
      if index < fill_count then
        if fills[index].identity = identity then
          taken := true;
        end;
      end;
    end;
    if !taken then
      return identity;
    end;
  end;
  error "no free fill identity";
end;

function holder(identity: Identity): FillCount;
begin
  for index: FillIndex do
    if index < fill_count then
      if fills[index].identity = identity then
        return index;
      end;
    end;
  end;
  return fill_count;
end;

function metadata_outstanding(): boolean;
begin
  return exists index: FillIndex do
    index < fill_count & fills[index].metadata = metadata_requested
  end;
end;

function same_request(a: Request; b: Request): boolean;
begin
  if a.identity != b.identity | a.metadata != b.metadata then
    return false;
  end;
  return a.metadata | a.sector = b.sector;
end;

function slots_held(): 0..FILLS * RAW_SECTORS;
var total: 0..FILLS * RAW_SECTORS;
begin
  total := 0;
  for index: FillIndex do
    if index < fill_count then
      switch fills[index].kind
        case raw: total := total + fills[index].issued - fills[index].written;
        case compressed: total := total + fills[index].issued;
        else
      end;
    end;
  end;
  return total;
end;

function landings_held(): 0..FILLS * (RAW_SECTORS + 1);
var total: 0..FILLS * (RAW_SECTORS + 1);
begin
  total := 0;
  for index: FillIndex do
    if index < fill_count then
      total := total + fills[index].issued - fills[index].landed;
      if fills[index].metadata = metadata_requested then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

procedure send(request: Request);
begin
  assert !far_end_in_reset "request reaches the L2 far end in reset";
  assert input_count < L2_CREDITS "request without a free far end buffer";
  credits := credits - 1;
  landings[landing_count] := request;
  landing_count := landing_count + 1;
  far_end_input[input_count] := request;
  input_count := input_count + 1;
end;

procedure retire_head();
begin
  for index: FillIndex do
    if index < fill_count - 1 then
      fills[index] := fills[index + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fills[fill_count];
end;

startstate "reset released"
begin
  cache_in_reset := false;
  credits := L2_CREDITS;
  undefine fills;
  fill_count := 0;
  slots_used := 0;
  undefine landings;
  landing_count := 0;
  far_end_in_reset := false;
  undefine far_end_input;
  input_count := 0;
  undefine far_end_owed;
  owed_count := 0;
  credit_wire := 0;
  resets_left := 1;
end;

-- miss queue

ruleset code: 0..MOST_SECTORS + 1; cached: boolean do
  rule "miss allocated"
    !cache_in_reset & fill_count < FILLS
  ==>
  begin
    alias fill: fills[fill_count] do
      fill.identity := free_identity();
      if code = 0 then
        fill.kind := cleared;
        fill.sectors := 0;
      elsif code <= MOST_SECTORS then
        fill.kind := compressed;
        fill.sectors := code;
      else
        fill.kind := raw;
        fill.sectors := RAW_SECTORS;
      end;
      if cached then
        fill.metadata := metadata_known;
      else
        fill.metadata := metadata_missing;
      end;
      fill.issued := 0;
      fill.landed := 0;
      fill.written := 0;
    end;
    fill_count := fill_count + 1;
  end;
end;

-- requests

rule "metadata requested"
  !cache_in_reset & issuing() < fill_count & credits > 0
  & fills[issuing()].metadata = metadata_missing
==>
var request: Request;
begin
  assert !metadata_outstanding() "metadata line buffer already reserved";
  alias fill: fills[issuing()] do
    request.identity := fill.identity;
    request.metadata := true;
    undefine request.sector;
    request.stale := false;
    fill.metadata := metadata_requested;
    send(request);
  end;
end;

rule "sector requested"
  !cache_in_reset & issuing() < fill_count & credits > 0 & slots_used < SLOTS
  & fills[issuing()].metadata = metadata_known
  & fills[issuing()].issued < fills[issuing()].sectors
  -- the last sector of a compressed tile waits until every earlier fill is written
  & !held_back(issuing())
==>
var request: Request;
begin
  alias fill: fills[issuing()] do
    request.identity := fill.identity;
    request.metadata := false;
    request.sector := fill.issued;
    request.stale := false;
    fill.issued := fill.issued + 1;
    slots_used := slots_used + 1;
    send(request);
  end;
end;

-- far end

rule "far end takes request"
  !far_end_in_reset & input_count > 0
==>
begin
  assert owed_count < FAR_END_HELD "far end holds more requests than landing places";
  far_end_owed[owed_count] := far_end_input[0];
  owed_count := owed_count + 1;
  for index: 0..L2_CREDITS - 2 do
    far_end_input[index] := far_end_input[index + 1];
  end;
  input_count := input_count - 1;
  undefine far_end_input[input_count];
  credit_wire := credit_wire + 1;
end;

rule "credit returns"
  credit_wire > 0
==>
begin
  assert !cache_in_reset "credit reaches the cache port in reset";
  assert credits < L2_CREDITS "credit beyond L2_CREDITS";
  credits := credits + 1;
  credit_wire := credit_wire - 1;
end;

rule "beat returns"
  !far_end_in_reset & owed_count > 0
==>
var beat: Request;
    index: FillCount;
begin
  beat := far_end_owed[0];
  for position: 0..FAR_END_HELD - 2 do
    far_end_owed[position] := far_end_owed[position + 1];
  end;
  owed_count := owed_count - 1;
  undefine far_end_owed[owed_count];

  assert !cache_in_reset "beat reaches the cache port in reset";
  assert !beat.stale "beat of a request from before the core reset";
  assert landing_count > 0 "beat without a reserved landing place";
  assert same_request(landings[0], beat) "beat out of request order";

  for position: 0..LANDINGS - 2 do
    landings[position] := landings[position + 1];
  end;
  landing_count := landing_count - 1;
  undefine landings[landing_count];

  index := holder(beat.identity);
  assert index < fill_count "beat for a fill that no longer exists";
  alias fill: fills[index] do
    if beat.metadata then
      assert fill.metadata = metadata_requested "metadata beat not expected";
      fill.metadata := metadata_known;
    else
      assert beat.sector = fill.landed "sector beat out of tile order";
      fill.landed := fill.landed + 1;
      if fill.kind = compressed & fill.landed = fill.sectors then
        assert index = 0 "last compressed sector lands while an earlier fill still writes";
      end;
    end;
  end;
end;

-- bank writes, head of the miss queue only

rule "bank write"
  !cache_in_reset & fill_count > 0
  & fills[0].metadata = metadata_known
  & (fills[0].kind = cleared
     | fills[0].kind = raw & fills[0].written < fills[0].landed
     | fills[0].kind = compressed & fills[0].landed = fills[0].sectors)
==>
begin
  alias fill: fills[0] do
    switch fill.kind
      case cleared:
        retire_head();
      case raw:
        fill.written := fill.written + 1;
        slots_used := slots_used - 1;
        if fill.written = fill.sectors then
          retire_head();
        end;
      case compressed:
        slots_used := slots_used - fill.sectors;
        retire_head();
    end;
  end;
end;

-- core reset

rule "core reset"
  resets_left > 0 & !cache_in_reset & !far_end_in_reset
==>
begin
  resets_left := 0;
  cache_in_reset := true;
  undefine credits;
  undefine fills;
  fill_count := 0;
  slots_used := 0;
  undefine landings;
  landing_count := 0;
  if FIX_R6 then
    far_end_in_reset := true;
    undefine far_end_input;
    input_count := 0;
    undefine far_end_owed;
    owed_count := 0;
    credit_wire := 0;
  else
    for index: 0..L2_CREDITS - 1 do
      if index < input_count then
        far_end_input[index].stale := true;
      end;
    end;
    for index: 0..FAR_END_HELD - 1 do
      if index < owed_count then
        far_end_owed[index].stale := true;
      end;
    end;
  end;
end;

-- the two ends leave reset through their own synchronizers
rule "far end leaves reset"
  far_end_in_reset
==>
begin
  far_end_in_reset := false;
end;

rule "cache leaves reset"
  cache_in_reset & (!FAR_END_RELEASED_FIRST | !far_end_in_reset)
==>
begin
  cache_in_reset := false;
  credits := L2_CREDITS;
end;

-- checks

invariant "staging slots accounted"
  !cache_in_reset -> slots_used = slots_held();

invariant "one landing place per outstanding request"
  !cache_in_reset -> landing_count = landings_held();

invariant "credits conserved"
  FIX_R6 & !cache_in_reset & !far_end_in_reset
  -> credits + input_count + credit_wire = L2_CREDITS;

liveness "every fill completes"
  !cache_in_reset & fill_count = 0;
