// Counts the next pass's digit of every entry written into the slice, two a
// cycle, with one small adder per bin so that both lanes can hit the same bin.
// A read streams the counts out a group of bins per cycle for eight cycles.
module digit_histogram
  import bvh_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [6:0] next_shift,
  input  logic clear,
  input  logic read_start,
  input  logic [LANES-1:0] in_valid,
  input  logic [LANES-1:0][KEY_BITS-1:0] in_key,
  output logic hist_valid,
  output logic [HIST_PER_CYCLE-1:0][COUNT_BITS-1:0] hist_data,
  output logic busy
);

  localparam int TRANSFER_CYCLES = BINS / HIST_PER_CYCLE;
  localparam int GROUP_BITS = $clog2(TRANSFER_CYCLES);

  // The digit window may run past bit 63, where the key reads as zero.
  function automatic logic [DIGIT_BITS-1:0] select_digit(
    input logic [KEY_BITS-1:0] key,
    input logic [KEY_BITS-1:0] shift_select
  );
    logic [KEY_BITS+DIGIT_BITS-1:0] padded;
    logic [DIGIT_BITS-1:0] digit;
    padded = {{DIGIT_BITS{1'b0}}, key};
    for (int j = 0; j < DIGIT_BITS; j++) begin
      digit[j] = |(shift_select & padded[j +: KEY_BITS]);
    end
    return digit;
  endfunction

  // digit window select
  logic [KEY_BITS-1:0] shift_select;

  always_ff @(posedge clk) begin
    for (int k = 0; k < KEY_BITS; k++) begin
      shift_select[k] <= next_shift == 7'(k);
    end
  end

  // digit decode
  logic [BINS-1:0] hot_first;
  logic [BINS-1:0] hot_second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hot_first <= '0;
      hot_second <= '0;
    end else begin
      hot_first <= in_valid[0] ? (BINS'(1) << select_digit(in_key[0], shift_select)) : '0;
      hot_second <= in_valid[1] ? (BINS'(1) << select_digit(in_key[1], shift_select)) : '0;
    end
  end

  // bin counters
  logic [BINS-1:0][COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      count <= '0;
    end else begin
      for (int b = 0; b < BINS; b++) begin
        count[b] <= count[b] + COUNT_BITS'({hot_first[b] && hot_second[b], hot_first[b] ^ hot_second[b]});
      end
    end
  end

  // read-out
  logic reading;
  logic [GROUP_BITS-1:0] group;
  logic streaming;

  assign streaming = read_start || reading;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      group <= '0;
    end else if (streaming) begin
      reading <= group != GROUP_BITS'(TRANSFER_CYCLES - 1);
      group <= group + 1'b1;
    end
  end

  always_comb begin
    for (int j = 0; j < HIST_PER_CYCLE; j++) begin
      hist_data[j] = count[group * HIST_PER_CYCLE + j];
    end
  end

  assign hist_valid = streaming;
  assign busy = (hot_first != '0) || (hot_second != '0);

endmodule
