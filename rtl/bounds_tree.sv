// Min/max reduction of the centroid bounds, two centroids a cycle.
// Beats arrive straight from the L2 read data channel in any order. We compare
// under a total order on the FP32 bit pattern (-0 below +0, NaN outside the
// infinities), so the result is the same for every return order. The first
// stage reduces the pair of a beat, the second folds it into the running bounds.
module bounds_tree (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_both_n,
  input  logic         clear,
  input  logic         bnd_valid,
  input  logic [255:0] bnd_data,
  input  logic         bnd_pair,
  output logic [31:0]  lo_x,
  output logic [31:0]  hi_x,
  output logic [31:0]  lo_y,
  output logic [31:0]  hi_y,
  output logic [31:0]  lo_z,
  output logic [31:0]  hi_z
);

  localparam logic [31:0] LO_START = 32'h7FFF_FFFF;
  localparam logic [31:0] HI_START = 32'hFFFF_FFFF;

  // Total order on the bit pattern. A negative value is below every positive one,
  // and among negative values the larger magnitude is lower.
  function automatic logic order_less(input logic [31:0] a, input logic [31:0] b);
    logic magnitude_less;
    logic magnitude_more;
    magnitude_less = a[30:0] < b[30:0];
    magnitude_more = a[30:0] > b[30:0];
    if (a[31] != b[31]) begin
      return a[31];
    end
    return a[31] ? magnitude_more : magnitude_less;
  endfunction

  logic        pair_valid;
  logic [31:0] pair_min [3];
  logic [31:0] pair_max [3];
  logic [31:0] bound_lo [3];
  logic [31:0] bound_hi [3];

  // reduce the two centroids of a beat
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= bnd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [31:0] lower;
      logic [31:0] upper;
      logic        upper_less;
      lower = bnd_data[32*axis +: 32];
      upper = bnd_data[128 + 32*axis +: 32];
      upper_less = order_less(upper, lower);
      if (bnd_valid) begin
        pair_min[axis] <= (bnd_pair && upper_less) ? upper : lower;
        pair_max[axis] <= (bnd_pair && !upper_less) ? upper : lower;
      end
    end
  end

  // fold into the running bounds
  // STATUS reports these bounds, so like the status toggle they are cleared only by both resets together.
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (!rst_both_n || clear) begin
        bound_lo[axis] <= LO_START;
        bound_hi[axis] <= HI_START;
      end else if (pair_valid) begin
        if (order_less(pair_min[axis], bound_lo[axis])) begin
          bound_lo[axis] <= pair_min[axis];
        end
        if (order_less(bound_hi[axis], pair_max[axis])) begin
          bound_hi[axis] <= pair_max[axis];
        end
      end
    end
  end

  assign lo_x = bound_lo[0];
  assign hi_x = bound_hi[0];
  assign lo_y = bound_lo[1];
  assign hi_y = bound_hi[1];
  assign lo_z = bound_lo[2];
  assign hi_z = bound_hi[2];

endmodule
