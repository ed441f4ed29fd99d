-- L2 read protocol of the engine: the reader's bursts and ID tracking, the key read's reorder
-- buffer, an L2 that returns bursts out of order and interleaved, core reset alone, both resets,
-- and error responses.
--
-- Left out: the 4 KB split of a burst (a burst here is min(MAX_LEN, beats left)), the array base
-- address, burst ordering in time (every interleaving is explored instead), the two macros'
-- port conflicts, the data values (a beat carries only a tag naming the read, build and address
-- that asked for it), the bounds values and the centroid stream after the reorder buffer. RREADY
-- is always 1 and the data channel holds one beat. The release of rst_n is not modelled apart,
-- so the core leaves reset as soon as the port is quiet. The sizes are 2 IDs, bursts of at most 2
-- beats and 5-beat arrays, the smallest at which an ID is reused within one read and two IDs are
-- in flight together. Each path has at most 2 core resets alone, 1 reset of both and 2 error
-- responses.

const
  IDS: 2;
  MAX_LEN: 2;
  BEATS: 5;
  CORE_RESETS: 2;
  BOTH_RESETS: 1;
  ERRORS: 2;

type
  id_t: 0..IDS-1;
  addr_t: 0..BEATS-1;
  pointer_t: 0..BEATS;
  beat_t: 0..MAX_LEN-1;
  length_t: 1..MAX_LEN;
  generation_t: 0..1;
  read_t: enum { BOUNDS, KEYS };
  phase_t: enum { IDLE, BOUNDS_READ, KEYS_READ };

  -- identity of the read that asked for a beat, carried with the beat for checking only
  tag_t: record
    generation: generation_t;
    kind: read_t;
    addr: addr_t;
    failed: boolean;
  end;

  address_channel_t: record
    valid: boolean;
    id: id_t;
    addr: addr_t;
    length: length_t;
    generation: generation_t;
    kind: read_t;
  end;

  data_channel_t: record
    valid: boolean;
    id: id_t;
    last: boolean;
    failed: boolean;
    tag: tag_t;
  end;

  -- outstanding beats per ID, kept through a core reset alone
  tracking_t: record
    busy: boolean;
    left: length_t;
  end;

  -- key read ownership of an ID's reorder slots, core state
  owner_t: record
    held: boolean;
    base: addr_t;
    length: length_t;
  end;

  slot_t: record
    full: boolean;
    tag: tag_t;
  end;

  l2_burst_t: record
    active: boolean;
    next: addr_t;
    left: length_t;
    generation: generation_t;
    kind: read_t;
  end;

var
  -- core
  in_reset: boolean;
  phase: phase_t;
  generation: generation_t;
  issue: pointer_t;
  readout: pointer_t;
  seen: array [addr_t] of boolean;
  failed: boolean;
  owner: array [id_t] of owner_t;
  slot: array [id_t] of array [beat_t] of slot_t;

  -- tracking and the AXI channels
  tracking: array [id_t] of tracking_t;
  ar: address_channel_t;
  r: data_channel_t;

  -- L2
  l2: array [id_t] of l2_burst_t;

  -- events left to explore
  core_resets_left: 0..CORE_RESETS;
  both_resets_left: 0..BOTH_RESETS;
  errors_left: 0..ERRORS;

function quiet(): boolean;
begin
  if ar.valid then return false; end;
  for i: id_t do
    if tracking[i].busy then return false; end;
  end;
  return true;
end;

-- A key read holds an ID until its last beat has been read out of the reorder buffer, because a
-- new burst on that ID writes the same slots. Freeing it at the last beat loses data.
function id_free(i: id_t): boolean;
begin
  return !tracking[i].busy & !owner[i].held;
end;

procedure clear_core();
begin
  phase := IDLE;
  failed := false;
  undefine issue;
  undefine readout;
  for a: addr_t do seen[a] := false; end;
  for i: id_t do
    owner[i].held := false;
    undefine owner[i].base;
    undefine owner[i].length;
    for b: beat_t do
      slot[i][b].full := false;
      undefine slot[i][b].tag;
    end;
  end;
end;

procedure clear_tracking();
begin
  ar.valid := false;
  undefine ar.id; undefine ar.addr; undefine ar.length; undefine ar.generation; undefine ar.kind;
  r.valid := false;
  undefine r.id; undefine r.last; undefine r.failed; undefine r.tag;
  for i: id_t do
    tracking[i].busy := false;
    undefine tracking[i].left;
    l2[i].active := false;
    undefine l2[i].next; undefine l2[i].left; undefine l2[i].generation; undefine l2[i].kind;
  end;
end;

startstate
  in_reset := false;
  generation := 0;
  clear_core();
  clear_tracking();
  core_resets_left := CORE_RESETS;
  both_resets_left := BOTH_RESETS;
  errors_left := ERRORS;
end;

-- build start
rule "start build"
  phase = IDLE & !in_reset
==>
begin
  assert quiet() "build starts with reads outstanding";
  generation := 1 - generation;
  phase := BOUNDS_READ;
  issue := 0;
  failed := false;
end;

-- read address
ruleset i: id_t do
  rule "issue burst"
    (phase = BOUNDS_READ | phase = KEYS_READ) & !in_reset & !failed & issue < BEATS & !ar.valid & id_free(i)
  ==>
  var length: length_t;
  begin
    if BEATS - issue < MAX_LEN then length := BEATS - issue; else length := MAX_LEN; end;
    ar.valid := true;
    ar.id := i;
    ar.addr := issue;
    ar.length := length;
    ar.generation := generation;
    ar.kind := (phase = BOUNDS_READ) ? BOUNDS : KEYS;
    tracking[i].busy := true;
    tracking[i].left := length;
    if phase = KEYS_READ then
      owner[i].held := true;
      owner[i].base := issue;
      owner[i].length := length;
    end;
    issue := issue + length;
  end;
end;

-- L2 side
rule "L2 accepts address"
  ar.valid
==>
begin
  assert !l2[ar.id].active "ID reused while its burst is active";
  l2[ar.id].active := true;
  l2[ar.id].next := ar.addr;
  l2[ar.id].left := ar.length;
  l2[ar.id].generation := ar.generation;
  l2[ar.id].kind := ar.kind;
  ar.valid := false;
  undefine ar.id; undefine ar.addr; undefine ar.length; undefine ar.generation; undefine ar.kind;
end;

ruleset i: id_t; failing: boolean do
  rule "L2 returns beat"
    l2[i].active & !r.valid & (!failing | errors_left > 0)
  ==>
  begin
    r.valid := true;
    r.id := i;
    r.last := l2[i].left = 1;
    r.failed := failing;
    r.tag.generation := l2[i].generation;
    r.tag.kind := l2[i].kind;
    r.tag.addr := l2[i].next;
    r.tag.failed := failing;
    if failing then errors_left := errors_left - 1; end;
    if l2[i].left = 1 then
      l2[i].active := false;
      undefine l2[i].next; undefine l2[i].left; undefine l2[i].generation; undefine l2[i].kind;
    else
      l2[i].left := l2[i].left - 1;
      l2[i].next := l2[i].next + 1;
    end;
  end;
end;

-- read data
rule "take beat"
  r.valid
==>
var i: id_t;
var index: beat_t;
begin
  i := r.id;
  assert tracking[i].busy "beat on an ID with nothing outstanding";
  assert r.last = (tracking[i].left = 1) "RLAST disagrees with the beats outstanding";

  if in_reset | failed then
    -- dropped while draining
  elsif r.failed then
    failed := true;
  elsif phase = BOUNDS_READ then
    assert r.tag.kind = BOUNDS & r.tag.generation = generation "stale beat in the bounds read";
    assert !seen[r.tag.addr] "bounds beat taken twice";
    seen[r.tag.addr] := true;
  elsif phase = KEYS_READ then
    assert owner[i].held "key beat for an ID with no reorder slots";
    index := owner[i].length - tracking[i].left;
    assert !slot[i][index].full "reorder slot overwritten before read-out";
    slot[i][index].full := true;
    slot[i][index].tag := r.tag;
  else
    error "beat while idle";
  end;

  if r.last then
    tracking[i].busy := false;
    undefine tracking[i].left;
  else
    tracking[i].left := tracking[i].left - 1;
  end;
  r.valid := false;
  undefine r.id; undefine r.last; undefine r.failed; undefine r.tag;
end;

-- reorder buffer read-out in address order
ruleset i: id_t do
  rule "read out beat"
    phase = KEYS_READ & !in_reset & !failed & readout < BEATS & owner[i].held
    & owner[i].base <= readout & readout < owner[i].base + owner[i].length
    & slot[i][readout - owner[i].base].full
  ==>
  var index: beat_t;
  begin
    index := readout - owner[i].base;
    assert slot[i][index].tag.addr = readout "reorder slot holds another address";
    assert slot[i][index].tag.generation = generation & slot[i][index].tag.kind = KEYS "reorder slot holds a stale beat";
    assert !slot[i][index].tag.failed "errored beat used";
    slot[i][index].full := false;
    undefine slot[i][index].tag;
    readout := readout + 1;
    if readout = owner[i].base + owner[i].length then
      owner[i].held := false;
      undefine owner[i].base;
      undefine owner[i].length;
    end;
  end;
end;

-- read done
rule "bounds read done"
  phase = BOUNDS_READ & !in_reset & (issue = BEATS | failed) & quiet()
==>
begin
  if failed then
    clear_core();
  else
    for a: addr_t do
      assert seen[a] "bounds read done with a beat missing";
      seen[a] := false;
    end;
    phase := KEYS_READ;
    issue := 0;
    readout := 0;
  end;
end;

rule "key read done"
  phase = KEYS_READ & !in_reset & quiet() & (failed | readout = BEATS)
==>
begin
  clear_core();
end;

-- resets
rule "core reset alone"
  core_resets_left > 0 & !in_reset
==>
begin
  core_resets_left := core_resets_left - 1;
  in_reset := true;
  clear_core();
end;

rule "core reset release"
  in_reset & quiet()
==>
begin
  in_reset := false;
end;

rule "both resets"
  both_resets_left > 0
==>
begin
  both_resets_left := both_resets_left - 1;
  in_reset := false;
  clear_core();
  clear_tracking();
end;

-- properties
invariant "core idle through its reset"
  in_reset -> (phase = IDLE);

invariant "owned slots only"
  forall i: id_t do forall b: beat_t do
    slot[i][b].full -> owner[i].held & b < owner[i].length
  end end;

invariant "L2 and reader agree on outstanding bursts"
  forall i: id_t do
    l2[i].active -> tracking[i].busy
  end;

liveness "every build ends"
  phase = IDLE & !in_reset;
