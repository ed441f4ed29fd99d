// Drains the sorted entries onto emit_*. We grant slice 0's queue 0 two entries at a time until the slice's count is
// out, then slices 1 to 3, and every grant comes back as one beat. A grant needs a free beat in the buffer, counting
// beats still on their way, and enough entries in the slice's store, counting grants made within the last
// GRANT_WINDOW cycles that store_level cannot show yet. The port registers take beats through a skid register, so
// that emit_ready reaches only the port stage.
module emit_stage
  import bvh_pkg::*;
#(
  parameter int BUFFER_BEATS = 8,
  parameter int GRANT_WINDOW = 8
)(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          drain_mode,
  input  logic                                          drain_start,
  input  logic [POS_BITS:0]                             entry_total,
  input  logic [SLICES-1:0][COUNT_BITS-1:0]             slice_count,
  input  logic [SLICES-1:0][5:0]                        store_level,
  input  logic [SLICES-1:0][LANES-1:0]                  out_valid,
  input  logic [SLICES-1:0][LANES-1:0][ENTRY_BITS-1:0]  out_entry,
  output logic [SLICES-1:0]                             grant_valid,
  output logic [SLICES-1:0]                             grant_two,
  input  logic                                          emit_ready,
  output logic                                          emit_valid,
  output logic [2*128-1:0]                              emit_data,
  output logic                                          emit_last,
  output logic                                          drain_done
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int BUFFER_BITS = $clog2(BUFFER_BEATS);
  localparam int LEVEL_BITS = 6;
  localparam int WINDOW_BITS = $clog2(2 * GRANT_WINDOW + 1);
  localparam int BEAT_BITS = LANES * ENTRY_BITS + 3;

  // buffered beat: {last, first, lane 1 valid, lane 1 entry, lane 0 entry}
  typedef logic [BEAT_BITS-1:0] beat_t;

  // grant state
  logic granting;
  logic [SLICE_BITS-1:0] slice_index;
  logic [COUNT_BITS-1:0] slice_remaining;
  logic [GRANT_WINDOW-1:0][1:0] recent_grants;
  logic [WINDOW_BITS-1:0] recent_total;
  logic [BUFFER_BITS:0] beats_reserved;

  logic [LEVEL_BITS-1:0] level;
  logic want_two;
  logic enough_entries;
  logic buffer_room;
  logic grant;
  logic [1:0] grant_amount;
  logic slice_finished;
  logic [SLICE_BITS-1:0] next_slice;
  logic next_slice_used;
  logic beat_taken;

  always_comb begin
    level = store_level[slice_index];
    want_two = slice_remaining > COUNT_BITS'(1);
    enough_entries = {1'b0, level} >= ((LEVEL_BITS + 1)'(recent_total) + (want_two ? (LEVEL_BITS + 1)'(2) : (LEVEL_BITS + 1)'(1)));
    buffer_room = beats_reserved < (BUFFER_BITS + 1)'(BUFFER_BEATS);
    grant = granting && enough_entries && buffer_room;
    grant_amount = grant ? (want_two ? 2'd2 : 2'd1) : 2'd0;
    slice_finished = slice_remaining <= COUNT_BITS'(2);
    next_slice = slice_index + SLICE_BITS'(1);
    next_slice_used = (slice_index != SLICE_BITS'(SLICES - 1)) && (slice_count[next_slice] != '0);
    for (int s = 0; s < SLICES; s++) begin
      grant_valid[s] = grant && (slice_index == SLICE_BITS'(s));
      grant_two[s] = grant && want_two && (slice_index == SLICE_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granting <= 1'b0;
      slice_index <= '0;
      slice_remaining <= '0;
    end else if (drain_start) begin
      granting <= slice_count[0] != '0;
      slice_index <= '0;
      slice_remaining <= slice_count[0];
    end else if (grant) begin
      if (slice_finished) begin
        granting <= next_slice_used;
        slice_index <= next_slice;
        slice_remaining <= slice_count[next_slice];
      end else begin
        slice_remaining <= slice_remaining - COUNT_BITS'(2);
      end
    end
  end

  // A grant shows in store_level here six cycles after it is made (our grant register, the slice's input register,
  // its pop and level registers, its store_level register and our boundary register). The window of eight covers
  // that with two cycles to spare.
  always_ff @(posedge clk) begin
    if (!rst_n || drain_start) begin
      recent_grants <= '0;
      recent_total <= '0;
    end else begin
      recent_grants <= {recent_grants[GRANT_WINDOW-2:0], grant_amount};
      recent_total <= recent_total + WINDOW_BITS'(grant_amount) - WINDOW_BITS'(recent_grants[GRANT_WINDOW-1]);
    end
  end

  // buffer beats granted and not yet taken out
  always_ff @(posedge clk) begin
    if (!rst_n || drain_start) begin
      beats_reserved <= '0;
    end else begin
      beats_reserved <= beats_reserved + (BUFFER_BITS + 1)'(grant) - (BUFFER_BITS + 1)'(beat_taken);
    end
  end

  // arrivals, one beat a cycle in grant order
  logic arrival;
  logic arrival_two;
  logic [LANES-1:0][ENTRY_BITS-1:0] arrival_entry;
  logic [POS_BITS:0] entries_arrived;
  logic [POS_BITS:0] entries_after;
  beat_t arrival_beat;

  always_comb begin
    arrival = 1'b0;
    arrival_two = 1'b0;
    arrival_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      arrival = arrival || (drain_mode && out_valid[s][0]);
      arrival_two = arrival_two || (drain_mode && out_valid[s][1]);
      for (int j = 0; j < LANES; j++) begin
        arrival_entry[j] = arrival_entry[j] | (out_entry[s][j] & {ENTRY_BITS{drain_mode && out_valid[s][j]}});
      end
    end
    entries_after = entries_arrived + (POS_BITS + 1)'(arrival_two ? 2 : 1);
    arrival_beat = {entries_after == entry_total, entries_arrived == '0, arrival_two, arrival_entry};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drain_start) begin
      entries_arrived <= '0;
    end else if (arrival) begin
      entries_arrived <= entries_after;
    end
  end

  // beat buffer
  logic [BUFFER_BITS-1:0] write_index;
  logic [BUFFER_BITS-1:0] read_index;
  logic [BUFFER_BITS:0] buffer_count;
  beat_t [BUFFER_BEATS-1:0] buffer_beat;
  beat_t head_beat;

  for (genvar i = 0; i < BUFFER_BEATS; i++) begin : g_buffer
    logic beat_clock;
    beat_t beat;

    assign buffer_beat[i] = beat;

    clock_gate u_beat_gate (
      .clk     (clk),
      .enable  ((arrival && (write_index == BUFFER_BITS'(i))) || !rst_n),
      .scan_en (scan_en),
      .gclk    (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat <= arrival_beat;
    end
  end

  assign head_beat = buffer_beat[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n || drain_start) begin
      write_index <= '0;
      read_index <= '0;
      buffer_count <= '0;
    end else begin
      if (arrival) begin
        write_index <= write_index + BUFFER_BITS'(1);
      end
      if (beat_taken) begin
        read_index <= read_index + BUFFER_BITS'(1);
      end
      buffer_count <= buffer_count + (BUFFER_BITS + 1)'(arrival) - (BUFFER_BITS + 1)'(beat_taken);
    end
  end

  // Skid and port registers. emit_ready reaches only the port registers, through their clock gates, and
  // skid_valid. The skid register takes every beat that leaves the buffer, because it only matters when the port
  // registers could not take the beat in the same cycle.
  logic skid_valid;
  beat_t skid_beat;
  beat_t port_beat;
  logic port_load;
  logic port_fill;
  logic [2*128-1:0] port_data_next;

  assign beat_taken = (buffer_count != '0) && !skid_valid;
  assign port_load = !emit_valid || emit_ready;
  assign port_fill = skid_valid || beat_taken;
  assign port_beat = skid_valid ? skid_beat : head_beat;

  always_comb begin
    logic first;
    logic [LANES-1:0] lane_valid;
    first = port_beat[LANES * ENTRY_BITS + 1];
    lane_valid[1] = port_beat[LANES * ENTRY_BITS];
    lane_valid[0] = 1'b1;
    for (int j = 0; j < LANES; j++) begin
      logic [ENTRY_BITS-1:0] entry;
      entry = port_beat[j * ENTRY_BITS +: ENTRY_BITS];
      port_data_next[j * 128 +: 128] = {30'd0, first && lane_valid[j], lane_valid[j], entry[ID_BITS-1:0], entry[ENTRY_BITS-1:ID_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end else if (beat_taken) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      skid_beat <= head_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_last <= 1'b0;
    end else if (port_load) begin
      emit_valid <= port_fill;
      emit_last <= port_fill && port_beat[BEAT_BITS-1];
    end
  end

  // port data, one clock gate per lane
  for (genvar j = 0; j < LANES; j++) begin : g_port_lane
    logic lane_clock;
    logic [127:0] lane_data;

    assign emit_data[j * 128 +: 128] = lane_data;

    clock_gate u_lane_gate (
      .clk     (clk),
      .enable  ((port_load && port_fill) || !rst_n),
      .scan_en (scan_en),
      .gclk    (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (!rst_n) begin
        lane_data <= '0;
      end else begin
        lane_data <= port_data_next[j * 128 +: 128];
      end
    end
  end

  // pulse as the last beat leaves the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= emit_valid && emit_last && emit_ready;
    end
  end

endmodule
