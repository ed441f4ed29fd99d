// Grants the slices' scatter queues onto the crossbar during a sort pass. We keep our own copy of every queue (the
// destination bank of each entry, in order), pushed from the enqueue reports and popped by our own grants, and one
// credit count per destination bank. A copy keeps its first four entries in registers and the rest in a small
// circular store. A grant is applied to the copies and credits in the cycle after it is made, and in that cycle the
// requests for the next cycle are formed in five variants, one for each thing the grant being made can do to the
// queue or to its destination's credits. A one-hot register per queue, loaded with the grant, then picks the
// variant, and a wrapped wavefront with a rotating first diagonal matches sources to destinations, queues that can
// give two entries first. The top's boundary registers of enq_* and grant_* are in here.
module lane_allocator
  import bvh_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   rst_n,
  input  logic                                                   scan_en,
  input  logic                                                   enable,
  input  logic                                                   pass_begin,
  input  logic [SLICES-1:0][LANES-1:0]                           enq_valid,
  input  logic [SLICES-1:0][LANES-1:0][$clog2(SLICES*BANKS)-1:0] enq_dest,
  input  logic [SLICES-1:0][BANKS-1:0]                           credit_return,
  input  logic [SLICES-1:0]                                      drain_valid,
  input  logic [SLICES-1:0]                                      drain_two,
  output logic [SLICES-1:0]                                      grant_valid,
  output logic [SLICES-1:0][$clog2(SLICES)-1:0]                  grant_queue,
  output logic [SLICES-1:0]                                      grant_two
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int QUEUES = SLICES * SLICES;
  localparam int LOOK = 4;
  localparam int STORE_SLOTS = QUEUE_SLOTS - LOOK;
  localparam int STORE_BITS = $clog2(STORE_SLOTS);
  localparam int STORE_COUNT_BITS = $clog2(STORE_SLOTS + 1);
  localparam int HEAD_COUNT_BITS = $clog2(LOOK + 1);

  typedef logic [BANK_BITS-1:0] bank_t;
  typedef logic [BANKS-1:0] bank_hot_t;

  // store pointer steps by zero, one or two slots
  function automatic logic [STORE_BITS-1:0] store_step(input logic [STORE_BITS-1:0] pointer, input logic [1:0] step);
    logic [STORE_BITS:0] sum;
    sum = {1'b0, pointer} + (STORE_BITS + 1)'(step);
    if (sum >= (STORE_BITS + 1)'(STORE_SLOTS)) begin
      sum = sum - (STORE_BITS + 1)'(STORE_SLOTS);
    end
    return sum[STORE_BITS-1:0];
  endfunction

  // slot decode through two small predecoders
  function automatic logic [STORE_SLOTS-1:0] slot_decode(input logic [STORE_BITS-1:0] pointer);
    logic [3:0] low;
    logic [(1 << (STORE_BITS - 2))-1:0] high;
    logic [STORE_SLOTS-1:0] slot;
    low = 4'(1) << pointer[1:0];
    high = '0;
    high[pointer[STORE_BITS-1:2]] = 1'b1;
    for (int i = 0; i < STORE_SLOTS; i++) begin
      slot[i] = low[i % 4] && high[i / 4];
    end
    return slot;
  endfunction

  // The entries after the first skip fit when their banks have credit for them, for the skipped entries in the same
  // bank, and for the guard. The guard stands for entries of the same destination taken from another queue in the
  // cycle before, whose banks are not looked at.
  function automatic logic entries_fit(input bank_hot_t [LOOK-1:0] banks,
                                       input logic [LOOK-1:0][LOOK-1:0] threshold,
                                       input logic [LOOK-1:0] present,
                                       input int skip,
                                       input int entries,
                                       input int guard);
    logic fit;
    fit = present[skip + entries - 1];
    for (int j = skip; j < skip + entries; j++) begin
      int need;
      need = guard;
      for (int m = 0; m < skip + entries; m++) begin
        if ((banks[m] & banks[j]) != '0) begin
          need = need + 1;
        end
      end
      fit = fit && threshold[j][need - 1];
    end
    return fit;
  endfunction

  // Local copy of the reset. The core reset reaches every flop of the top, so we take it through one register here
  // and our own flops see it one cycle late on both edges, which no pass can notice.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Local copies of the pass start and the sort enable, taken a cycle late for the same reason. They clear the queue
  // copies, credits and requests, which are all idle then: the slices report their first entries many cycles after
  // the pass starts, and every pass ends with the queues and write queues empty.
  logic begin_pass;
  logic enabled;

  always_ff @(posedge clk) begin
    begin_pass <= pass_begin;
    enabled <= enable;
  end

  // registered grant, applied to the copies and credits this cycle
  logic [SLICES-1:0][SLICES-1:0] applied_one;
  logic [SLICES-1:0][SLICES-1:0] applied_two;

  // Enqueue reports, split by queue (q = source * SLICES + destination) before the boundary registers, so that the
  // queue copies start from registered push counts and banks.
  logic [QUEUES-1:0][1:0] push_count;
  logic [QUEUES-1:0] push_any;
  bank_t [QUEUES-1:0][1:0] push_bank;

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic lane0_hit;
      logic lane1_hit;
      lane0_hit = enq_valid[q / SLICES][0] && (enq_dest[q / SLICES][0][BANK_BITS +: SLICE_BITS] == SLICE_BITS'(q % SLICES));
      lane1_hit = enq_valid[q / SLICES][1] && (enq_dest[q / SLICES][1][BANK_BITS +: SLICE_BITS] == SLICE_BITS'(q % SLICES));
      if (reset) begin
        push_count[q] <= '0;
        push_any[q] <= 1'b0;
        push_bank[q] <= '0;
      end else begin
        push_count[q] <= 2'(lane0_hit) + 2'(lane1_hit);
        push_any[q] <= lane0_hit || lane1_hit;
        push_bank[q][0] <= lane0_hit ? enq_dest[q / SLICES][0][BANK_BITS-1:0] : enq_dest[q / SLICES][1][BANK_BITS-1:0];
        push_bank[q][1] <= enq_dest[q / SLICES][1][BANK_BITS-1:0];
      end
    end
  end

  // Queue copies. Whenever the store holds entries the head registers are full, so the head registers always hold
  // the first entries of the queue, and the first two store entries are kept ready in registers as well. The head
  // registers hold their banks one-hot, so that the credit lookups of stage A need no decoder after the refill mux.
  bank_hot_t [QUEUES-1:0][LOOK-1:0] head;
  bank_hot_t [QUEUES-1:0][LOOK-1:0] head_next;
  logic [QUEUES-1:0][HEAD_COUNT_BITS-1:0] head_count_next;
  logic [QUEUES-1:0][LOOK-1:0] present_next;

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    localparam int SOURCE = q / SLICES;
    localparam int DESTINATION = q % SLICES;

    logic [LOOK:0] head_fill;
    logic [3:0] store_level;
    logic [STORE_BITS-1:0] store_read;
    logic [STORE_BITS-1:0] store_write;
    logic [STORE_COUNT_BITS-1:0] store_count;
    bank_t [1:0] store_first;

    // next head registers for each pop count, picked by the applied grant
    logic [2:0] pop_select;
    bank_hot_t [2:0][LOOK-1:0] head_after;
    bank_hot_t [1:0] store_first_hot;
    bank_hot_t [1:0] push_hot;
    logic [2:0][HEAD_COUNT_BITS-1:0] head_count_after;
    logic [2:0][LOOK-1:0] present_after;
    logic [2:0][1:0] store_taken;
    logic [2:0][1:0] store_added;
    logic [2:0] store_second_only;

    assign pop_select[0] = !applied_one[SOURCE][DESTINATION] && !applied_two[SOURCE][DESTINATION];
    assign pop_select[1] = applied_one[SOURCE][DESTINATION];
    assign pop_select[2] = applied_two[SOURCE][DESTINATION];

    assign store_first_hot[0] = BANKS'(1) << store_first[0];
    assign store_first_hot[1] = BANKS'(1) << store_first[1];
    assign push_hot[0] = BANKS'(1) << push_bank[q][0];
    assign push_hot[1] = BANKS'(1) << push_bank[q][1];

    // Refill from the store first, then from this cycle's pushes. The head fill and the store level (empty, one,
    // two, more) are kept decoded, and every case below is a constant, so each head entry is an AND-OR of five
    // possible sources. The counts of each case depend only on the registered pushes, so they are ready before
    // the case is known, and the entries present come out of the same AND-OR with no adder.
    always_comb begin
      for (int k = 0; k < 3; k++) begin
        logic [LOOK-1:0][4:0] source;
        source = '0;
        store_taken[k] = '0;
        store_added[k] = '0;
        store_second_only[k] = 1'b0;
        head_count_after[k] = '0;
        present_after[k] = '0;
        for (int kept = 0; kept + k <= LOOK; kept++) begin
          for (int level = 0; level < 4; level++) begin
            int room;
            int from_store;
            logic here;
            logic [1:0] from_push;
            here = head_fill[kept + k] && store_level[level];
            room = LOOK - kept;
            from_store = (level >= 2) ? ((room < 2) ? room : 2) : ((room < level) ? room : level);
            if ((level == 3) || (from_store != level)) begin
              from_push = 2'd0;
            end else if (32'(push_count[q]) <= room - from_store) begin
              from_push = push_count[q];
            end else begin
              from_push = 2'(room - from_store);
            end
            for (int i = 0; i < LOOK; i++) begin
              if (i < kept) begin
                source[i][0] = source[i][0] || here;
              end else if (i - kept < from_store) begin
                source[i][1 + (i - kept)] = source[i][1 + (i - kept)] || here;
              end else if (i - kept == from_store) begin
                source[i][3] = source[i][3] || here;
              end else begin
                source[i][4] = source[i][4] || here;
              end
            end
            store_taken[k] = store_taken[k] | (2'(from_store) & {2{here}});
            store_added[k] = store_added[k] | ((push_count[q] - from_push) & {2{here}});
            store_second_only[k] = store_second_only[k] || (here && (from_push != 2'd0));
            head_count_after[k] = head_count_after[k]
                                | ((HEAD_COUNT_BITS'(kept + from_store) + HEAD_COUNT_BITS'(from_push)) & {HEAD_COUNT_BITS{here}});
            for (int i = 0; i < LOOK; i++) begin
              if (i < kept + from_store) begin
                present_after[k][i] = present_after[k][i] || here;
              end else if (i < kept + from_store + 2) begin
                present_after[k][i] = present_after[k][i] || (here && (32'(from_push) > i - kept - from_store));
              end
            end
          end
        end
        for (int i = 0; i < LOOK; i++) begin
          head_after[k][i] = (head[q][(i + k) % LOOK] & {BANKS{source[i][0]}})
                           | (store_first_hot[0] & {BANKS{source[i][1]}})
                           | (store_first_hot[1] & {BANKS{source[i][2]}})
                           | (push_hot[0] & {BANKS{source[i][3]}})
                           | (push_hot[1] & {BANKS{source[i][4]}});
        end
      end
    end

    logic [1:0] from_store;
    logic [1:0] to_store;
    logic second_only;

    always_comb begin
      head_next[q] = '0;
      head_count_next[q] = '0;
      present_next[q] = '0;
      from_store = '0;
      to_store = '0;
      second_only = 1'b0;
      for (int k = 0; k < 3; k++) begin
        head_next[q] = head_next[q] | (head_after[k] & {(LOOK * BANKS){pop_select[k]}});
        head_count_next[q] = head_count_next[q] | (head_count_after[k] & {HEAD_COUNT_BITS{pop_select[k]}});
        present_next[q] = present_next[q] | (present_after[k] & {LOOK{pop_select[k]}});
        from_store = from_store | (store_taken[k] & {2{pop_select[k]}});
        to_store = to_store | (store_added[k] & {2{pop_select[k]}});
        second_only = second_only || (store_second_only[k] && pop_select[k]);
      end
    end

    // overflow store, clocked only when its queue is pushed
    logic store_clock;
    bank_t [STORE_SLOTS-1:0] slots;
    logic [STORE_SLOTS-1:0] write_slot;
    logic [STORE_SLOTS-1:0] read_slot;
    bank_t [1:0] store_later;

    assign write_slot = slot_decode(store_write);
    assign read_slot = slot_decode(store_read);

    clock_gate u_store_gate (
      .clk     (clk),
      .enable  (push_any[q] || reset),
      .scan_en (scan_en),
      .gclk    (store_clock)
    );

    always_ff @(posedge store_clock) begin
      for (int i = 0; i < STORE_SLOTS; i++) begin
        if (write_slot[i] && (to_store != '0)) begin
          slots[i] <= second_only ? push_bank[q][1] : push_bank[q][0];
        end else if (write_slot[(i + STORE_SLOTS - 1) % STORE_SLOTS] && (to_store == 2'd2)) begin
          slots[i] <= push_bank[q][1];
        end
      end
    end

    // third and fourth store entries
    always_comb begin
      store_later = '0;
      for (int i = 0; i < STORE_SLOTS; i++) begin
        store_later[0] = store_later[0] | (slots[(i + 2) % STORE_SLOTS] & {BANK_BITS{read_slot[i]}});
        store_later[1] = store_later[1] | (slots[(i + 3) % STORE_SLOTS] & {BANK_BITS{read_slot[i]}});
      end
    end

    // the store's first two entries after this cycle
    bank_t [1:0] store_first_next;

    always_comb begin
      bank_t [3:0] stream;
      bank_t [1:0] stored;
      stored[0] = second_only ? push_bank[q][1] : push_bank[q][0];
      stored[1] = push_bank[q][1];
      for (int m = 0; m < 4; m++) begin
        if (STORE_COUNT_BITS'(m) < store_count) begin
          stream[m] = (m < 2) ? store_first[m % 2] : store_later[m % 2];
        end else if (STORE_COUNT_BITS'(m) == store_count) begin
          stream[m] = stored[0];
        end else begin
          stream[m] = stored[1];
        end
      end
      store_first_next[0] = stream[from_store];
      store_first_next[1] = stream[from_store + 2'd1];
    end

    logic [STORE_COUNT_BITS-1:0] store_count_next;

    assign store_count_next = store_count - STORE_COUNT_BITS'(from_store) + STORE_COUNT_BITS'(to_store);

    // The next store level is picked from the levels of the five counts the store can move to, which are formed
    // from the registered count, so that no adder sits between the grant and the level.
    logic [3:0] store_level_next;

    always_comb begin
      logic [4:0][3:0] level_at;
      for (int step = 0; step < 5; step++) begin
        logic [STORE_COUNT_BITS-1:0] moved;
        moved = store_count + STORE_COUNT_BITS'(step) - STORE_COUNT_BITS'(2);
        level_at[step] = {moved > STORE_COUNT_BITS'(2), moved == STORE_COUNT_BITS'(2), moved == STORE_COUNT_BITS'(1), moved == '0};
      end
      store_level_next = '0;
      for (int taken = 0; taken < 3; taken++) begin
        for (int added = 0; added < 3; added++) begin
          store_level_next = store_level_next | (level_at[added - taken + 2] & {4{(from_store == 2'(taken)) && (to_store == 2'(added))}});
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset || begin_pass) begin
        head_fill <= (LOOK + 1)'(1);
        store_read <= '0;
        store_write <= '0;
        store_count <= '0;
        store_level <= 4'b0001;
      end else begin
        head_fill <= (LOOK + 1)'(1) << head_count_next[q];
        store_read <= store_step(store_read, from_store);
        store_write <= store_step(store_write, to_store);
        store_count <= store_count_next;
        store_level <= store_level_next;
      end
    end

    always_ff @(posedge clk) begin
      head[q] <= head_next[q];
      store_first <= store_first_next;
    end
  end

  // Credits per destination slice and bank, less the applied grant and plus the banks' returns, kept as
  // thermometer codes (bit i set while the credit is above i) so that stage A reads its thresholds directly.
  logic [SLICES-1:0][BANKS-1:0][WQ_DEPTH-1:0] credit;
  logic [SLICES-1:0][BANKS-1:0][WQ_DEPTH-1:0] credit_next;
  logic [SLICES-1:0][BANKS-1:0][LOOK-1:0] credit_above_next;

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic take_first;
        logic take_second;
        logic up;
        logic down_one;
        logic down_two;
        logic hold;
        logic [WQ_DEPTH+2:0] wide;
        take_first = 1'b0;
        take_second = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          take_first = take_first || ((applied_one[s][d] || applied_two[s][d]) && head[s * SLICES + d][0][b]);
          take_second = take_second || (applied_two[s][d] && head[s * SLICES + d][1][b]);
        end
        up = credit_return[d][b] && !take_first && !take_second;
        down_two = !credit_return[d][b] && take_first && take_second;
        down_one = (!credit_return[d][b] && (take_first != take_second)) || (credit_return[d][b] && take_first && take_second);
        hold = !up && !down_one && !down_two;
        wide = {2'b00, credit[d][b], 1'b1};
        credit_next[d][b] = (wide[WQ_DEPTH-1:0] & {WQ_DEPTH{up}})
                          | (wide[WQ_DEPTH:1] & {WQ_DEPTH{hold}})
                          | (wide[WQ_DEPTH+1:2] & {WQ_DEPTH{down_one}})
                          | (wide[WQ_DEPTH+2:3] & {WQ_DEPTH{down_two}});
        credit_above_next[d][b] = credit_next[d][b][LOOK-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || begin_pass) begin
      credit <= '1;
    end else begin
      credit <= credit_next;
    end
  end

  // Stage A: requests for next cycle in every variant, from the queues and credits as they will stand. The own
  // variants check the entries after the ones the grant takes, and the other variants check the first entries with
  // a guard of the entries the other queue takes.
  localparam int VARIANTS = 5;
  localparam int VARIANT_NONE = 0;
  localparam int VARIANT_OWN_ONE = 1;
  localparam int VARIANT_OWN_TWO = 2;
  localparam int VARIANT_OTHER_ONE = 3;
  localparam int VARIANT_OTHER_TWO = 4;

  logic [QUEUES-1:0][VARIANTS-1:0] fit_one;
  logic [QUEUES-1:0][VARIANTS-1:0] fit_two;
  logic [QUEUES-1:0][VARIANTS-1:0] fit_one_next;
  logic [QUEUES-1:0][VARIANTS-1:0] fit_two_next;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [LOOK-1:0][LOOK-1:0] threshold;
      logic [LOOK-1:0] present;
      present = present_next[q];
      for (int j = 0; j < LOOK; j++) begin
        threshold[j] = '0;
        for (int b = 0; b < BANKS; b++) begin
          threshold[j] = threshold[j] | (credit_above_next[q % SLICES][b] & {LOOK{head_next[q][j][b]}});
        end
      end
      for (int v = 0; v < VARIANTS; v++) begin
        int skip;
        int guard;
        skip = (v == VARIANT_OWN_ONE) ? 1 : ((v == VARIANT_OWN_TWO) ? 2 : 0);
        guard = (v == VARIANT_OTHER_ONE) ? 1 : ((v == VARIANT_OTHER_TWO) ? 2 : 0);
        fit_one_next[q][v] = entries_fit(head_next[q], threshold, present, skip, 1, guard);
        fit_two_next[q][v] = entries_fit(head_next[q], threshold, present, skip, 2, guard);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !enabled || begin_pass) begin
      fit_one <= '0;
      fit_two <= '0;
    end else begin
      fit_one <= fit_one_next;
      fit_two <= fit_two_next;
    end
  end

  // stage B: the variant of each queue follows from the grant made last cycle, held one-hot
  logic [SLICES-1:0][SLICES-1:0][VARIANTS-1:0] variant;
  logic [SLICES-1:0][SLICES-1:0] request;
  logic [SLICES-1:0][SLICES-1:0] request_two;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int d = 0; d < SLICES; d++) begin
        request[s][d] = |(variant[s][d] & fit_one[s * SLICES + d]);
        request_two[s][d] = |(variant[s][d] & fit_two[s * SLICES + d]);
      end
    end
  end

  // Wrapped wavefront, one copy per first diagonal. Queues that can give two entries are matched first, and queues
  // that can give only one fill the sources and destinations left over, because a single grant takes a destination's
  // whole cycle for half its rate. A cell is granted when no earlier diagonal took its row or its column.
  function automatic logic [SLICES-1:0][SLICES-1:0] wavefront(input logic [SLICES-1:0][SLICES-1:0] wanted,
                                                               input int first,
                                                               input logic [SLICES-1:0] row_blocked,
                                                               input logic [SLICES-1:0] column_blocked);
    logic [SLICES-1:0][SLICES-1:0] granted;
    granted = '0;
    for (int step = 0; step < SLICES; step++) begin
      for (int s = 0; s < SLICES; s++) begin
        int d;
        logic free;
        d = (s + first + step) % SLICES;
        free = wanted[s][d] && !row_blocked[s] && !column_blocked[d];
        for (int earlier = 0; earlier < step; earlier++) begin
          free = free && !granted[s][(s + first + earlier) % SLICES] && !granted[(s + step - earlier) % SLICES][d];
        end
        granted[s][d] = free;
      end
    end
    return granted;
  endfunction

  logic [SLICES-1:0] priority_diagonal;
  logic [SLICES-1:0][SLICES-1:0] granted_one;
  logic [SLICES-1:0][SLICES-1:0] granted_two;

  always_comb begin
    logic [SLICES-1:0][SLICES-1:0] request_one;
    request_one = request & ~request_two;
    granted_one = '0;
    granted_two = '0;
    for (int p = 0; p < SLICES; p++) begin
      logic [SLICES-1:0][SLICES-1:0] pairs;
      logic [SLICES-1:0][SLICES-1:0] singles;
      logic [SLICES-1:0] row_taken;
      logic [SLICES-1:0] column_taken;
      pairs = wavefront(request_two, p, '0, '0);
      for (int i = 0; i < SLICES; i++) begin
        row_taken[i] = |pairs[i];
        column_taken[i] = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          column_taken[i] = column_taken[i] || pairs[s][i];
        end
      end
      singles = wavefront(request_one, p, row_taken, column_taken);
      granted_two = granted_two | (pairs & {(SLICES * SLICES){priority_diagonal[p]}});
      granted_one = granted_one | (singles & {(SLICES * SLICES){priority_diagonal[p]}});
    end
  end

  // The rotation runs free from reset, and it starts one step on because our reset ends a cycle after the core's,
  // so that the first diagonal of every cycle is the one the core reset alone would give.
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_diagonal <= SLICES'(2);
    end else begin
      priority_diagonal <= {priority_diagonal[SLICES-2:0], priority_diagonal[SLICES-1]};
    end
  end

  // Grant registers, the top's slice-facing registers of grant_*. The emit stage's grants of DRAIN merge here, as
  // the allocator grants nothing outside SORT and DRAIN grants always name queue 0. The emit stage lies far from the
  // allocator, so both sides' grants are kept as nets of their own, to stop synthesis from moving the merge into
  // either side's logic, and the registers can sit between them.
  (* keep *) logic [SLICES-1:0] drain_valid_in;
  (* keep *) logic [SLICES-1:0] drain_two_in;
  (* keep *) logic [SLICES-1:0] matched_valid;
  (* keep *) logic [SLICES-1:0] matched_two;
  (* keep *) logic [SLICES-1:0][SLICE_BITS-1:0] matched_queue;

  assign drain_valid_in = drain_valid;
  assign drain_two_in = drain_two;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      matched_valid[s] = 1'b0;
      matched_two[s] = 1'b0;
      matched_queue[s] = '0;
      for (int d = 0; d < SLICES; d++) begin
        matched_valid[s] = matched_valid[s] || granted_one[s][d] || granted_two[s][d];
        matched_two[s] = matched_two[s] || granted_two[s][d];
        matched_queue[s] = matched_queue[s] | (SLICE_BITS'(d) & {SLICE_BITS{granted_one[s][d] || granted_two[s][d]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= '0;
      grant_queue <= '0;
      grant_two <= '0;
    end else begin
      grant_valid <= drain_valid_in | matched_valid;
      grant_queue <= matched_queue;
      grant_two <= drain_two_in | matched_two;
    end
  end

  // our own copy of the grant, for the queue copies and credits
  always_ff @(posedge clk) begin
    if (reset || begin_pass) begin
      applied_one <= '0;
      applied_two <= '0;
    end else begin
      applied_one <= granted_one;
      applied_two <= granted_two;
    end
  end

  // One-hot variants for stage B, a second copy of the grant that stays next to the wavefront. Only one source is
  // granted per destination, so the other sources' grants of a column are an OR. The variants are cleared with the
  // fit registers, which changes no request and keeps synthesis from merging them with applied_one and applied_two.
  always_ff @(posedge clk) begin
    if (reset || !enabled || begin_pass) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int d = 0; d < SLICES; d++) begin
          variant[s][d] <= VARIANTS'(1) << VARIANT_NONE;
        end
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int d = 0; d < SLICES; d++) begin
          logic other_one;
          logic other_two;
          other_one = 1'b0;
          other_two = 1'b0;
          for (int r = 0; r < SLICES; r++) begin
            if (r != s) begin
              other_one = other_one || granted_one[r][d];
              other_two = other_two || granted_two[r][d];
            end
          end
          variant[s][d][VARIANT_NONE] <= !other_one && !other_two && !granted_one[s][d] && !granted_two[s][d];
          variant[s][d][VARIANT_OWN_ONE] <= granted_one[s][d];
          variant[s][d][VARIANT_OWN_TWO] <= granted_two[s][d];
          variant[s][d][VARIANT_OTHER_ONE] <= other_one;
          variant[s][d][VARIANT_OTHER_TWO] <= other_two;
        end
      end
    end
  end

endmodule
