// One quarter of the radix sort: eight banks holding 1,024 entries, the read
// sequencer and offset table that give each entry its destination, the queues
// that hold entries until the spine grants them, and the histogram of the next
// digit. Every port goes through one register inside the slice, and the top's
// reset is registered once more here before it fans out.
module sort_slice
  import bvh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic [COUNT_BITS-1:0] slice_count,
  input  logic [1:0] pass_mode,
  input  logic src_half,
  input  logic [6:0] cur_shift,
  input  logic [6:0] next_shift,
  input  logic pass_start,
  input  logic hist_clear,
  input  logic hist_read,
  output logic hist_valid,
  output logic [HIST_PER_CYCLE-1:0][COUNT_BITS-1:0] hist_data,
  input  logic offset_valid,
  input  logic [HIST_PER_CYCLE-1:0][OFFSET_BITS-1:0] offset_data,
  output logic [LANES-1:0] enq_valid,
  output logic [LANES-1:0][$clog2(SLICES)+$clog2(BANKS)-1:0] enq_dest,
  input  logic grant_valid,
  input  logic [$clog2(SLICES)-1:0] grant_queue,
  input  logic grant_two,
  output logic [LANES-1:0] out_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] out_entry,
  output logic [LANES-1:0][POS_BITS-1:0] out_pos,
  input  logic [LANES-1:0] in_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] in_entry,
  input  logic [LANES-1:0][LOCAL_POS_BITS-1:0] in_pos,
  output logic [BANKS-1:0] credit_return,
  output logic busy,
  output logic [$clog2(QUEUE_SLOTS):0] store_level
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int QUEUE_BITS = $clog2(SLICES);
  localparam int PAIR_BITS = $clog2(BANKS / LANES);
  localparam int LEVEL_BITS = $clog2(QUEUE_SLOTS) + 1;

  // One pair select copy for every 16 returned bits of a lane
  localparam int PAIR_COPIES = LANES * ENTRY_BITS / 16;

  // Scan is stitched after synthesis, so the chain ports are only placeholders
  // here and test_mode has no use inside the slice.
  assign scan_out = '0;

  logic unused_test;

  assign unused_test = ^{scan_in, test_mode};

  // local reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic [COUNT_BITS-1:0] slice_count_q;
  logic [1:0] pass_mode_q;
  logic src_half_q;
  logic [6:0] cur_shift_q;
  logic [6:0] next_shift_q;
  logic pass_start_q;
  logic hist_clear_q;
  logic hist_read_q;
  logic offset_valid_q;
  logic [HIST_PER_CYCLE-1:0][OFFSET_BITS-1:0] offset_data_q;
  logic grant_valid_q;
  logic [QUEUE_BITS-1:0] grant_queue_q;
  logic grant_two_q;
  logic [LANES-1:0] in_valid_q;
  logic [LANES-1:0][ENTRY_BITS-1:0] in_entry_q;
  logic [LANES-1:0][LOCAL_POS_BITS-1:0] in_pos_q;
  logic [BANKS-1:0][LANES-1:0] push_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_count_q <= '0;
      pass_mode_q <= MODE_IDLE;
      src_half_q <= 1'b0;
      cur_shift_q <= '0;
      next_shift_q <= '0;
      pass_start_q <= 1'b0;
      hist_clear_q <= 1'b0;
      hist_read_q <= 1'b0;
      offset_valid_q <= 1'b0;
      grant_valid_q <= 1'b0;
      grant_queue_q <= '0;
      grant_two_q <= 1'b0;
      in_valid_q <= '0;
      push_valid_q <= '0;
    end else begin
      slice_count_q <= slice_count;
      pass_mode_q <= pass_mode;
      src_half_q <= src_half;
      cur_shift_q <= cur_shift;
      next_shift_q <= next_shift;
      pass_start_q <= pass_start;
      hist_clear_q <= hist_clear;
      hist_read_q <= hist_read;
      offset_valid_q <= offset_valid;
      grant_valid_q <= grant_valid;
      grant_queue_q <= grant_queue;
      grant_two_q <= grant_two;
      in_valid_q <= in_valid;
      for (int b = 0; b < BANKS; b++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          push_valid_q[b][lane] <= in_valid[lane] && (in_pos[lane][BANK_BITS-1:0] == BANK_BITS'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    offset_data_q <= offset_data;
    in_entry_q <= in_entry;
    in_pos_q <= in_pos;
  end

  // mode decode
  logic sort_mode;
  logic drain_mode;
  logic read_start;

  assign sort_mode = pass_mode_q == MODE_SORT;
  assign drain_mode = pass_mode_q == MODE_DRAIN;
  assign read_start = pass_start_q && (sort_mode || drain_mode);

  // read sequencer
  logic [BANKS-1:0] read_req;
  logic [BANKS-1:0][ROW_BITS:0] read_addr;
  logic [LANES-1:0] return_valid;
  logic [PAIR_COPIES-1:0][PAIR_BITS-1:0] return_pair;
  logic [LANES-1:0] grant_taken;
  logic sequencer_busy;

  read_sequencer #(
    .PAIR_COPIES(PAIR_COPIES)
  ) u_read_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .start(read_start),
    .slice_count(slice_count_q),
    .source_half(src_half_q),
    .entries_granted(grant_taken),
    .read_req(read_req),
    .read_addr(read_addr),
    .return_valid(return_valid),
    .return_pair(return_pair),
    .busy(sequencer_busy)
  );

  // banks
  logic [LANES-1:0][ROW_BITS-1:0] in_row;
  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_data;
  logic [BANKS-1:0] write_done;
  logic [BANKS-1:0] bank_busy;

  assign in_row[0] = in_pos_q[0][LOCAL_POS_BITS-1:BANK_BITS];
  assign in_row[1] = in_pos_q[1][LOCAL_POS_BITS-1:BANK_BITS];

  // The bank decode sits ahead of the input register, because the banks' write-queue clock gates
  // are enabled from it and their clock arrives early.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank u_bank (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .read_req(read_req[b]),
      .read_addr(read_addr[b]),
      .push_valid(push_valid_q[b]),
      .push_entry(in_entry_q),
      .push_row(in_row),
      .write_half(!src_half_q),
      .read_data(bank_data[b]),
      .write_done(write_done[b]),
      .busy(bank_busy[b])
    );
  end

  // offset table
  logic [LANES-1:0] sorted_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] sorted_entry;
  logic [LANES-1:0][POS_BITS-1:0] sorted_pos;
  logic table_busy;

  offset_table #(
    .PAIR_COPIES(PAIR_COPIES)
  ) u_offset_table (
    .clk(clk),
    .reset_n(reset_n),
    .sort_mode(sort_mode),
    .drain_mode(drain_mode),
    .start(read_start),
    .cur_shift(cur_shift_q),
    .offset_valid(offset_valid_q),
    .offset_data(offset_data_q),
    .return_valid(return_valid),
    .return_pair(return_pair),
    .bank_data(bank_data),
    .sorted_valid(sorted_valid),
    .sorted_entry(sorted_entry),
    .sorted_pos(sorted_pos),
    .busy(table_busy)
  );

  // scatter queues
  logic [LANES-1:0] deq_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] deq_entry;
  logic [LANES-1:0][POS_BITS-1:0] deq_pos;
  logic [LEVEL_BITS-1:0] level;
  logic queue_busy;

  scatter_queues u_scatter_queues (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enq_valid(sorted_valid),
    .enq_entry(sorted_entry),
    .enq_pos(sorted_pos),
    .grant_valid(grant_valid_q),
    .grant_queue(grant_queue_q),
    .grant_two(grant_two_q),
    .deq_valid(deq_valid),
    .deq_entry(deq_entry),
    .deq_pos(deq_pos),
    .grant_taken(grant_taken),
    .level(level),
    .busy(queue_busy)
  );

  // histogram
  logic [LANES-1:0][KEY_BITS-1:0] in_key;
  logic histogram_valid;
  logic [HIST_PER_CYCLE-1:0][COUNT_BITS-1:0] histogram_data;
  logic histogram_busy;

  assign in_key[0] = in_entry_q[0][ENTRY_BITS-1 -: KEY_BITS];
  assign in_key[1] = in_entry_q[1][ENTRY_BITS-1 -: KEY_BITS];

  digit_histogram u_digit_histogram (
    .clk(clk),
    .reset_n(reset_n),
    .next_shift(next_shift_q),
    .clear(hist_clear_q),
    .read_start(hist_read_q),
    .in_valid(in_valid_q),
    .in_key(in_key),
    .hist_valid(histogram_valid),
    .hist_data(histogram_data),
    .busy(histogram_busy)
  );

  // output registers
  logic busy_next;

  assign busy_next = pass_start_q || sequencer_busy || table_busy || queue_busy || (bank_busy != '0) || (in_valid_q != '0) || histogram_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hist_valid <= 1'b0;
      enq_valid <= '0;
      enq_dest <= '0;
      out_valid <= '0;
      out_pos <= '0;
      credit_return <= '0;
      busy <= 1'b0;
      store_level <= '0;
    end else begin
      hist_valid <= histogram_valid;
      enq_valid <= sort_mode ? sorted_valid : '0;
      enq_dest[0] <= {sorted_pos[0][POS_BITS-1 -: QUEUE_BITS], sorted_pos[0][BANK_BITS-1:0]};
      enq_dest[1] <= {sorted_pos[1][POS_BITS-1 -: QUEUE_BITS], sorted_pos[1][BANK_BITS-1:0]};
      out_valid <= deq_valid;
      out_pos <= deq_pos;
      credit_return <= write_done;
      busy <= busy_next;
      store_level <= level;
    end
  end

  always_ff @(posedge clk) begin
    hist_data <= histogram_data;
    out_entry <= deq_entry;
  end

endmodule
