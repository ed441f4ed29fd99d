// Grid setting per axis, computed once a build after the bounds are known.
// For each axis in turn we take E as the larger exponent of the bounds, fix both
// bounds to units of 2^(E-26), and form the extent X = fix(hi) - fix(lo). A
// non-restoring divider then gives R = floor(2^(n+24) / X) in 26 steps, where n is
// the bit length of X. An axis whose extent is not positive is flagged flat.
module grid_setup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  // The key width does not change the grid setting.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        key63,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] lo_x,
  input  logic [31:0] hi_x,
  input  logic [31:0] lo_y,
  input  logic [31:0] hi_y,
  input  logic [31:0] lo_z,
  input  logic [31:0] hi_z,
  output logic [51:0] grid_lo_x,
  output logic [7:0]  grid_e_x,
  output logic [5:0]  grid_n_x,
  output logic [25:0] grid_recip_x,
  output logic        grid_flat_x,
  output logic [51:0] grid_lo_y,
  output logic [7:0]  grid_e_y,
  output logic [5:0]  grid_n_y,
  output logic [25:0] grid_recip_y,
  output logic        grid_flat_y,
  output logic [51:0] grid_lo_z,
  output logic [7:0]  grid_e_z,
  output logic [5:0]  grid_n_z,
  output logic [25:0] grid_recip_z,
  output logic        grid_flat_z,
  output logic        done
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    FIX_LO,
    FIX_HI,
    FIX_HI_SHIFT,
    EXTENT,
    TOP_BIT,
    LENGTH,
    DIVIDE,
    STORE
  } state_t;

  state_t      state;
  logic [1:0]  axis;
  logic [4:0]  step;
  logic [7:0]  exp_max;
  logic [24:0] fix_mant;
  logic [5:0]  fix_shift;
  logic [50:0] fixed_lo;
  logic [50:0] fixed_hi;
  logic [51:0] extent;
  logic [5:0]  length;
  logic [52:0] partial;
  logic [25:0] quotient;

  // bounds of the current axis
  logic [31:0] axis_lo;
  logic [31:0] axis_hi;

  always_comb begin
    case (axis)
      2'd0: begin
        axis_lo = lo_x;
        axis_hi = hi_x;
      end
      2'd1: begin
        axis_lo = lo_y;
        axis_hi = hi_y;
      end
      default: begin
        axis_lo = lo_z;
        axis_hi = hi_z;
      end
    endcase
  end

  // E of every axis, formed from the bounds before the axis picks one
  function automatic logic [7:0] exponent(input logic [31:0] value);
    return (value[30:23] == 8'd0) ? 8'd1 : value[30:23];
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] first, input logic [7:0] second);
    return (first > second) ? first : second;
  endfunction

  logic [2:0][7:0] axis_exp_max;

  assign axis_exp_max[0] = larger(exponent(lo_x), exponent(hi_x));
  assign axis_exp_max[1] = larger(exponent(lo_y), exponent(hi_y));
  assign axis_exp_max[2] = larger(exponent(lo_z), exponent(hi_z));

  // decode; the bound to fix is registered one state ahead
  logic [31:0] fix_source;
  logic [7:0]  source_exp;
  logic [23:0] source_mant;

  assign source_exp = exponent(fix_source);
  assign source_mant = {fix_source[30:23] != 8'd0, fix_source[22:0]};

  // shift amount saturates at 63, which leaves only sign bits
  logic [7:0] source_distance;
  logic [5:0] source_shift;

  assign source_distance = exp_max - source_exp;
  assign source_shift = (source_distance[7] || source_distance[6]) ? 6'd63 : source_distance[5:0];

  logic [50:0] fix_result;

  assign fix_result = $signed({fix_mant, 26'd0}) >>> fix_shift;

  // top bit of a positive extent, by a log-depth smear towards bit 0
  logic [50:0] extent_smear;
  logic [50:0] top_bit;

  always_comb begin
    extent_smear = extent[50:0];
    for (int k = 0; k < 6; k++) begin
      extent_smear = extent_smear | (extent_smear >> (1 << k));
    end
  end

  assign top_bit = extent_smear & ~(extent_smear >> 1);

  // Bit length n from the top bit, held for one cycle. A positive extent is at
  // least 2^25, because one bound sits at exponent E, so n >= 26 and the divider
  // starts at 2^(n-2) with no numerator bits left to shift in.
  logic [5:0] top_length;

  always_comb begin
    top_length = '0;
    for (int i = 0; i < 51; i++) begin
      top_length = top_length | (partial[i] ? 6'(i + 1) : 6'd0);
    end
  end

  // One non-restoring step: the sign of the partial remainder, held in a flop,
  // picks adding or subtracting X, so no restore mux follows the adder. Each
  // quotient bit is the restoring one. The +1 of the subtraction goes into the
  // free bit 0 of the doubled remainder. A step takes two cycles, the low 27 bits
  // first, to keep the 53-bit add out of a single cycle.
  logic        adding;
  logic [52:0] doubled;
  logic [52:0] divisor_term;
  logic [27:0] low_next;
  logic [25:0] high_next;
  logic        high_half;
  logic [26:0] low_sum;
  logic        low_carry;

  assign adding = partial[52];
  assign doubled = {partial[51:0], !adding};
  assign divisor_term = {1'b0, extent} ^ {53{!adding}};
  assign low_next = {1'b0, doubled[26:0]} + {1'b0, divisor_term[26:0]};
  assign high_next = 26'(({doubled[52:27], 1'b1} + {divisor_term[52:27], low_carry}) >> 1);

  logic extent_flat;

  assign extent_flat = extent[51] || (extent == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      axis <= '0;
    end else if (start) begin
      state <= LOAD;
      done <= 1'b0;
      axis <= '0;
    end else begin
      case (state)
        IDLE: begin
        end
        LOAD: state <= FIX_LO;
        FIX_LO: state <= FIX_HI;
        FIX_HI: state <= FIX_HI_SHIFT;
        FIX_HI_SHIFT: state <= EXTENT;
        EXTENT: state <= TOP_BIT;
        TOP_BIT: begin
          if (extent_flat) begin
            state <= STORE;
          end else begin
            state <= LENGTH;
          end
        end
        LENGTH: state <= DIVIDE;
        DIVIDE: begin
          if (high_half && (step == 5'd25)) begin
            state <= STORE;
          end
        end
        default: begin
          if (axis == 2'd2) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= LOAD;
            axis <= axis + 2'd1;
          end
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      LOAD: begin
        exp_max <= axis_exp_max[axis];
        fix_source <= axis_lo;
      end
      FIX_LO, FIX_HI: begin
        fix_source <= axis_hi;
        fix_mant <= fix_source[31] ? (~{1'b0, source_mant} + 25'd1) : {1'b0, source_mant};
        fix_shift <= source_shift;
        if (state == FIX_HI) begin
          fixed_lo <= fix_result;
        end
      end
      FIX_HI_SHIFT: begin
        fixed_hi <= fix_result;
      end
      EXTENT: begin
        extent <= {fixed_hi[50], fixed_hi} - {fixed_lo[50], fixed_lo};
      end
      TOP_BIT: begin
        length <= '0;
        quotient <= '0;
        partial <= {2'b00, top_bit};
      end
      LENGTH: begin
        length <= top_length;
        partial <= partial >> 1;
        step <= '0;
        high_half <= 1'b0;
      end
      DIVIDE: begin
        high_half <= !high_half;
        if (high_half) begin
          step <= step + 5'd1;
          partial <= {high_next, low_sum};
          quotient <= {quotient[24:0], !high_next[25]};
        end else begin
          low_sum <= low_next[26:0];
          low_carry <= low_next[27];
        end
      end
      default: begin
      end
    endcase
  end

  // results per axis
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_flat_x <= 1'b1;
      grid_flat_y <= 1'b1;
      grid_flat_z <= 1'b1;
    end else if (state == STORE) begin
      case (axis)
        2'd0: grid_flat_x <= extent_flat;
        2'd1: grid_flat_y <= extent_flat;
        default: grid_flat_z <= extent_flat;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STORE) begin
      case (axis)
        2'd0: begin
          grid_lo_x <= {fixed_lo[50], fixed_lo};
          grid_e_x <= exp_max;
          grid_n_x <= length;
          grid_recip_x <= quotient;
        end
        2'd1: begin
          grid_lo_y <= {fixed_lo[50], fixed_lo};
          grid_e_y <= exp_max;
          grid_n_y <= length;
          grid_recip_y <= quotient;
        end
        default: begin
          grid_lo_z <= {fixed_lo[50], fixed_lo};
          grid_e_z <= exp_max;
          grid_n_z <= length;
          grid_recip_z <= quotient;
        end
      endcase
    end
  end

endmodule
