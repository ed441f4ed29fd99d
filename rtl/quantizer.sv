// One axis of the key path: maps an FP32 coordinate onto the build's grid.
// The coordinate is fixed against the axis exponent E (stages 1 and 2), offset by
// the grid origin (stage 3), normalized to 25 bits by the extent's bit length n
// (stage 4), scaled by the reciprocal R (stages 5 and 6) and saturated at 2^b - 2
// (stage 7). We take one coordinate a cycle with a fixed latency of QUANT_LATENCY.
module quantizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        key63,
  input  logic [51:0] grid_lo,
  input  logic [7:0]  grid_e,
  input  logic [5:0]  grid_n,
  input  logic [25:0] grid_recip,
  input  logic        grid_flat,
  input  logic        valid,
  input  logic [31:0] coord,
  output logic        q_valid,
  output logic [20:0] q
);

  localparam int STAGES = 7;
  localparam int PAD = bvh_pkg::QUANT_LATENCY - STAGES;

  localparam logic [20:0] MAX_Q21 = 21'h1F_FFFE;
  localparam logic [20:0] MAX_Q10 = 21'h00_03FE;

  function automatic logic [99:0] compress(input logic [49:0] a, input logic [49:0] b,
                                           input logic [49:0] c);
    logic [49:0] sum;
    logic [49:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], valid};
    end
  end

  // 3R for the multiplier rows. The grid setting is static for a build, so this
  // register is ready long before the first coordinate arrives.
  logic [26:0] recip_triple;

  always_ff @(posedge clk) begin
    recip_triple <= {1'b0, grid_recip} + {grid_recip, 1'b0};
  end

  // stage 1: decode, signed significand, exponent distance
  // A coordinate whose exponent is above E lies outside the bounds. It is flagged
  // here and ends at 2^b - 2 or 0 by its sign, as the exact arithmetic would give.
  logic [7:0]  coord_exp;
  logic [7:0]  coord_exp_eff;
  logic [23:0] coord_mant;
  logic [8:0]  exp_distance;

  assign coord_exp = coord[30:23];
  assign coord_exp_eff = (coord_exp == 8'd0) ? 8'd1 : coord_exp;
  assign coord_mant = {coord_exp != 8'd0, coord[22:0]};
  assign exp_distance = {1'b0, grid_e} - {1'b0, coord_exp_eff};

  logic        s1_sign;
  logic        s1_above;
  logic [24:0] s1_signed_mant;
  logic [7:0]  s1_distance;

  always_ff @(posedge clk) begin
    s1_sign <= coord[31];
    s1_above <= exp_distance[8];
    s1_signed_mant <= coord[31] ? (~{1'b0, coord_mant} + 25'd1) : {1'b0, coord_mant};
    s1_distance <= exp_distance[7:0];
  end

  // stage 2: fixed point in units of 2^(E-26), floored by the arithmetic shift
  logic [5:0] s1_shift;

  assign s1_shift = (s1_distance[7] || s1_distance[6]) ? 6'd63 : s1_distance[5:0];

  logic        s2_sign;
  logic        s2_above;
  logic [50:0] s2_fixed;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_above <= s1_above;
    s2_fixed <= $signed({s1_signed_mant, 26'd0}) >>> s1_shift;
  end

  // stage 3: offset from the grid origin
  logic        s3_sign;
  logic        s3_above;
  logic [52:0] s3_offset;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_above <= s2_above;
    s3_offset <= {{2{s2_fixed[50]}}, s2_fixed} - {grid_lo[51], grid_lo};
  end

  // stage 4: clamp and normalize to 25 bits
  // An offset of 2^n or more lies above the extent and saturates. That matches
  // the clamp against X, because every offset in (X, 2^n) already gives 2^b - 2.
  logic [51:0] high_mask;
  logic        offset_over;
  logic [24:0] offset_norm;

  always_comb begin
    for (int i = 0; i < 52; i++) begin
      high_mask[i] = (i >= int'(grid_n));
    end
  end

  assign offset_over = |(s3_offset[51:0] & high_mask);
  assign offset_norm = 25'({s3_offset[51:0], 25'd0} >> grid_n);

  logic        s4_full;
  logic        s4_zero;
  logic [24:0] s4_norm;

  always_ff @(posedge clk) begin
    s4_full <= s3_above ? !s3_sign : (!s3_offset[52] && offset_over);
    s4_zero <= s3_above ? s3_sign : s3_offset[52];
    s4_norm <= offset_norm;
  end

  // stage 5: radix-4 partial products compressed to two rows
  logic [49:0] product_row [13];
  logic [49:0] level1 [9];
  logic [49:0] level2 [6];
  logic [49:0] level3 [4];
  logic [49:0] level4 [3];
  logic [49:0] row_sum;
  logic [49:0] row_carry;

  always_comb begin
    for (int k = 0; k < 13; k++) begin
      logic [1:0]  digit;
      logic [26:0] multiple;
      digit = (k == 12) ? {1'b0, s4_norm[24]} : s4_norm[2*k +: 2];
      case (digit)
        2'd0: multiple = '0;
        2'd1: multiple = {1'b0, grid_recip};
        2'd2: multiple = {grid_recip, 1'b0};
        default: multiple = recip_triple;
      endcase
      product_row[k] = 50'(multiple) << (2 * k);
    end
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(product_row[3*g], product_row[3*g+1],
                                              product_row[3*g+2]);
    end
    level1[8] = product_row[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {row_carry, row_sum} = compress(level4[0], level4[1], level4[2]);
  end

  logic        s5_full;
  logic        s5_zero;
  logic [49:0] s5_sum;
  logic [49:0] s5_carry;

  always_ff @(posedge clk) begin
    s5_full <= s4_full;
    s5_zero <= s4_zero;
    s5_sum <= row_sum;
    s5_carry <= row_carry;
  end

  // stage 6: carry-propagate add, only bits 49..28 are kept
  logic [21:0] product_upper;

  assign product_upper = 22'((s5_sum + s5_carry) >> 28);

  logic        s6_full;
  logic        s6_zero;
  logic [21:0] product_high;

  always_ff @(posedge clk) begin
    s6_full <= s5_full;
    s6_zero <= s5_zero;
    product_high <= product_upper;
  end

  // stage 7: shift for b and saturate
  logic        over21;
  logic        over10;
  logic [20:0] q_next;

  assign over21 = product_high[21] || (&product_high[20:1]);
  assign over10 = product_high[21] || (&product_high[20:12]);

  always_comb begin
    if (grid_flat || s6_zero) begin
      q_next = '0;
    end else if (key63) begin
      q_next = (s6_full || over21) ? MAX_Q21 : product_high[20:0];
    end else begin
      q_next = (s6_full || over10) ? MAX_Q10 : {11'd0, product_high[20:11]};
    end
  end

  logic [20:0] s7_q;

  always_ff @(posedge clk) begin
    s7_q <= q_next;
  end

  // padding up to the package latency
  if (PAD > 0) begin : g_pad
    logic [PAD-1:0] pad_valid;
    logic [20:0]    pad_q [PAD];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pad_valid <= '0;
      end else begin
        pad_valid <= {pad_valid, stage_valid[STAGES-1]};
      end
    end

    always_ff @(posedge clk) begin
      pad_q[0] <= s7_q;
      for (int i = 1; i < PAD; i++) begin
        pad_q[i] <= pad_q[i-1];
      end
    end

    assign q_valid = pad_valid[PAD-1];
    assign q = pad_q[PAD-1];
  end else begin : g_direct
    assign q_valid = stage_valid[STAGES-1];
    assign q = s7_q;
  end

endmodule
