// Reorder buffer of the key read, 128 beat slots in two single-port macros. A beat
// is written at slot {id, beat} in the cycle after the port register, and we read
// the beats back in issue order to emit one centroid a cycle. A write always wins
// its macro and a losing read is retried in the next cycle. The upper centroid of a
// beat moves to a side register, so a macro can take its next read while the
// emitter is still on the current beat.
module reorder_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            stop,
  input  logic [12:0]     count,
  input  logic            wr_valid,
  input  logic [6:0]      wr_slot,
  input  logic [255:0]    wr_data,
  input  logic [7:0]      burst_open,
  input  logic [7:0][4:0] burst_received,
  input  logic [7:0][3:0] burst_length,
  output logic            release_valid,
  output logic [2:0]      release_id,
  output logic            cen_valid,
  output logic [95:0]     cen_data,
  output logic [11:0]     cen_index,
  output logic            cen_last
);

  // read request, retried while a write holds its macro
  logic       request_valid;
  logic       request_macro;
  logic [5:0] request_addr;
  logic       request_final;
  logic       request_fire;

  assign request_fire = request_valid && !(wr_valid && (wr_slot[0] == request_macro));
  assign release_valid = request_fire && request_final;
  assign release_id = request_addr[5:3];

  // macros
  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [5:0]   macro_addr [2];
  logic [255:0] macro_rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_we[m] = wr_valid && (wr_slot[0] == 1'(m));
    assign macro_ce[m] = macro_we[m] || (request_valid && (request_macro == 1'(m)));
    assign macro_addr[m] = macro_we[m] ? wr_slot[6:1] : request_addr;

    sram_64x256 u_sram (
      .clk(clk),
      .ce(macro_ce[m]),
      .we(macro_we[m]),
      .addr(macro_addr[m]),
      .wdata(wr_data),
      .rdata(macro_rdata[m])
    );
  end

  // issue order of the beats still to be emitted, by macro
  logic [3:0] order_bits;
  logic [2:0] order_count;
  logic       head_macro;

  assign head_macro = order_bits[0];

  // beat registers behind the macros
  logic [1:0]   landing;
  logic [1:0]   held;
  logic [191:0] beat_reg [2];
  logic [1:0]   occupancy [2];

  // next beat to request
  logic [2:0] next_id;
  logic [3:0] next_beat;
  logic       next_macro;
  logic       next_available;
  logic       next_room;
  logic       decide;

  assign next_macro = next_beat[0];
  assign next_available = burst_open[next_id] && (burst_received[next_id] > {1'b0, next_beat});

  // A macro with one beat left may take the next one only when that beat is the
  // head of the emitter, since the new data lands at least three cycles later.
  always_comb begin
    if (occupancy[next_macro] == 2'd0) begin
      next_room = 1'b1;
    end else begin
      next_room = (occupancy[next_macro] == 2'd1) && held[next_macro] && (head_macro == next_macro);
    end
  end

  assign decide = !stop && next_available && next_room && (!request_valid || request_fire);

  // emitter
  logic        side_valid;
  logic [95:0] side;
  logic [11:0] emit_index;
  logic [11:0] last_index;
  logic        emit_upper;
  logic        emit_lower;

  assign emit_upper = side_valid;
  assign emit_lower = !side_valid && (order_count != 3'd0) && held[head_macro];

  // request and pointer
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      request_valid <= 1'b0;
      next_id <= '0;
      next_beat <= '0;
    end else if (decide) begin
      request_valid <= 1'b1;
      if (next_beat == burst_length[next_id]) begin
        next_beat <= '0;
        next_id <= next_id + 3'd1;
      end else begin
        next_beat <= next_beat + 4'd1;
      end
    end else if (request_fire) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      request_macro <= next_macro;
      request_addr <= {next_id, next_beat[3:1]};
      request_final <= (next_beat == burst_length[next_id]);
    end
  end

  // order of requested beats
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      order_bits <= '0;
      order_count <= '0;
    end else begin
      logic [3:0] bits;
      logic [2:0] fill;
      bits = order_bits;
      fill = order_count;
      if (emit_lower) begin
        bits = bits >> 1;
        fill = fill - 3'd1;
      end
      if (decide) begin
        bits[fill[1:0]] = next_macro;
        fill = fill + 3'd1;
      end
      order_bits <= bits;
      order_count <= fill;
    end
  end

  // beats per macro between request and emission
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!rst_n || start) begin
        occupancy[m] <= '0;
      end else begin
        occupancy[m] <= occupancy[m]
                        + 2'(decide && (next_macro == 1'(m)))
                        - 2'(emit_lower && (head_macro == 1'(m)));
      end
    end
  end

  // Capture only after a read, since the macro output is not defined otherwise.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!rst_n || start) begin
        landing[m] <= 1'b0;
        held[m] <= 1'b0;
      end else begin
        landing[m] <= request_fire && (request_macro == 1'(m));
        if (landing[m]) begin
          held[m] <= 1'b1;
        end else if (emit_lower && (head_macro == 1'(m))) begin
          held[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (landing[m]) begin
        beat_reg[m] <= {macro_rdata[m][223:128], macro_rdata[m][95:0]};
      end
    end
  end

  // centroid output
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      side_valid <= 1'b0;
      emit_index <= '0;
      cen_valid <= 1'b0;
      cen_index <= '0;
      cen_last <= 1'b0;
    end else begin
      cen_valid <= emit_upper || emit_lower;
      if (emit_upper || emit_lower) begin
        cen_index <= emit_index;
        cen_last <= (emit_index == last_index);
        emit_index <= emit_index + 12'd1;
      end
      if (emit_upper) begin
        side_valid <= 1'b0;
      end else if (emit_lower) begin
        side_valid <= (emit_index != last_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_index <= 12'(count - 13'd1);
    end
    if (emit_upper) begin
      cen_data <= side;
    end else if (emit_lower) begin
      cen_data <= beat_reg[head_macro][95:0];
      side <= beat_reg[head_macro][191:96];
    end
  end

endmodule
