-- Scatter path of one sort pass, cycle by cycle: read sequencer with its reservation count, offset
-- table, shared queue store, enq flops, the allocator's copy, credits and grants, grant flops, the
-- dequeue, out flops, crossbar, input flops, bank write queues with reads winning, credit flops,
-- and the pass-end condition.
--
-- Sizes: 2 slices, 2 banks a slice, 2 lanes, 3 entries a slice, a store of 2 slots, write queues
-- of 2 with 2 credits. The latencies are the engine's: read issue to offset table 3, offset table
-- to store 1, one flop on each side of every crossing, allocator copy 1, crossbar 1, input flop to
-- write queue 1, credit flop to counter 1.
--
-- Left out: keys, histograms and the offset table's arithmetic (each entry takes any destination
-- slice and bank when it leaves the offset table, which includes every real assignment), the
-- turnaround, the drain and emit stage, the slices' busy outputs, and more than one pass at a time
-- (after a pass ends the model starts the next one from empty). With 2 banks a slice a read pair
-- covers both banks, so a reading slice blocks all its own bank writes in that cycle.

const
  SLICES: 2;
  BANKS: 2;
  LANES: 2;
  ENTRIES: 3;
  SLOTS: 2;
  WQ_DEPTH: 2;
  TOTAL: SLICES * ENTRIES;
  -- the longest pass at these sizes takes 41 cycles, so a pass that stops making progress fails
  PASS_LIMIT: 41;
  CHOICES: SLICES * BANKS;

type
  slice_t: 0..SLICES-1;
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  index_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  depth_t: 0..WQ_DEPTH-1;
  choice_t: 0..CHOICES-1;

  entry_t: record
    source: slice_t;
    index: index_t;
    target: slice_t;
    bank: bank_t;
  end;

  lane_register_t: record
    valid: boolean;
    entry: entry_t;
  end;
  lanes_t: array [lane_t] of lane_register_t;

  queue_t: record
    count: 0..SLOTS;
    item: array [slot_t] of entry_t;
  end;

  write_queue_t: record
    count: 0..WQ_DEPTH;
    item: array [depth_t] of entry_t;
  end;

  -- the granted entries travel with the grant for checking only
  grant_t: record
    valid: boolean;
    target: slice_t;
    count: 1..LANES;
    entry: array [lane_t] of entry_t;
  end;

  read_stage_t: record
    count: 0..LANES;
    first: index_t;
  end;

var
  -- source slices
  next_read: array [slice_t] of 0..ENTRIES;
  reserved: array [slice_t] of 0..SLOTS;
  read_stage: array [slice_t] of array [1..3] of read_stage_t;
  store: array [slice_t] of array [slice_t] of queue_t;
  enq_flop: array [slice_t] of lanes_t;
  grant_flop: array [slice_t] of grant_t;
  out_flop: array [slice_t] of lanes_t;

  -- spine
  enq_top: array [slice_t] of lanes_t;
  copy: array [slice_t] of array [slice_t] of queue_t;
  credits: array [slice_t] of array [bank_t] of 0..WQ_DEPTH;
  grant_top: array [slice_t] of grant_t;
  out_top: array [slice_t] of lanes_t;
  crossbar: array [slice_t] of lanes_t;
  credit_top: array [slice_t] of array [bank_t] of boolean;
  first_target: slice_t;
  source_pointer: array [slice_t] of slice_t;
  granted: 0..TOTAL;
  age: 0..PASS_LIMIT;

  -- destination slices
  in_flop: array [slice_t] of lanes_t;
  write_queue: array [slice_t] of array [bank_t] of write_queue_t;
  credit_flop: array [slice_t] of array [bank_t] of boolean;
  written: array [slice_t] of array [index_t] of boolean;
  read_before: array [slice_t] of boolean;

procedure clear_lanes(var lanes: lanes_t);
begin
  for l: lane_t do
    lanes[l].valid := false;
    undefine lanes[l].entry;
  end;
end;

procedure clear_grant(var grant: grant_t);
begin
  grant.valid := false;
  undefine grant.target;
  undefine grant.count;
  undefine grant.entry;
end;

procedure clear_queue(var queue: queue_t);
begin
  queue.count := 0;
  undefine queue.item;
end;

procedure push(var queue: queue_t; entry: entry_t);
begin
  assert queue.count < SLOTS "queue store overflow";
  queue.item[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for k: slot_t do
    if k + 1 < queue.count then
      queue.item[k] := queue.item[k + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure start_pass();
begin
  for s: slice_t do
    next_read[s] := 0;
    reserved[s] := 0;
    for k: 1..3 do
      read_stage[s][k].count := 0;
      undefine read_stage[s][k].first;
    end;
    clear_lanes(enq_flop[s]);
    clear_lanes(enq_top[s]);
    clear_grant(grant_flop[s]);
    clear_grant(grant_top[s]);
    clear_lanes(out_flop[s]);
    clear_lanes(out_top[s]);
    clear_lanes(crossbar[s]);
    clear_lanes(in_flop[s]);
    for t: slice_t do
      clear_queue(store[s][t]);
      clear_queue(copy[s][t]);
    end;
    for b: bank_t do
      credits[s][b] := WQ_DEPTH;
      credit_top[s][b] := false;
      credit_flop[s][b] := false;
      write_queue[s][b].count := 0;
      undefine write_queue[s][b].item;
    end;
    for i: index_t do
      written[s][i] := false;
    end;
    read_before[s] := false;
  end;
  granted := 0;
  age := 0;
end;

-- head entries of one copy queue that have bank credit, at most two
function grantable(queue: queue_t; target: slice_t): 0..LANES;
var first: bank_t;
var second: bank_t;
begin
  if queue.count = 0 then return 0; end;
  first := queue.item[0].bank;
  if credits[target][first] = 0 then return 0; end;
  if queue.count = 1 then return 1; end;
  second := queue.item[1].bank;
  if first = second then
    if credits[target][first] >= 2 then return 2; else return 1; end;
  end;
  if credits[target][second] >= 1 then return 2; end;
  return 1;
end;

function reads_bank(s: slice_t; b: bank_t; count: 0..LANES): boolean;
begin
  for l: lane_t do
    if l < count & (next_read[s] + l) % BANKS = b then return true; end;
  end;
  return false;
end;

function credits_home(): boolean;
begin
  for t: slice_t do
    for b: bank_t do
      if credits[t][b] != WQ_DEPTH then return false; end;
    end;
  end;
  return true;
end;

-- The slices' busy flags alone can end a pass early, since an entry in the spine's out flops or
-- crossbar is in no slice. The allocator's own grant count and credits cover every entry.
function pass_over(): boolean;
begin
  return granted = TOTAL & credits_home();
end;

startstate
  first_target := 0;
  for t: slice_t do source_pointer[t] := 0; end;
  start_pass();
end;

rule "pass end"
  pass_over()
==>
begin
  for s: slice_t do
    assert next_read[s] = ENTRIES & reserved[s] = 0 "pass ended with a source busy";
    for i: index_t do
      assert written[s][i] "pass ended with an entry not written";
    end;
    assert !in_flop[s][0].valid & !in_flop[s][1].valid & !crossbar[s][0].valid & !crossbar[s][1].valid
      "pass ended with an entry in the crossbar";
    for b: bank_t do
      assert write_queue[s][b].count = 0 "pass ended with a write queued";
    end;
  end;
  start_pass();
end;

-- One clock cycle. c0 to c3 are the offset table's choices of slice and bank for the entries that
-- leave it this cycle (slice 0 lanes 0 and 1, then slice 1). r0 and r1 add a read of every bank of
-- that slice, which is allowed only when the slice read nothing in the cycle before, to stand in
-- for the reads of a real slice that reach one bank in four cycles.
ruleset c0: choice_t; c1: choice_t; c2: choice_t; c3: choice_t; r0: boolean; r1: boolean do
  rule "cycle"
    !pass_over() & !(r0 & read_before[0]) & !(r1 & read_before[1])
    & (read_stage[0][3].count > 0 | c0 = 0) & (read_stage[0][3].count > 1 | c1 = 0)
    & (read_stage[1][3].count > 0 | c2 = 0) & (read_stage[1][3].count > 1 | c3 = 0)
  ==>
  var choice: array [slice_t] of array [lane_t] of choice_t;
  var extra_read: array [slice_t] of boolean;
  var decision: array [slice_t] of grant_t;
  var issue: array [slice_t] of 0..LANES;
  var used_source: array [slice_t] of boolean;
  var number: 0..LANES;
  var best: 0..LANES;
  var pick: slice_t;
  var target: slice_t;
  var source: slice_t;
  var entry: entry_t;
  var routed: lanes_t;
  var senders: 0..SLICES;
  var lane: 0..LANES;
  begin
    assert age < PASS_LIMIT "pass makes no progress";
    age := age + 1;
    choice[0][0] := c0; choice[0][1] := c1;
    choice[1][0] := c2; choice[1][1] := c3;
    extra_read[0] := r0;
    extra_read[1] := r1;

    -- read issue, counting slots held by the store and by reads in flight
    for s: slice_t do
      if ENTRIES - next_read[s] < LANES then number := ENTRIES - next_read[s]; else number := LANES; end;
      if reserved[s] + number <= SLOTS then issue[s] := number; else issue[s] := 0; end;
    end;

    -- allocator: destinations in rotating order, each takes a free source, two-entry queues first
    for s: slice_t do
      clear_grant(decision[s]);
      used_source[s] := false;
    end;
    for step: slice_t do
      target := (first_target + step) % SLICES;
      best := 0;
      for offset: slice_t do
        source := (source_pointer[target] + offset) % SLICES;
        if !used_source[source] then
          number := grantable(copy[source][target], target);
          if number > best then
            best := number;
            pick := source;
          end;
        end;
      end;
      if best > 0 then
        used_source[pick] := true;
        source_pointer[target] := (pick + 1) % SLICES;
        decision[pick].valid := true;
        decision[pick].target := target;
        decision[pick].count := best;
        for l: lane_t do
          if l < best then
            decision[pick].entry[l] := copy[pick][target].item[0];
            credits[target][copy[pick][target].item[0].bank] := credits[target][copy[pick][target].item[0].bank] - 1;
            pop(copy[pick][target]);
            granted := granted + 1;
          end;
        end;
      end;
    end;
    first_target := (first_target + 1) % SLICES;

    -- credit return
    for t: slice_t do
      for b: bank_t do
        if credit_top[t][b] then
          assert credits[t][b] < WQ_DEPTH "credit returned twice";
          credits[t][b] := credits[t][b] + 1;
        end;
        credit_top[t][b] := credit_flop[t][b];
        credit_flop[t][b] := false;
      end;
    end;

    -- bank writes, a read in the same slice wins
    for t: slice_t do
      for b: bank_t do
        if write_queue[t][b].count > 0 & !extra_read[t] & !reads_bank(t, b, issue[t]) then
          entry := write_queue[t][b].item[0];
          assert entry.target = t & entry.bank = b "entry in the wrong bank";
          assert !written[entry.source][entry.index] "entry written twice";
          written[entry.source][entry.index] := true;
          for k: depth_t do
            if k + 1 < write_queue[t][b].count then
              write_queue[t][b].item[k] := write_queue[t][b].item[k + 1];
            end;
          end;
          write_queue[t][b].count := write_queue[t][b].count - 1;
          undefine write_queue[t][b].item[write_queue[t][b].count];
          credit_flop[t][b] := true;
        end;
      end;
    end;

    for t: slice_t do
      read_before[t] := extra_read[t] | issue[t] > 0;
    end;

    -- input flops into the write queues
    for t: slice_t do
      for l: lane_t do
        if in_flop[t][l].valid then
          entry := in_flop[t][l].entry;
          assert entry.target = t "entry at the wrong slice";
          assert write_queue[t][entry.bank].count < WQ_DEPTH "write queue overflow";
          write_queue[t][entry.bank].item[write_queue[t][entry.bank].count] := entry;
          write_queue[t][entry.bank].count := write_queue[t][entry.bank].count + 1;
        end;
      end;
    end;

    -- crossbar: at most one source a destination, two lanes
    for t: slice_t do
      in_flop[t] := crossbar[t];
      clear_lanes(routed);
      senders := 0;
      lane := 0;
      for s: slice_t do
        if out_top[s][0].valid & out_top[s][0].entry.target = t then
          senders := senders + 1;
        end;
        for l: lane_t do
          if out_top[s][l].valid & out_top[s][l].entry.target = t then
            assert lane < LANES "more than two entries for one destination";
            routed[lane] := out_top[s][l];
            lane := lane + 1;
          end;
        end;
      end;
      assert senders <= 1 "two sources sent to one destination";
      crossbar[t] := routed;
    end;
    for s: slice_t do
      out_top[s] := out_flop[s];
    end;

    -- dequeue on the granted queue
    for s: slice_t do
      clear_lanes(out_flop[s]);
      if grant_flop[s].valid then
        target := grant_flop[s].target;
        assert store[s][target].count >= grant_flop[s].count "queue granted beyond its entries";
        for l: lane_t do
          if l < grant_flop[s].count then
            assert store[s][target].item[0] = grant_flop[s].entry[l] "granted entry is not the queue head";
            out_flop[s][l].valid := true;
            out_flop[s][l].entry := store[s][target].item[0];
            pop(store[s][target]);
            reserved[s] := reserved[s] - 1;
          end;
        end;
      end;
      grant_flop[s] := grant_top[s];
      grant_top[s] := decision[s];
    end;

    -- allocator copy from the enq flops
    for s: slice_t do
      for l: lane_t do
        if enq_top[s][l].valid then
          push(copy[s][enq_top[s][l].entry.target], enq_top[s][l].entry);
        end;
      end;
      enq_top[s] := enq_flop[s];
    end;

    -- offset table into the store
    for s: slice_t do
      clear_lanes(enq_flop[s]);
      for l: lane_t do
        if l < read_stage[s][3].count then
          entry.source := s;
          entry.index := read_stage[s][3].first + l;
          entry.target := choice[s][l] / BANKS;
          entry.bank := choice[s][l] % BANKS;
          push(store[s][entry.target], entry);
          enq_flop[s][l].valid := true;
          enq_flop[s][l].entry := entry;
        end;
      end;
    end;

    -- read pipeline
    for s: slice_t do
      read_stage[s][3] := read_stage[s][2];
      read_stage[s][2] := read_stage[s][1];
      read_stage[s][1].count := issue[s];
      if issue[s] > 0 then
        read_stage[s][1].first := next_read[s];
      else
        undefine read_stage[s][1].first;
      end;
      next_read[s] := next_read[s] + issue[s];
      reserved[s] := reserved[s] + issue[s];
    end;
  end;
end;

invariant "store and reservation agree"
  forall s: slice_t do
    store[s][0].count + store[s][1].count <= reserved[s]
  end;

invariant "credits cover the write queues"
  forall t: slice_t do forall b: bank_t do
    write_queue[t][b].count + credits[t][b] <= WQ_DEPTH
  end end;
