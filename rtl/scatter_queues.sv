// Holds resolved entries until the allocator grants them, in one store of slots
// shared by one FIFO per destination slice. Each queue is a list of slot
// numbers, and a free list hands out slots on enqueue and takes them back once
// a granted entry has been read out. A grant is served over two cycles: the
// first reads the slot numbers and moves the head, the second reads the store.
module scatter_queues
  import bvh_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [LANES-1:0] enq_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] enq_entry,
  input  logic [LANES-1:0][POS_BITS-1:0] enq_pos,
  input  logic grant_valid,
  input  logic [$clog2(SLICES)-1:0] grant_queue,
  input  logic grant_two,
  output logic [LANES-1:0] deq_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] deq_entry,
  output logic [LANES-1:0][POS_BITS-1:0] deq_pos,
  output logic [LANES-1:0] grant_taken,
  output logic [$clog2(QUEUE_SLOTS):0] level,
  output logic busy
);

  localparam int SLOT_BITS = $clog2(QUEUE_SLOTS);
  localparam int QUEUE_BITS = $clog2(SLICES);
  localparam int WORD_BITS = ENTRY_BITS + POS_BITS;

  // free list
  logic [SLOT_BITS-1:0] free_list [QUEUE_SLOTS];
  logic [SLOT_BITS-1:0] free_head;
  logic [SLOT_BITS-1:0] free_tail;
  logic [SLOT_BITS:0] free_count;
  logic [LANES-1:0][SLOT_BITS-1:0] alloc_slot;
  logic [LANES-1:0][SLOT_BITS-1:0] release_slot;
  logic [1:0] enq_count;
  logic [1:0] release_count;

  assign alloc_slot[0] = free_list[free_head];
  assign alloc_slot[1] = free_list[free_head + SLOT_BITS'(enq_valid[0])];
  assign enq_count = 2'(enq_valid[0]) + 2'(enq_valid[1]);
  assign release_count = 2'(deq_valid[0]) + 2'(deq_valid[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < QUEUE_SLOTS; k++) begin
        free_list[k] <= SLOT_BITS'(k);
      end
      free_head <= '0;
      free_tail <= '0;
      free_count <= (SLOT_BITS + 1)'(QUEUE_SLOTS);
    end else begin
      if (deq_valid[0]) begin
        free_list[free_tail] <= release_slot[0];
      end
      if (deq_valid[1]) begin
        free_list[free_tail + SLOT_BITS'(deq_valid[0])] <= release_slot[1];
      end
      free_head <= free_head + SLOT_BITS'(enq_count);
      free_tail <= free_tail + SLOT_BITS'(release_count);
      free_count <= free_count + (SLOT_BITS + 1)'(release_count) - (SLOT_BITS + 1)'(enq_count);
    end
  end

  // entry store
  // The store is written one cycle after the enqueue, from registered enables and words, so that
  // every slot's clock gate takes its enable straight from a flop. A slot is read no earlier than
  // three cycles after its enqueue, because the allocator learns of an entry from this slice's
  // registered enq outputs and its grant returns through registers on both sides.
  logic [LANES-1:0][WORD_BITS-1:0] enq_word;
  logic [LANES-1:0][WORD_BITS-1:0] write_word;
  logic [QUEUE_SLOTS-1:0] write_enable;
  logic [QUEUE_SLOTS-1:0] write_lane;
  logic [QUEUE_SLOTS-1:0][WORD_BITS-1:0] store_word;

  assign enq_word[0] = {enq_entry[0], enq_pos[0]};
  assign enq_word[1] = {enq_entry[1], enq_pos[1]};

  always_ff @(posedge clk) begin
    write_word <= enq_word;
  end

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_slot
    logic write_first;
    logic write_second;
    logic slot_clk;
    logic [WORD_BITS-1:0] word;

    assign write_first = enq_valid[0] && (alloc_slot[0] == SLOT_BITS'(slot));
    assign write_second = enq_valid[1] && (alloc_slot[1] == SLOT_BITS'(slot));

    always_ff @(posedge clk) begin
      write_enable[slot] <= write_first || write_second || !reset_n;
      write_lane[slot] <= !write_first;
    end

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(write_enable[slot]),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= write_word[write_lane[slot]];
    end

    assign store_word[slot] = word;
  end

  // grant
  logic [LANES-1:0][QUEUE_BITS-1:0] lane_queue;
  logic [SLICES-1:0][SLOT_BITS:0] queue_count;
  logic [SLICES-1:0][SLOT_BITS-1:0] first_slot;
  logic [SLICES-1:0][SLOT_BITS-1:0] second_slot;
  logic [SLOT_BITS:0] granted_count;
  logic [LANES-1:0] take;
  logic [1:0] take_count;

  assign lane_queue[0] = enq_pos[0][POS_BITS-1 -: QUEUE_BITS];
  assign lane_queue[1] = enq_pos[1][POS_BITS-1 -: QUEUE_BITS];
  assign granted_count = queue_count[grant_queue];
  assign take[0] = grant_valid && (granted_count != '0);
  assign take[1] = grant_valid && grant_two && (granted_count > (SLOT_BITS + 1)'(1));
  assign take_count = 2'(take[0]) + 2'(take[1]);
  assign grant_taken = take;

  // one list of slot numbers per destination slice
  for (genvar queue = 0; queue < SLICES; queue++) begin : g_queue
    logic [SLOT_BITS-1:0] list [QUEUE_SLOTS];
    logic [SLOT_BITS-1:0] head;
    logic [SLOT_BITS-1:0] tail;
    logic [SLOT_BITS:0] count;
    logic push_first;
    logic push_second;
    logic [1:0] push_count;
    logic [1:0] pop_count;

    assign push_first = enq_valid[0] && (lane_queue[0] == QUEUE_BITS'(queue));
    assign push_second = enq_valid[1] && (lane_queue[1] == QUEUE_BITS'(queue));
    assign push_count = 2'(push_first) + 2'(push_second);
    assign pop_count = (grant_queue == QUEUE_BITS'(queue)) ? take_count : 2'd0;

    always_ff @(posedge clk) begin
      if (push_first) begin
        list[tail] <= alloc_slot[0];
      end
      if (push_second) begin
        list[tail + SLOT_BITS'(push_first)] <= alloc_slot[1];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        head <= head + SLOT_BITS'(pop_count);
        tail <= tail + SLOT_BITS'(push_count);
        count <= count + (SLOT_BITS + 1)'(push_count) - (SLOT_BITS + 1)'(pop_count);
      end
    end

    assign queue_count[queue] = count;
    assign first_slot[queue] = list[head];
    assign second_slot[queue] = list[head + 1'b1];
  end

  // slot numbers of the granted entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deq_valid <= '0;
      release_slot <= '0;
    end else begin
      deq_valid <= take;
      release_slot[0] <= first_slot[grant_queue];
      release_slot[1] <= second_slot[grant_queue];
    end
  end

  // store read
  logic [WORD_BITS-1:0] deq_first;
  logic [WORD_BITS-1:0] deq_second;

  always_comb begin
    deq_first = '0;
    deq_second = '0;
    for (int k = 0; k < QUEUE_SLOTS; k++) begin
      deq_first = deq_first | (store_word[k] & {WORD_BITS{release_slot[0] == SLOT_BITS'(k)}});
      deq_second = deq_second | (store_word[k] & {WORD_BITS{release_slot[1] == SLOT_BITS'(k)}});
    end
  end

  assign deq_entry[0] = deq_first[WORD_BITS-1 -: ENTRY_BITS];
  assign deq_entry[1] = deq_second[WORD_BITS-1 -: ENTRY_BITS];
  assign deq_pos[0] = deq_first[POS_BITS-1:0];
  assign deq_pos[1] = deq_second[POS_BITS-1:0];
  assign level = (SLOT_BITS + 1)'(QUEUE_SLOTS) - free_count;
  assign busy = (free_count != (SLOT_BITS + 1)'(QUEUE_SLOTS)) || (deq_valid != '0);

endmodule
