// Turns the four slices' digit histograms into each slice's starting position per bin while the histograms stream
// in, BINS/8 bins a cycle. The first stage sums each bin over the slices and forms the counts of the lower slices,
// the second adds up the bins before each bin inside its group of four, and the third adds the running base, the
// earlier quads and the lower slices. All sums are taken modulo 4096, which leaves every used position exact.
module prefix_scan
  import bvh_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,
  input  logic                                                  clear,
  input  logic [SLICES-1:0]                                     hist_valid,
  input  logic [SLICES-1:0][HIST_PER_CYCLE*COUNT_BITS-1:0]      hist_data,
  output logic                                                  offset_valid,
  output logic [SLICES-1:0][HIST_PER_CYCLE*OFFSET_BITS-1:0]     offset_data,
  output logic                                                  scan_last
);

  localparam int GROUPS = BINS / HIST_PER_CYCLE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int QUADS = HIST_PER_CYCLE / 4;

  typedef logic [OFFSET_BITS-1:0] offset_t;

  logic group_valid;
  logic [GROUP_BITS-1:0] group_index;

  assign group_valid = &hist_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      group_index <= '0;
    end else if (group_valid) begin
      group_index <= group_index + GROUP_BITS'(1);
    end
  end

  // Every sum is reduced with carry-save adders and one final adder, so that no stage chains two carry chains.
  // Operands not used by a caller are zero and fold away.
  function automatic offset_t sum_of(input offset_t [5:0] term);
    offset_t [5:0] level;
    offset_t [3:0] middle;
    offset_t [2:0] last;
    level = term;
    middle[0] = level[0] ^ level[1] ^ level[2];
    middle[1] = ((level[0] & level[1]) | (level[0] & level[2]) | (level[1] & level[2])) << 1;
    middle[2] = level[3] ^ level[4] ^ level[5];
    middle[3] = ((level[3] & level[4]) | (level[3] & level[5]) | (level[4] & level[5])) << 1;
    last[0] = middle[0] ^ middle[1] ^ middle[2];
    last[1] = ((middle[0] & middle[1]) | (middle[0] & middle[2]) | (middle[1] & middle[2])) << 1;
    last[2] = middle[3];
    return (last[0] ^ last[1] ^ last[2]) + (((last[0] & last[1]) | (last[0] & last[2]) | (last[1] & last[2])) << 1);
  endfunction

  // stage 1: bin totals and counts of lower slices
  logic valid_1;
  logic last_1;
  offset_t [HIST_PER_CYCLE-1:0] total_1;
  offset_t [SLICES-1:1][HIST_PER_CYCLE-1:0] lower_1;
  offset_t [HIST_PER_CYCLE-1:0] total_1_next;
  offset_t [SLICES-1:1][HIST_PER_CYCLE-1:0] lower_1_next;

  always_comb begin
    for (int j = 0; j < HIST_PER_CYCLE; j++) begin
      offset_t [5:0] count;
      count = '0;
      for (int s = 0; s < SLICES; s++) begin
        count[s] = OFFSET_BITS'(hist_data[s][j * COUNT_BITS +: COUNT_BITS]);
      end
      total_1_next[j] = sum_of(count);
      for (int s = 1; s < SLICES; s++) begin
        offset_t [5:0] below;
        below = '0;
        for (int k = 0; k < s; k++) begin
          below[k] = count[k];
        end
        lower_1_next[s][j] = sum_of(below);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= group_valid;
      last_1 <= group_index == GROUP_BITS'(GROUPS - 1);
    end
  end

  logic clock_1;

  clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (group_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (clock_1)
  );

  always_ff @(posedge clock_1) begin
    total_1 <= total_1_next;
    lower_1 <= lower_1_next;
  end

  // stage 2: bins before each bin within its quad, and quad sums
  logic valid_2;
  logic last_2;
  offset_t [HIST_PER_CYCLE-1:0] before_2;
  offset_t [QUADS-1:0] quad_sum_2;
  offset_t [SLICES-1:1][HIST_PER_CYCLE-1:0] lower_2;
  offset_t [HIST_PER_CYCLE-1:0] before_2_next;
  offset_t [QUADS-1:0] quad_sum_2_next;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      offset_t [5:0] term;
      for (int r = 0; r < 4; r++) begin
        term = '0;
        for (int i = 0; i < r; i++) begin
          term[i] = total_1[quad * 4 + i];
        end
        before_2_next[quad * 4 + r] = sum_of(term);
      end
      term = '0;
      for (int i = 0; i < 4; i++) begin
        term[i] = total_1[quad * 4 + i];
      end
      quad_sum_2_next[quad] = sum_of(term);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      last_2 <= last_1;
    end
  end

  logic clock_2;

  clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (valid_1 || !rst_n),
    .scan_en (scan_en),
    .gclk    (clock_2)
  );

  always_ff @(posedge clock_2) begin
    before_2 <= before_2_next;
    quad_sum_2 <= quad_sum_2_next;
    lower_2 <= lower_1;
  end

  // stage 3: running base, earlier quads, bins before within the quad, lower slices
  offset_t base;
  offset_t base_next;
  logic [SLICES-1:0][HIST_PER_CYCLE*OFFSET_BITS-1:0] offset_next;

  always_comb begin
    offset_t [5:0] term;
    for (int j = 0; j < HIST_PER_CYCLE; j++) begin
      for (int s = 0; s < SLICES; s++) begin
        term = '0;
        term[0] = base;
        term[1] = before_2[j];
        term[2] = (s == 0) ? '0 : lower_2[(s == 0) ? 1 : s][j];
        for (int quad = 0; quad < j / 4; quad++) begin
          term[3 + quad] = quad_sum_2[quad];
        end
        offset_next[s][j * OFFSET_BITS +: OFFSET_BITS] = sum_of(term);
      end
    end
    term = '0;
    term[0] = base;
    for (int quad = 0; quad < QUADS; quad++) begin
      term[1 + quad] = quad_sum_2[quad];
    end
    base_next = sum_of(term);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      offset_valid <= 1'b0;
    end else begin
      if (clear) begin
        base <= '0;
      end else if (valid_2) begin
        base <= base_next;
      end
      offset_valid <= valid_2;
    end
  end

  // the last group enters the output registers, so pass_start can leave with it
  assign scan_last = valid_2 && last_2;

  logic clock_3;

  clock_gate u_gate_3 (
    .clk     (clk),
    .enable  (valid_2 || !rst_n),
    .scan_en (scan_en),
    .gclk    (clock_3)
  );

  always_ff @(posedge clock_3) begin
    offset_data <= offset_next;
  end

endmodule
