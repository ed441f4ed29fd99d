// Routes each source slice's two granted entries to the slice that owns their global position. The allocator lets
// only one source reach a destination in a cycle, so every destination lane ORs the matching source lanes. In LOAD
// the key loader's single lane takes lane 0 of its slice instead, and in DRAIN nothing is routed. Outputs are the
// top's slice-facing registers.
module scatter_crossbar
  import bvh_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,
  input  logic                                             sort_mode,
  input  logic                                             load_mode,
  input  logic                                             load_valid,
  input  logic [$clog2(SLICES)-1:0]                        load_slice,
  input  logic [ENTRY_BITS-1:0]                            load_entry,
  input  logic [LOCAL_POS_BITS-1:0]                        load_pos,
  input  logic [SLICES-1:0][LANES-1:0]                     source_valid,
  input  logic [SLICES-1:0][LANES-1:0][ENTRY_BITS-1:0]     source_entry,
  input  logic [SLICES-1:0][LANES-1:0][POS_BITS-1:0]       source_pos,
  output logic [SLICES-1:0][LANES-1:0]                     in_valid,
  output logic [SLICES-1:0][LANES-1:0][ENTRY_BITS-1:0]     in_entry,
  output logic [SLICES-1:0][LANES-1:0][LOCAL_POS_BITS-1:0] in_pos
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int LANE_BITS = ENTRY_BITS + LOCAL_POS_BITS;

  // Local copies of the modes. The mode comes from the far end of the spine and fans out to every lane, so we take
  // it a cycle late. It changes only between phases, when no entry is on its way.
  logic sort_phase;
  logic load_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_phase <= 1'b0;
      load_phase <= 1'b0;
    end else begin
      sort_phase <= sort_mode;
      load_phase <= load_mode;
    end
  end

  logic [SLICES-1:0][LANES-1:0] lane_valid_next;
  logic [SLICES-1:0][LANES-1:0][LANE_BITS-1:0] lane_data_next;

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      for (int j = 0; j < LANES; j++) begin
        lane_valid_next[d][j] = 1'b0;
        lane_data_next[d][j] = '0;

        // sort traffic
        for (int s = 0; s < SLICES; s++) begin
          logic hit;
          hit = sort_phase && source_valid[s][j] && (source_pos[s][j][LOCAL_POS_BITS +: SLICE_BITS] == SLICE_BITS'(d));
          lane_valid_next[d][j] = lane_valid_next[d][j] || hit;
          lane_data_next[d][j] = lane_data_next[d][j]
                               | ({source_entry[s][j], source_pos[s][j][LOCAL_POS_BITS-1:0]} & {LANE_BITS{hit}});
        end

        // key loader
        if (j == 0) begin
          logic load_hit;
          load_hit = load_phase && load_valid && (load_slice == SLICE_BITS'(d));
          lane_valid_next[d][j] = lane_valid_next[d][j] || load_hit;
          lane_data_next[d][j] = lane_data_next[d][j] | ({load_entry, load_pos} & {LANE_BITS{load_hit}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= lane_valid_next;
    end
  end

  // lane data, clocked only when the lane carries an entry
  for (genvar d = 0; d < SLICES; d++) begin : g_destination
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      logic lane_clock;
      logic [ENTRY_BITS-1:0] entry;
      logic [LOCAL_POS_BITS-1:0] position;

      assign in_entry[d][j] = entry;
      assign in_pos[d][j] = position;

      clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (lane_valid_next[d][j] || !rst_n),
        .scan_en (scan_en),
        .gclk    (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        entry <= lane_data_next[d][j][LOCAL_POS_BITS +: ENTRY_BITS];
        position <= lane_data_next[d][j][LOCAL_POS_BITS-1:0];
      end
    end
  end

endmodule
