// Reads the slice's entries in local order, two a cycle, in SORT and DRAIN.
// Pair c covers local indices 2c and 2c+1, which sit in banks (2c)%8 and
// (2c)%8+1 at row c/4. We hold one credit per queue store slot and spend it at
// read issue, so entries still in the read pipeline are counted. A credit comes
// back as soon as a grant takes its entry, since the slot is free again long
// before any entry read after that can reach the store.
module read_sequencer
  import bvh_pkg::*;
#(
  parameter int PAIR_COPIES = LANES
)
(
  input  logic clk,
  input  logic reset_n,
  input  logic start,
  input  logic [COUNT_BITS-1:0] slice_count,
  input  logic source_half,
  input  logic [LANES-1:0] entries_granted,
  output logic [BANKS-1:0] read_req,
  output logic [BANKS-1:0][ROW_BITS:0] read_addr,
  output logic [LANES-1:0] return_valid,
  output logic [PAIR_COPIES-1:0][$clog2(BANKS / LANES)-1:0] return_pair,
  output logic busy
);

  localparam int PAIR_BITS = $clog2(BANKS / LANES);
  localparam int INDEX_BITS = LOCAL_POS_BITS - 1;
  localparam int CREDIT_BITS = $clog2(QUEUE_SLOTS) + 1;
  localparam int RETURN_DELAY = 3;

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
      issue_lanes <= '0;
      issue_pair <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_req[b] <= issue && (b % LANES == 0 || second_lane) && (pair_index[PAIR_BITS-1:0] == PAIR_BITS'(b / LANES));
      end
      issue_lanes <= {issue && second_lane, issue};
      issue_pair <= pair_index[PAIR_BITS-1:0];
    end
  end

  // The issue register drives the macros with no bank register in between,
  // so every bank gets its own copy of the address to be placed beside it.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_addr
    (* keep *) logic [ROW_BITS:0] bank_addr;

    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_addr <= '0;
      end else begin
        bank_addr <= {source_half, pair_index[INDEX_BITS-1:PAIR_BITS]};
      end
    end

    assign read_addr[b] = bank_addr;
  end

  // Lane valids and pair follow the data through the banks, so they reach
  // the offset table together with the returned entries.
  logic [RETURN_DELAY-1:0][LANES-1:0] delay_lanes;
  logic [RETURN_DELAY-2:0][PAIR_BITS-1:0] delay_pair;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_lanes <= '0;
      delay_pair <= '0;
    end else begin
      delay_lanes <= {delay_lanes[RETURN_DELAY-2:0], issue_lanes};
      delay_pair <= {delay_pair[RETURN_DELAY-3:0], issue_pair};
    end
  end

  // The last pair stage selects every returned bit of both lanes, so it is
  // built as separate copies that each serve one group of bits. The keep
  // attributes stop synthesis from merging the copies into one register.
  for (genvar copy = 0; copy < PAIR_COPIES; copy++) begin : g_pair_copy
    (* keep *) logic [PAIR_BITS-1:0] pair_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!reset_n) begin
        pair_copy <= '0;
      end else begin
        pair_copy <= delay_pair[RETURN_DELAY-2];
      end
    end

    assign return_pair[copy] = pair_copy;
  end

  assign return_valid = delay_lanes[RETURN_DELAY-1];
  assign busy = active || (issue_lanes != '0) || (delay_lanes != '0);

endmodule
