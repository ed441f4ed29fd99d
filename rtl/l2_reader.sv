// L2 read engine for the bounds read and the key read of a build. Bursts of up to
// 16 beats go out on IDs 0 to 7 in turn, split at 4 KB and at the end of the array.
// Bounds beats go straight to the bounds tree, and key beats go through the
// reorder buffer. The address slice and the beat tracking are reset only by both
// resets together, so a core reset alone never drops a pending address or loses
// count of a beat still to come.
module l2_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_both_n,
  input  logic         cmd_bounds,
  input  logic         cmd_keys,
  // Bits 4:0 of the base are ignored, the array being 32-byte aligned.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  base_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]  count,
  output logic         l2_arvalid,
  input  logic         l2_arready,
  output logic [3:0]   l2_arid,
  output logic [39:0]  l2_araddr,
  output logic [7:0]   l2_arlen,
  output logic [2:0]   l2_arsize,
  output logic [1:0]   l2_arburst,
  input  logic         l2_rvalid,
  output logic         l2_rready,
  input  logic [255:0] l2_rdata,
  input  logic [3:0]   l2_rid,
  input  logic [1:0]   l2_rresp,
  input  logic         l2_rlast,
  output logic         bnd_valid,
  output logic [255:0] bnd_data,
  output logic         bnd_pair,
  output logic         cen_valid,
  output logic [95:0]  cen_data,
  output logic [11:0]  cen_index,
  output logic         cen_last,
  output logic         read_done,
  output logic         l2_error,
  output logic         l2_quiet
);

  // read data port registers
  logic         beat_valid;
  logic [3:0]   beat_id;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      l2_rready <= 1'b0;
      beat_valid <= 1'b0;
      beat_id <= '0;
      beat_resp <= '0;
      beat_last <= 1'b0;
    end else begin
      l2_rready <= 1'b1;
      beat_valid <= l2_rvalid && l2_rready;
      beat_id <= l2_rid;
      beat_resp <= l2_rresp;
      beat_last <= l2_rlast;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= l2_rdata;
  end

  // read state
  logic        active;
  logic        keys_mode;
  logic        error_seen;
  logic        count_odd;
  logic [11:0] beats_left;
  logic [6:0]  page_offset;
  logic [27:0] page;
  logic [27:0] page_next;
  logic [2:0]  issue_id;
  logic [3:0]  burst_len;
  logic [4:0]  burst_beats;
  logic        burst_final;
  logic        burst_len_ready;
  logic        issue;
  logic        command;

  assign command = cmd_bounds || cmd_keys;

  // per-ID tracking
  logic [7:0]      outstanding;
  logic [7:0][4:0] received;
  logic [7:0]      slot_busy;
  logic [7:0][3:0] id_length;
  logic [7:0]      id_final;

  logic       beat_accept;
  logic [2:0] beat_slot_id;

  assign beat_slot_id = beat_id[2:0];
  assign beat_accept = beat_valid && !beat_id[3] && outstanding[beat_slot_id];

  // burst length for the next address
  logic [11:0] beats_left_minus;
  logic [6:0]  page_room_minus;
  logic [3:0]  len_by_count;
  logic [3:0]  len_by_page;
  logic [3:0]  len_next;

  assign beats_left_minus = beats_left - 12'd1;
  assign page_room_minus = ~page_offset;
  assign len_by_count = (beats_left_minus[11:4] != '0) ? 4'd15 : beats_left_minus[3:0];
  assign len_by_page = (page_room_minus[6:4] != '0) ? 4'd15 : page_room_minus[3:0];
  assign len_next = (len_by_count < len_by_page) ? len_by_count : len_by_page;

  // The length register is one cycle behind the address, so we wait a cycle after
  // every command or issue before using it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_len_ready <= 1'b0;
    end else begin
      burst_len_ready <= !command && !issue;
    end
  end

  always_ff @(posedge clk) begin
    burst_len <= len_next;
    burst_beats <= {1'b0, len_next} + 5'd1;
    burst_final <= (beats_left_minus[11:4] == '0) && (len_next == beats_left_minus[3:0]);
    page_next <= page + 28'd1;
  end

  // A core reset stops new addresses at once, since its synchronous clear of active comes an edge later.
  assign issue = rst_n && active && !error_seen && (beats_left != '0) && !l2_arvalid && burst_len_ready
                 && !outstanding[issue_id] && !slot_busy[issue_id];

  // command and address sequence
  logic [7:0] offset_sum;

  assign offset_sum = {1'b0, page_offset} + {3'd0, burst_beats};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      keys_mode <= 1'b0;
      error_seen <= 1'b0;
      read_done <= 1'b0;
      issue_id <= '0;
      beats_left <= '0;
    end else begin
      read_done <= 1'b0;
      if (command) begin
        active <= 1'b1;
        keys_mode <= cmd_keys;
        issue_id <= '0;
        beats_left <= 12'((count + 13'd1) >> 1);
        if (cmd_bounds) begin
          error_seen <= 1'b0;
        end
      end else begin
        if (issue) begin
          issue_id <= issue_id + 3'd1;
          beats_left <= beats_left - {7'd0, burst_beats};
        end
        if (beat_accept && active && (beat_resp != 2'b00)) begin
          error_seen <= 1'b1;
        end
        if (active && (error_seen || (beats_left == '0)) && !l2_arvalid && (outstanding == '0)) begin
          active <= 1'b0;
          read_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      count_odd <= count[0];
      page_offset <= base_addr[11:5];
      page <= base_addr[39:12];
    end else if (issue) begin
      if (offset_sum[7]) begin
        page_offset <= '0;
        page <= page_next;
      end else begin
        page_offset <= offset_sum[6:0];
      end
    end
  end

  assign l2_error = error_seen;

  // address port registers
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      l2_arvalid <= 1'b0;
      l2_arid <= '0;
      l2_araddr <= '0;
      l2_arlen <= '0;
    end else if (issue) begin
      l2_arvalid <= 1'b1;
      l2_arid <= {1'b0, issue_id};
      l2_araddr <= {page, page_offset, 5'd0};
      l2_arlen <= {4'd0, burst_len};
    end else if (l2_arready) begin
      l2_arvalid <= 1'b0;
    end
  end

  assign l2_arsize = 3'b101;
  assign l2_arburst = 2'b01;

  // beats outstanding per ID
  logic [7:0] outstanding_next;

  always_comb begin
    outstanding_next = outstanding;
    if (beat_accept && beat_last) begin
      outstanding_next[beat_slot_id] = 1'b0;
    end
    if (issue) begin
      outstanding_next[issue_id] = 1'b1;
    end
  end

  // l2_arready stays out of l2_quiet, so that the port reaches only the address register. A presented address
  // always has its ID outstanding until the last beat of its burst, so the registered ARVALID is enough here.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      outstanding <= '0;
      l2_quiet <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      l2_quiet <= !issue && !l2_arvalid && (outstanding_next == '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_both_n) begin
        received[i] <= '0;
      end else if (issue && (issue_id == 3'(i))) begin
        received[i] <= '0;
      end else if (beat_accept && (beat_slot_id == 3'(i))) begin
        received[i] <= received[i] + 5'd1;
      end
    end
  end

  // slots held in the reorder buffer
  logic       release_valid;
  logic [2:0] release_id;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || command) begin
        slot_busy[i] <= 1'b0;
      end else if (issue && (issue_id == 3'(i))) begin
        slot_busy[i] <= keys_mode;
      end else if (release_valid && (release_id == 3'(i))) begin
        slot_busy[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (issue && (issue_id == 3'(i))) begin
        id_length[i] <= burst_len;
        id_final[i] <= burst_final;
      end
    end
  end

  // bounds read: beats in return order
  assign bnd_valid = beat_accept && active && !keys_mode && !error_seen && (beat_resp == 2'b00);
  assign bnd_data = beat_data;
  assign bnd_pair = !(count_odd && id_final[beat_slot_id] && beat_last);

  // key read: beats through the reorder buffer
  logic [3:0] beat_number;

  assign beat_number = 4'(received[beat_slot_id]);

  reorder_buffer u_reorder (
    .clk(clk),
    .rst_n(rst_n),
    .start(cmd_keys),
    .stop(error_seen),
    .count(count),
    .wr_valid(beat_accept && slot_busy[beat_slot_id]),
    .wr_slot({beat_slot_id, beat_number}),
    .wr_data(beat_data),
    .burst_open(slot_busy),
    .burst_received(received),
    .burst_length(id_length),
    .release_valid(release_valid),
    .release_id(release_id),
    .cen_valid(cen_valid),
    .cen_data(cen_data),
    .cen_index(cen_index),
    .cen_last(cen_last)
  );

endmodule
