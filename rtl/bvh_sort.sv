// BVH Morton key and radix sort engine. The front end reads the centroids twice from L2, once for the bounds and
// once for the keys, and loads the keys into four sort slices. The spine between the slices scans their
// histograms, allocates and routes the scatter traffic of every pass, and drains the sorted result onto emit_*.
// Every slice port is registered once on this side too.
module bvh_sort
  import bvh_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  // L2 read
  output logic                   l2_arvalid,
  input  logic                   l2_arready,
  output logic [3:0]             l2_arid,
  output logic [39:0]            l2_araddr,
  output logic [7:0]             l2_arlen,
  output logic [2:0]             l2_arsize,
  output logic [1:0]             l2_arburst,
  input  logic                   l2_rvalid,
  output logic                   l2_rready,
  input  logic [255:0]           l2_rdata,
  input  logic [3:0]             l2_rid,
  input  logic [1:0]             l2_rresp,
  input  logic                   l2_rlast,

  // sorted output
  output logic                   emit_valid,
  input  logic                   emit_ready,
  output logic [255:0]           emit_data,
  output logic                   emit_last,

  // registers
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [7:0]             apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int DEST_BITS = $clog2(SLICES) + $clog2(BANKS);
  localparam int LEVEL_BITS = $clog2(QUEUE_SLOTS) + 1;

  // resets
  logic core_reset_sync_n;
  logic apb_reset_sync_n;
  logic apb_reset_core_n;
  logic core_reset_apb_n;
  logic core_released;
  logic core_rst_n;
  logic rst_both_n;
  logic l2_quiet;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_reset_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_async_n (apb_rst_n),
    .rst_sync_n  (apb_reset_sync_n)
  );

  // each domain sees the other's reset
  reset_sync u_apb_reset_core_sync (
    .clk         (clk),
    .rst_async_n (apb_rst_n),
    .rst_sync_n  (apb_reset_core_n)
  );

  // test_mode keeps scan data in core_released off the asynchronous reset of the APB side
  reset_sync u_core_reset_apb_sync (
    .clk         (apb_clk),
    .rst_async_n (core_released || test_mode),
    .rst_sync_n  (core_reset_apb_n)
  );

  // The core reset is asserted with rst_n, so that emit_valid and new reads stop at the next edge. After rst_n is
  // released it stays asserted until the L2 port has no address pending and no beat outstanding, so that a new
  // build never meets beats of the old one.
  always_ff @(posedge clk) begin
    core_released <= core_reset_sync_n && (core_released || l2_quiet);
  end

  assign core_rst_n = core_reset_sync_n && core_released;

  // L2 tracking and the build-end status are cleared only when both resets are asserted together
  always_ff @(posedge clk) begin
    rst_both_n <= core_reset_sync_n || apb_reset_core_n;
  end

  // registers and control
  logic cmd_req;
  logic [39:0] cmd_addr;
  logic [POS_BITS:0] cmd_count;
  logic [ID_BITS-1:0] cmd_id_base;
  logic cmd_key63;
  logic cmd_ack;
  logic core_busy;
  logic core_in_reset;
  logic status_toggle;
  logic status_error;
  logic [15:0] status_pass_cycles;
  logic [191:0] status_bounds;

  apb_regs u_apb_regs (
    .apb_clk            (apb_clk),
    .apb_rst_sync_n     (apb_reset_sync_n),
    .core_rst_in_apb    (!core_reset_apb_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cmd_req            (cmd_req),
    .cmd_addr           (cmd_addr),
    .cmd_count          (cmd_count),
    .cmd_id_base        (cmd_id_base),
    .cmd_key63          (cmd_key63),
    .cmd_ack            (cmd_ack),
    .core_busy          (core_busy),
    .core_in_reset      (core_in_reset),
    .status_toggle      (status_toggle),
    .status_error       (status_error),
    .status_pass_cycles (status_pass_cycles),
    .status_bounds      (status_bounds)
  );

  logic [39:0] base_addr;
  logic [POS_BITS:0] entry_total;
  logic [ID_BITS-1:0] id_base;
  logic key63;
  logic cmd_bounds;
  logic cmd_keys;
  logic bounds_clear;
  logic grid_start;
  logic key_start;
  logic read_done;
  logic l2_error;
  logic grid_done;
  logic [1:0] pass_mode;
  logic src_half;
  logic [6:0] cur_shift;
  logic [6:0] next_shift;
  logic pass_start;
  logic hist_clear;
  logic hist_read;
  logic [SLICES-1:0][COUNT_BITS-1:0] slice_count;
  logic [SLICES-1:0] slice_busy;
  logic [SLICES-1:0][LANES-1:0] in_valid;
  logic scan_last;
  logic scan_clear;
  logic allocate;
  logic allocate_begin;
  logic load_mode;
  logic drain_start;
  logic drain_done;

  build_control u_build_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_both_n         (rst_both_n),
    .apb_ready_n        (apb_reset_core_n),
    .cmd_req            (cmd_req),
    .cmd_addr           (cmd_addr),
    .cmd_count          (cmd_count),
    .cmd_id_base        (cmd_id_base),
    .cmd_key63          (cmd_key63),
    .cmd_ack            (cmd_ack),
    .core_busy          (core_busy),
    .core_in_reset      (core_in_reset),
    .status_toggle      (status_toggle),
    .status_error       (status_error),
    .status_pass_cycles (status_pass_cycles),
    .base_addr          (base_addr),
    .entry_total        (entry_total),
    .id_base            (id_base),
    .key63              (key63),
    .cmd_bounds         (cmd_bounds),
    .cmd_keys           (cmd_keys),
    .bounds_clear       (bounds_clear),
    .grid_start         (grid_start),
    .key_start          (key_start),
    .read_done          (read_done),
    .l2_error           (l2_error),
    .grid_done          (grid_done),
    .pass_mode          (pass_mode),
    .src_half           (src_half),
    .cur_shift          (cur_shift),
    .next_shift         (next_shift),
    .pass_start         (pass_start),
    .hist_clear         (hist_clear),
    .hist_read          (hist_read),
    .slice_count        (slice_count),
    .slice_busy         (slice_busy),
    .delivered          (in_valid),
    .scan_last          (scan_last),
    .scan_clear         (scan_clear),
    .allocate           (allocate),
    .allocate_begin     (allocate_begin),
    .load_mode          (load_mode),
    .drain_start        (drain_start),
    .drain_done         (drain_done)
  );

  // front end
  logic bnd_valid;
  logic [255:0] bnd_data;
  logic bnd_pair;
  logic cen_valid;
  logic [95:0] cen_data;
  logic [11:0] cen_index;
  logic cen_last;

  l2_reader u_l2_reader (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_both_n (rst_both_n),
    .cmd_bounds (cmd_bounds),
    .cmd_keys   (cmd_keys),
    .base_addr  (base_addr),
    .count      (entry_total),
    .l2_arvalid (l2_arvalid),
    .l2_arready (l2_arready),
    .l2_arid    (l2_arid),
    .l2_araddr  (l2_araddr),
    .l2_arlen   (l2_arlen),
    .l2_arsize  (l2_arsize),
    .l2_arburst (l2_arburst),
    .l2_rvalid  (l2_rvalid),
    .l2_rready  (l2_rready),
    .l2_rdata   (l2_rdata),
    .l2_rid     (l2_rid),
    .l2_rresp   (l2_rresp),
    .l2_rlast   (l2_rlast),
    .bnd_valid  (bnd_valid),
    .bnd_data   (bnd_data),
    .bnd_pair   (bnd_pair),
    .cen_valid  (cen_valid),
    .cen_data   (cen_data),
    .cen_index  (cen_index),
    .cen_last   (cen_last),
    .read_done  (read_done),
    .l2_error   (l2_error),
    .l2_quiet   (l2_quiet)
  );

  logic [31:0] lo_x;
  logic [31:0] hi_x;
  logic [31:0] lo_y;
  logic [31:0] hi_y;
  logic [31:0] lo_z;
  logic [31:0] hi_z;

  bounds_tree u_bounds_tree (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_both_n (rst_both_n),
    .clear      (bounds_clear),
    .bnd_valid  (bnd_valid),
    .bnd_data   (bnd_data),
    .bnd_pair   (bnd_pair),
    .lo_x       (lo_x),
    .hi_x       (hi_x),
    .lo_y       (lo_y),
    .hi_y       (hi_y),
    .lo_z       (lo_z),
    .hi_z       (hi_z)
  );

  assign status_bounds = {hi_z, lo_z, hi_y, lo_y, hi_x, lo_x};

  logic [2:0][51:0] grid_lo;
  logic [2:0][7:0] grid_e;
  logic [2:0][5:0] grid_n;
  logic [2:0][25:0] grid_recip;
  logic [2:0] grid_flat;

  grid_setup u_grid_setup (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (grid_start),
    .key63        (key63),
    .lo_x         (lo_x),
    .hi_x         (hi_x),
    .lo_y         (lo_y),
    .hi_y         (hi_y),
    .lo_z         (lo_z),
    .hi_z         (hi_z),
    .grid_lo_x    (grid_lo[0]),
    .grid_e_x     (grid_e[0]),
    .grid_n_x     (grid_n[0]),
    .grid_recip_x (grid_recip[0]),
    .grid_flat_x  (grid_flat[0]),
    .grid_lo_y    (grid_lo[1]),
    .grid_e_y     (grid_e[1]),
    .grid_n_y     (grid_n[1]),
    .grid_recip_y (grid_recip[1]),
    .grid_flat_y  (grid_flat[1]),
    .grid_lo_z    (grid_lo[2]),
    .grid_e_z     (grid_e[2]),
    .grid_n_z     (grid_n[2]),
    .grid_recip_z (grid_recip[2]),
    .grid_flat_z  (grid_flat[2]),
    .done         (grid_done)
  );

  // quantizers, x y z
  logic [2:0] q_valid;
  logic [2:0][20:0] q;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    quantizer u_quantizer (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .key63      (key63),
      .grid_lo    (grid_lo[axis]),
      .grid_e     (grid_e[axis]),
      .grid_n     (grid_n[axis]),
      .grid_recip (grid_recip[axis]),
      .grid_flat  (grid_flat[axis]),
      .valid      (cen_valid),
      .coord      (cen_data[axis * 32 +: 32]),
      .q_valid    (q_valid[axis]),
      .q          (q[axis])
    );
  end

  logic [KEY_BITS-1:0] morton_key;

  morton_interleave u_morton_interleave (
    .key63 (key63),
    .qx    (q[0]),
    .qy    (q[1]),
    .qz    (q[2]),
    .key   (morton_key)
  );

  // Keys leave the quantizers in address order, so their index is a running count.
  logic [POS_BITS-1:0] key_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n || key_start) begin
      key_index <= '0;
    end else if (q_valid[0]) begin
      key_index <= key_index + 1'b1;
    end
  end

  logic load_valid;
  logic [SLICE_BITS-1:0] load_slice;
  logic [ENTRY_BITS-1:0] load_entry;
  logic [LOCAL_POS_BITS-1:0] load_pos;

  key_loader u_key_loader (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .valid      (q_valid[0]),
    .key        (morton_key),
    .index      (key_index),
    .id_base    (id_base),
    .load_valid (load_valid),
    .load_slice (load_slice),
    .load_entry (load_entry),
    .load_pos   (load_pos)
  );

  logic unused_front_end;

  assign unused_front_end = ^{q_valid[2:1], cen_index, cen_last};

  // slices
  logic [SLICES-1:0] slice_hist_valid;
  logic [SLICES-1:0][HIST_PER_CYCLE*COUNT_BITS-1:0] slice_hist_data;
  logic [SLICES-1:0][LANES-1:0] slice_enq_valid;
  logic [SLICES-1:0][LANES-1:0][DEST_BITS-1:0] slice_enq_dest;
  logic [SLICES-1:0][LANES-1:0] slice_out_valid;
  logic [SLICES-1:0][LANES-1:0][ENTRY_BITS-1:0] slice_out_entry;
  logic [SLICES-1:0][LANES-1:0][POS_BITS-1:0] slice_out_pos;
  logic [SLICES-1:0][BANKS-1:0] slice_credit_return;
  logic [SLICES-1:0] slice_busy_pin;
  logic [SLICES-1:0][LEVEL_BITS-1:0] slice_store_level;

  logic [SLICES-1:0] hist_valid;
  logic [SLICES-1:0][HIST_PER_CYCLE*COUNT_BITS-1:0] hist_data;
  logic [SLICES-1:0][LANES-1:0] out_valid;
  logic [SLICES-1:0][LANES-1:0][ENTRY_BITS-1:0] out_entry;
  logic [SLICES-1:0][LANES-1:0][POS_BITS-1:0] out_pos;
  logic [SLICES-1:0][BANKS-1:0] credit_return;
  logic [SLICES-1:0][LEVEL_BITS-1:0] store_level;

  logic offset_valid;
  logic [SLICES-1:0][HIST_PER_CYCLE*OFFSET_BITS-1:0] offset_data;
  logic [SLICES-1:0] grant_valid;
  logic [SLICES-1:0][SLICE_BITS-1:0] grant_queue;
  logic [SLICES-1:0] grant_two;
  logic [SLICES-1:0][LANES-1:0][ENTRY_BITS-1:0] in_entry;
  logic [SLICES-1:0][LANES-1:0][LOCAL_POS_BITS-1:0] in_pos;

  // the four hardened slices
  sort_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .slice_count   (slice_count[0]),
    .pass_mode     (pass_mode),
    .src_half      (src_half),
    .cur_shift     (cur_shift),
    .next_shift    (next_shift),
    .pass_start    (pass_start),
    .hist_clear    (hist_clear),
    .hist_read     (hist_read),
    .hist_valid    (slice_hist_valid[0]),
    .hist_data     (slice_hist_data[0]),
    .offset_valid  (offset_valid),
    .offset_data   (offset_data[0]),
    .enq_valid     (slice_enq_valid[0]),
    .enq_dest      (slice_enq_dest[0]),
    .grant_valid   (grant_valid[0]),
    .grant_queue   (grant_queue[0]),
    .grant_two     (grant_two[0]),
    .out_valid     (slice_out_valid[0]),
    .out_entry     (slice_out_entry[0]),
    .out_pos       (slice_out_pos[0]),
    .in_valid      (in_valid[0]),
    .in_entry      (in_entry[0]),
    .in_pos        (in_pos[0]),
    .credit_return (slice_credit_return[0]),
    .busy          (slice_busy_pin[0]),
    .store_level   (slice_store_level[0])
  );

  sort_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .slice_count   (slice_count[1]),
    .pass_mode     (pass_mode),
    .src_half      (src_half),
    .cur_shift     (cur_shift),
    .next_shift    (next_shift),
    .pass_start    (pass_start),
    .hist_clear    (hist_clear),
    .hist_read     (hist_read),
    .hist_valid    (slice_hist_valid[1]),
    .hist_data     (slice_hist_data[1]),
    .offset_valid  (offset_valid),
    .offset_data   (offset_data[1]),
    .enq_valid     (slice_enq_valid[1]),
    .enq_dest      (slice_enq_dest[1]),
    .grant_valid   (grant_valid[1]),
    .grant_queue   (grant_queue[1]),
    .grant_two     (grant_two[1]),
    .out_valid     (slice_out_valid[1]),
    .out_entry     (slice_out_entry[1]),
    .out_pos       (slice_out_pos[1]),
    .in_valid      (in_valid[1]),
    .in_entry      (in_entry[1]),
    .in_pos        (in_pos[1]),
    .credit_return (slice_credit_return[1]),
    .busy          (slice_busy_pin[1]),
    .store_level   (slice_store_level[1])
  );

  sort_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .slice_count   (slice_count[2]),
    .pass_mode     (pass_mode),
    .src_half      (src_half),
    .cur_shift     (cur_shift),
    .next_shift    (next_shift),
    .pass_start    (pass_start),
    .hist_clear    (hist_clear),
    .hist_read     (hist_read),
    .hist_valid    (slice_hist_valid[2]),
    .hist_data     (slice_hist_data[2]),
    .offset_valid  (offset_valid),
    .offset_data   (offset_data[2]),
    .enq_valid     (slice_enq_valid[2]),
    .enq_dest      (slice_enq_dest[2]),
    .grant_valid   (grant_valid[2]),
    .grant_queue   (grant_queue[2]),
    .grant_two     (grant_two[2]),
    .out_valid     (slice_out_valid[2]),
    .out_entry     (slice_out_entry[2]),
    .out_pos       (slice_out_pos[2]),
    .in_valid      (in_valid[2]),
    .in_entry      (in_entry[2]),
    .in_pos        (in_pos[2]),
    .credit_return (slice_credit_return[2]),
    .busy          (slice_busy_pin[2]),
    .store_level   (slice_store_level[2])
  );

  sort_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .slice_count   (slice_count[3]),
    .pass_mode     (pass_mode),
    .src_half      (src_half),
    .cur_shift     (cur_shift),
    .next_shift    (next_shift),
    .pass_start    (pass_start),
    .hist_clear    (hist_clear),
    .hist_read     (hist_read),
    .hist_valid    (slice_hist_valid[3]),
    .hist_data     (slice_hist_data[3]),
    .offset_valid  (offset_valid),
    .offset_data   (offset_data[3]),
    .enq_valid     (slice_enq_valid[3]),
    .enq_dest      (slice_enq_dest[3]),
    .grant_valid   (grant_valid[3]),
    .grant_queue   (grant_queue[3]),
    .grant_two     (grant_two[3]),
    .out_valid     (slice_out_valid[3]),
    .out_entry     (slice_out_entry[3]),
    .out_pos       (slice_out_pos[3]),
    .in_valid      (in_valid[3]),
    .in_entry      (in_entry[3]),
    .in_pos        (in_pos[3]),
    .credit_return (slice_credit_return[3]),
    .busy          (slice_busy_pin[3]),
    .store_level   (slice_store_level[3])
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_boundary
    // boundary registers, slice to top (enq_* are registered in the allocator)
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        hist_valid[s] <= 1'b0;
        out_valid[s] <= '0;
        credit_return[s] <= '0;
        slice_busy[s] <= 1'b0;
        store_level[s] <= '0;
      end else begin
        hist_valid[s] <= slice_hist_valid[s];
        out_valid[s] <= slice_out_valid[s];
        credit_return[s] <= slice_credit_return[s];
        slice_busy[s] <= slice_busy_pin[s];
        store_level[s] <= slice_store_level[s];
      end
    end

    // wide boundary data, clocked only with its valid
    logic out_clock;
    logic hist_clock;
    logic [LANES-1:0][ENTRY_BITS-1:0] out_entry_q;
    logic [LANES-1:0][POS_BITS-1:0] out_pos_q;
    logic [HIST_PER_CYCLE*COUNT_BITS-1:0] hist_data_q;

    assign out_entry[s] = out_entry_q;
    assign out_pos[s] = out_pos_q;
    assign hist_data[s] = hist_data_q;

    clock_gate u_out_gate (
      .clk     (clk),
      .enable  (slice_out_valid[s][0] || !core_rst_n),
      .scan_en (scan_en),
      .gclk    (out_clock)
    );

    always_ff @(posedge out_clock) begin
      out_entry_q <= slice_out_entry[s];
      out_pos_q <= slice_out_pos[s];
    end

    clock_gate u_hist_gate (
      .clk     (clk),
      .enable  (slice_hist_valid[s] || !core_rst_n),
      .scan_en (scan_en),
      .gclk    (hist_clock)
    );

    always_ff @(posedge hist_clock) begin
      hist_data_q <= slice_hist_data[s];
    end
  end

  // top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  logic unused_scan;

  assign unused_scan = ^scan_in[SCAN_CHAINS-1:SLICES*SLICE_CHAINS];

  // spine
  logic [SLICES-1:0] drain_valid;
  logic [SLICES-1:0] drain_two;

  lane_allocator u_lane_allocator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (allocate),
    .pass_begin    (allocate_begin),
    .enq_valid     (slice_enq_valid),
    .enq_dest      (slice_enq_dest),
    .credit_return (credit_return),
    .drain_valid   (drain_valid),
    .drain_two     (drain_two),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .grant_two     (grant_two)
  );

  scatter_crossbar u_scatter_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sort_mode    (allocate),
    .load_mode    (load_mode),
    .load_valid   (load_valid),
    .load_slice   (load_slice),
    .load_entry   (load_entry),
    .load_pos     (load_pos),
    .source_valid (out_valid),
    .source_entry (out_entry),
    .source_pos   (out_pos),
    .in_valid     (in_valid),
    .in_entry     (in_entry),
    .in_pos       (in_pos)
  );

  prefix_scan u_prefix_scan (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (scan_clear),
    .hist_valid   (hist_valid),
    .hist_data    (hist_data),
    .offset_valid (offset_valid),
    .offset_data  (offset_data),
    .scan_last    (scan_last)
  );

  emit_stage u_emit_stage (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .drain_mode  (pass_mode == MODE_DRAIN),
    .drain_start (drain_start),
    .entry_total (entry_total),
    .slice_count (slice_count),
    .store_level (store_level),
    .out_valid   (out_valid),
    .out_entry   (out_entry),
    .grant_valid (drain_valid),
    .grant_two   (drain_two),
    .emit_ready  (emit_ready),
    .emit_valid  (emit_valid),
    .emit_data   (emit_data),
    .emit_last   (emit_last),
    .drain_done  (drain_done)
  );

endmodule
