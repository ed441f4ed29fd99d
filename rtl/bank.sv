// One bank of the slice: a key macro and an ID macro at one address, fed by a
// small write queue. A read from the sequencer always takes the macros, and the
// write queue retires its head in any cycle without a read. The read request
// and address arrive from registers and drive the macros directly. Read data
// is registered at the macro and once more on the way back, so every bank
// returns it three cycles after the request reaches the bank's input.
module bank
  import bvh_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic read_req,
  input  logic [ROW_BITS:0] read_addr,
  input  logic [LANES-1:0] push_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] push_entry,
  input  logic [LANES-1:0][ROW_BITS-1:0] push_row,
  input  logic write_half,
  output logic [ENTRY_BITS-1:0] read_data,
  output logic write_done,
  output logic busy
);

  localparam int QUEUE_BITS = $clog2(WQ_DEPTH);
  localparam int WORD_BITS = 1 + ROW_BITS + ENTRY_BITS;

  // read in the macro
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_req;
    end
  end

  // Reset forces the clock gates open from its second cycle on, so that their enables come from
  // flops and not from the slice's reset tree.
  logic gate_reset;

  always_ff @(posedge clk) begin
    gate_reset <= !reset_n;
  end

  // write queue storage
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0] queue_count;
  logic [QUEUE_BITS-1:0] second_tail;
  logic [LANES-1:0][WORD_BITS-1:0] push_word;
  logic [WORD_BITS-1:0] even_word;
  logic [WORD_BITS-1:0] odd_word;
  logic [WQ_DEPTH-1:0][WORD_BITS-1:0] queue_word;

  assign second_tail = queue_tail + QUEUE_BITS'(push_valid[0]);
  assign push_word[0] = {write_half, push_row[0], push_entry[0]};
  assign push_word[1] = {write_half, push_row[1], push_entry[1]};

  // Two pushes in one cycle land in slots of opposite parity, so we pick the
  // lane once for even and once for odd slots instead of in every slot.
  assign even_word = (push_valid[0] && !queue_tail[0]) ? push_word[0] : push_word[1];
  assign odd_word = (push_valid[0] && queue_tail[0]) ? push_word[0] : push_word[1];

  for (genvar slot = 0; slot < WQ_DEPTH; slot++) begin : g_slot
    logic write_first;
    logic write_second;
    logic slot_clk;
    logic [WORD_BITS-1:0] word;

    assign write_first = push_valid[0] && (queue_tail == QUEUE_BITS'(slot));
    assign write_second = push_valid[1] && (second_tail == QUEUE_BITS'(slot));

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(write_first || write_second || gate_reset),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= (slot % 2 == 0) ? even_word : odd_word;
    end

    assign queue_word[slot] = word;
  end

  // queue pointers
  logic retire;
  logic [1:0] pushes;

  assign retire = (queue_count != '0) && !read_req;
  assign pushes = 2'(push_valid[0]) + 2'(push_valid[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + QUEUE_BITS'(retire);
      queue_tail <= queue_tail + QUEUE_BITS'(pushes);
      queue_count <= queue_count + (QUEUE_BITS + 1)'(pushes) - (QUEUE_BITS + 1)'(retire);
    end
  end

  // macro port
  logic [WORD_BITS-1:0] head_word;
  logic macro_ce;
  logic [ROW_BITS:0] macro_addr;
  logic [KEY_BITS-1:0] key_out;
  logic [ID_BITS-1:0] id_out;

  assign head_word = queue_word[queue_head];
  assign macro_ce = read_req || retire;
  assign macro_addr = read_req ? read_addr : head_word[WORD_BITS-1 -: ROW_BITS + 1];

  sram_256x64 u_key_ram (
    .clk(clk),
    .ce(macro_ce),
    .we(retire),
    .addr(macro_addr),
    .wdata(head_word[ENTRY_BITS-1 -: KEY_BITS]),
    .rdata(key_out)
  );

  sram_256x32 u_id_ram (
    .clk(clk),
    .ce(macro_ce),
    .we(retire),
    .addr(macro_addr),
    .wdata(head_word[ID_BITS-1:0]),
    .rdata(id_out)
  );

  // The macro drives X after a cycle without ce, so its register loads only
  // in the cycle after a read.
  logic data_clk;
  logic [ENTRY_BITS-1:0] macro_data;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(read_pending || gate_reset),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    macro_data <= {key_out, id_out};
  end

  // return stage toward the offset table
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  assign write_done = retire;
  assign busy = queue_count != '0;

endmodule
