// Turns each entry read in SORT into its global destination position. The
// input stage picks the two lanes out of the bank return data and decodes each
// key's digit to a one-hot bin, and the table stage then looks up both bins,
// adds and writes back in one cycle. When both digits are equal the second
// lane takes the next position. In DRAIN the position is the local index.
module offset_table
  import bvh_pkg::*;
#(
  parameter int PAIR_COPIES = LANES
)
(
  input  logic clk,
  input  logic reset_n,
  input  logic sort_mode,
  input  logic drain_mode,
  input  logic start,
  input  logic [6:0] cur_shift,
  input  logic offset_valid,
  input  logic [HIST_PER_CYCLE-1:0][OFFSET_BITS-1:0] offset_data,
  input  logic [LANES-1:0] return_valid,
  input  logic [PAIR_COPIES-1:0][$clog2(BANKS / LANES)-1:0] return_pair,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_data,
  output logic [LANES-1:0] sorted_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] sorted_entry,
  output logic [LANES-1:0][POS_BITS-1:0] sorted_pos,
  output logic busy
);

  localparam int TRANSFER_CYCLES = BINS / HIST_PER_CYCLE;
  localparam int GROUP_BITS = $clog2(TRANSFER_CYCLES);
  localparam int LANE_COPIES = PAIR_COPIES / LANES;
  localparam int SELECT_WIDTH = ENTRY_BITS / LANE_COPIES;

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
      shift_select[k] <= cur_shift == 7'(k);
    end
  end

  // lane select and digit decode
  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS-1:0] second_entry;
  logic [DIGIT_BITS-1:0] first_digit;
  logic [DIGIT_BITS-1:0] second_digit;

  // Each group of bits takes its own copy of the pair select. Copies
  // 0 .. LANE_COPIES-1 serve the first lane and the rest the second.
  for (genvar group = 0; group < LANE_COPIES; group++) begin : g_select
    logic [$clog2(BANKS)-1:0] first_bank;
    logic [$clog2(BANKS)-1:0] second_bank;

    assign first_bank = {return_pair[group], 1'b0};
    assign second_bank = {return_pair[LANE_COPIES + group], 1'b1};
    assign first_entry[group * SELECT_WIDTH +: SELECT_WIDTH] = bank_data[first_bank][group * SELECT_WIDTH +: SELECT_WIDTH];
    assign second_entry[group * SELECT_WIDTH +: SELECT_WIDTH] = bank_data[second_bank][group * SELECT_WIDTH +: SELECT_WIDTH];
  end

  assign first_digit = select_digit(first_entry[ENTRY_BITS-1 -: KEY_BITS], shift_select);
  assign second_digit = select_digit(second_entry[ENTRY_BITS-1 -: KEY_BITS], shift_select);

  logic [LANES-1:0] stage_valid;
  logic [ENTRY_BITS-1:0] stage_first;
  logic [ENTRY_BITS-1:0] stage_second;
  logic [BINS-1:0] hot_first;
  logic [BINS-1:0] hot_second;
  logic stage_equal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      hot_first <= '0;
      hot_second <= '0;
      stage_equal <= 1'b0;
    end else begin
      stage_valid <= return_valid;
      hot_first <= (return_valid[0] && sort_mode) ? (BINS'(1) << first_digit) : '0;
      hot_second <= (return_valid[1] && sort_mode) ? (BINS'(1) << second_digit) : '0;
      stage_equal <= (&return_valid) && (first_digit == second_digit);
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= first_entry;
    stage_second <= second_entry;
  end

  // offset load, one group of bins a cycle
  logic [GROUP_BITS-1:0] load_group;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_group <= '0;
    end else if (offset_valid) begin
      load_group <= load_group + 1'b1;
    end else begin
      load_group <= '0;
    end
  end

  // table look-up and update
  logic [BINS-1:0][OFFSET_BITS-1:0] table_pos;
  logic [OFFSET_BITS-1:0] lookup_first;
  logic [OFFSET_BITS-1:0] lookup_second;
  logic [OFFSET_BITS-1:0] bump_first;
  logic [OFFSET_BITS-1:0] bump_second;

  always_comb begin
    lookup_first = '0;
    lookup_second = '0;
    for (int b = 0; b < BINS; b++) begin
      lookup_first = lookup_first | (table_pos[b] & {OFFSET_BITS{hot_first[b]}});
      lookup_second = lookup_second | (table_pos[b] & {OFFSET_BITS{hot_second[b]}});
    end
  end

  assign bump_first = lookup_first + (stage_equal ? OFFSET_BITS'(2) : OFFSET_BITS'(1));
  assign bump_second = lookup_second + OFFSET_BITS'(1);

  always_ff @(posedge clk) begin
    for (int b = 0; b < BINS; b++) begin
      if (offset_valid && load_group == GROUP_BITS'(b / HIST_PER_CYCLE)) begin
        table_pos[b] <= offset_data[b % HIST_PER_CYCLE];
      end else if (hot_first[b]) begin
        table_pos[b] <= bump_first;
      end else if (hot_second[b]) begin
        table_pos[b] <= bump_second;
      end
    end
  end

  // local index count for DRAIN
  logic [LOCAL_POS_BITS-1:0] drain_index;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      drain_index <= '0;
    end else if (drain_mode) begin
      drain_index <= drain_index + LOCAL_POS_BITS'(stage_valid[0]) + LOCAL_POS_BITS'(stage_valid[1]);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sorted_valid <= '0;
    end else begin
      sorted_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    sorted_entry[0] <= stage_first;
    sorted_entry[1] <= stage_second;
    if (drain_mode) begin
      sorted_pos[0] <= POS_BITS'(drain_index);
      sorted_pos[1] <= POS_BITS'(drain_index + LOCAL_POS_BITS'(stage_valid[0]));
    end else begin
      sorted_pos[0] <= lookup_first;
      sorted_pos[1] <= lookup_second + OFFSET_BITS'(stage_equal);
    end
  end

  assign busy = (stage_valid != '0) || (sorted_valid != '0);

endmodule
