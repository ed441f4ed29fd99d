// Reads the slice's entries in local order, two a cycle, in SORT and DRAIN.
// Pair c covers local indices 2c and 2c+1, which sit in banks (2c)%8 and
// (2c)%8+1 at row c/4. We hold one credit per queue store slot and spend it at
// read issue, so entries still in the read pipeline are counted. A credit comes
// back as soon as a grant takes its entry, since the slot is free again long
// before any entry read after that can reach the store.
module read_sequencer
  import bvh_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic start,
  input  logic [COUNT_BITS-1:0] slice_count,
  input  logic source_half,
  input  logic [LANES-1:0] entries_granted,
  output logic [BANKS-1:0] read_req,
  output logic [ROW_BITS:0] read_addr,
  output logic [LANES-1:0] return_valid,
  output logic [$clog2(BANKS / LANES)-1:0] return_pair,
  output logic busy
);

  localparam int PAIR_BITS = $clog2(BANKS / LANES);
  localparam int INDEX_BITS = LOCAL_POS_BITS - 1;
  localparam int CREDIT_BITS = $clog2(QUEUE_SLOTS) + 1;
  localparam int RETURN_DELAY = 4;

  logic active;
  logic [COUNT_BITS-1:0] remaining;
  logic [INDEX_BITS-1:0] pair_index;
  logic [CREDIT_BITS-1:0] credit;

  // issue decision
  logic second_lane;
  logic enough_credit;
  logic issue;
  logic [1:0] issued;
  logic [1:0] returned;
  logic more_after;

  assign second_lane = |remaining[COUNT_BITS-1:1];
  assign enough_credit = second_lane ? (credit > CREDIT_BITS'(1)) : (credit != '0);
  assign issue = active && enough_credit;
  assign issued = issue ? (second_lane ? 2'd2 : 2'd1) : 2'd0;
  assign returned = 2'(entries_granted[0]) + 2'(entries_granted[1]);
  assign more_after = |remaining[COUNT_BITS-1:2] || (remaining[1] && remaining[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      remaining <= '0;
      pair_index <= '0;
      credit <= CREDIT_BITS'(QUEUE_SLOTS);
    end else begin
      credit <= credit - CREDIT_BITS'(issued) + CREDIT_BITS'(returned);
      if (start) begin
        active <= slice_count != '0;
        remaining <= slice_count;
        pair_index <= '0;
      end else if (issue) begin
        active <= more_after;
        remaining <= remaining - COUNT_BITS'(issued);
        pair_index <= pair_index + 1'b1;
      end
    end
  end

  // issue register
  logic [LANES-1:0] issue_lanes;
  logic [PAIR_BITS-1:0] issue_pair;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_req <= '0;
      read_addr <= '0;
      issue_lanes <= '0;
      issue_pair <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_req[b] <= issue && (b % LANES == 0 || second_lane) && (pair_index[PAIR_BITS-1:0] == PAIR_BITS'(b / LANES));
      end
      read_addr <= {source_half, pair_index[INDEX_BITS-1:PAIR_BITS]};
      issue_lanes <= {issue && second_lane, issue};
      issue_pair <= pair_index[PAIR_BITS-1:0];
    end
  end

  // Lane valids and pair follow the data through the banks, so they reach
  // the offset table together with the returned entries.
  logic [RETURN_DELAY-1:0][LANES-1:0] delay_lanes;
  logic [RETURN_DELAY-1:0][PAIR_BITS-1:0] delay_pair;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_lanes <= '0;
      delay_pair <= '0;
    end else begin
      delay_lanes <= {delay_lanes[RETURN_DELAY-2:0], issue_lanes};
      delay_pair <= {delay_pair[RETURN_DELAY-2:0], issue_pair};
    end
  end

  assign return_valid = delay_lanes[RETURN_DELAY-1];
  assign return_pair = delay_pair[RETURN_DELAY-1];
  assign busy = active || (issue_lanes != '0) || (delay_lanes != '0);

endmodule
