// Runs one build from the APB request to the last output beat. It takes the request on the core side of the
// four-phase handshake, copies the settings, and steps through the bounds read, the grid setup, the key read with
// the slice load, one histogram transfer and sort pass per digit, and the drain. A load or pass ends once every
// entry has crossed the crossbar and the slices report idle, and the next pass starts together with its last offsets.
module build_control
  import bvh_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          rst_both_n,

  // request from the APB side
  input  logic                                          apb_ready_n,
  input  logic                                          cmd_req,
  input  logic [39:0]                                   cmd_addr,
  input  logic [POS_BITS:0]                             cmd_count,
  input  logic [ID_BITS-1:0]                            cmd_id_base,
  input  logic                                          cmd_key63,
  output logic                                          cmd_ack,
  output logic                                          core_busy,
  output logic                                          core_in_reset,
  output logic                                          status_toggle,
  output logic                                          status_error,
  output logic [15:0]                                   status_pass_cycles,

  // build settings
  output logic [39:0]                                   base_addr,
  output logic [POS_BITS:0]                             entry_total,
  output logic [ID_BITS-1:0]                            id_base,
  output logic                                          key63,

  // front end
  output logic                                          cmd_bounds,
  output logic                                          cmd_keys,
  output logic                                          bounds_clear,
  output logic                                          grid_start,
  output logic                                          key_start,
  input  logic                                          read_done,
  input  logic                                          l2_error,
  input  logic                                          grid_done,

  // slices
  output logic [1:0]                                    pass_mode,
  output logic                                          src_half,
  output logic [6:0]                                    cur_shift,
  output logic [6:0]                                    next_shift,
  output logic                                          pass_start,
  output logic                                          hist_clear,
  output logic                                          hist_read,
  output logic [SLICES-1:0][COUNT_BITS-1:0]             slice_count,
  input  logic [SLICES-1:0]                             slice_busy,

  // spine
  input  logic [SLICES-1:0][LANES-1:0]                  delivered,
  input  logic                                          scan_last,
  output logic                                          scan_clear,
  output logic                                          allocate,
  output logic                                          allocate_begin,
  output logic                                          load_mode,
  output logic                                          drain_start,
  input  logic                                          drain_done
);

  localparam int PASS_BITS = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int BOUNDS_WAIT = 8;
  localparam int ABORT_QUIET = 64;
  localparam int BUSY_TAIL = 32;
  localparam int WAIT_BITS = 7;
  localparam int DELIVER_BITS = $clog2(SLICES * LANES + 1);
  localparam logic [PASS_BITS-1:0] PASSES_SHORT = PASS_BITS'(passes_for(30));
  localparam logic [PASS_BITS-1:0] PASSES_LONG = PASS_BITS'(passes_for(63));

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_BOUNDS,
    STATE_BOUNDS_SETTLE,
    STATE_GRID,
    STATE_KEYS,
    STATE_KEYS_ABORT,
    STATE_TURN,
    STATE_SORT,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  state_t state;

  // request crossing
  logic request_sync;
  logic request;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (request_sync)
  );

  assign request = request_sync && apb_ready_n;

  logic take;

  assign take = (state == STATE_IDLE) && request && !cmd_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
    end else if (take) begin
      cmd_ack <= 1'b1;
    end else if (!request) begin
      cmd_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // settings, copied when the request is taken
  logic [PASS_BITS-1:0] pass_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_addr <= '0;
      entry_total <= '0;
      id_base <= '0;
      key63 <= 1'b0;
      pass_total <= '0;
      slice_count <= '0;
    end else if (take) begin
      base_addr <= cmd_addr;
      entry_total <= cmd_count;
      id_base <= cmd_id_base;
      key63 <= cmd_key63;
      pass_total <= cmd_key63 ? PASSES_LONG : PASSES_SHORT;
      for (int s = 0; s < SLICES; s++) begin
        if (cmd_count >= (POS_BITS + 1)'((s + 1) * 1024)) begin
          slice_count[s] <= COUNT_BITS'(1024);
        end else if (cmd_count > (POS_BITS + 1)'(s * 1024)) begin
          slice_count[s] <= COUNT_BITS'(cmd_count - (POS_BITS + 1)'(s * 1024));
        end else begin
          slice_count[s] <= '0;
        end
      end
    end
  end

  // entries delivered to the slices in this load or pass
  logic [DELIVER_BITS-1:0] delivered_now;
  logic [DELIVER_BITS-1:0] delivered_step;
  logic [POS_BITS:0] delivered_total;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic [SETTLE_BITS-1:0] settle_count;
  logic phase_begin;
  logic all_arrived;
  logic phase_idle;

  always_comb begin
    delivered_now = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < LANES; j++) begin
        delivered_now = delivered_now + DELIVER_BITS'(delivered[s][j]);
      end
    end
  end

  assign all_arrived = delivered_total == entry_total;

  // Wait a few cycles after the last entry before trusting busy, which reaches us two registers after the slice
  // input stage that holds the entry.
  assign phase_idle = !phase_begin && (settle_count == SETTLE_BITS'(SETTLE_CYCLES)) && (slice_busy == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || phase_begin) begin
      delivered_step <= '0;
      delivered_total <= '0;
      settle_count <= '0;
    end else begin
      delivered_step <= delivered_now;
      delivered_total <= delivered_total + (POS_BITS + 1)'(delivered_step);
      if (all_arrived && (settle_count != SETTLE_BITS'(SETTLE_CYCLES))) begin
        settle_count <= settle_count + 1'b1;
      end
    end
  end

  // read and grid events
  logic read_done_seen;
  logic grid_done_last;
  logic grid_finished;
  logic [WAIT_BITS-1:0] wait_count;

  assign grid_finished = grid_done && !grid_done_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_done_last <= 1'b0;
    end else begin
      grid_done_last <= grid_done;
    end
  end

  // sequence
  // Busy falls BUSY_TAIL cycles after the status toggle. The two cross on separate synchronizers, so without the
  // gap the APB side could read BUSY 0 before DONE 1.
  localparam int TAIL_BITS = $clog2(BUSY_TAIL + 1);

  logic [PASS_BITS-1:0] pass_index;
  logic [TAIL_BITS-1:0] busy_tail;
  logic last_pass;

  assign last_pass = (pass_index + PASS_BITS'(1)) == pass_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      core_busy <= 1'b0;
      cmd_bounds <= 1'b0;
      cmd_keys <= 1'b0;
      bounds_clear <= 1'b0;
      grid_start <= 1'b0;
      key_start <= 1'b0;
      pass_mode <= MODE_IDLE;
      src_half <= 1'b0;
      cur_shift <= '0;
      next_shift <= '0;
      pass_start <= 1'b0;
      hist_clear <= 1'b0;
      hist_read <= 1'b0;
      scan_clear <= 1'b0;
      allocate_begin <= 1'b0;
      drain_start <= 1'b0;
      phase_begin <= 1'b0;
      pass_index <= '0;
      read_done_seen <= 1'b0;
      wait_count <= '0;
      busy_tail <= '0;
    end else begin
      cmd_bounds <= 1'b0;
      cmd_keys <= 1'b0;
      bounds_clear <= 1'b0;
      grid_start <= 1'b0;
      key_start <= 1'b0;
      pass_start <= 1'b0;
      hist_clear <= 1'b0;
      hist_read <= 1'b0;
      scan_clear <= 1'b0;
      allocate_begin <= 1'b0;
      drain_start <= 1'b0;
      phase_begin <= 1'b0;
      if (wait_count != '1) begin
        wait_count <= wait_count + 1'b1;
      end
      if (read_done) begin
        read_done_seen <= 1'b1;
      end
      if (busy_tail == TAIL_BITS'(BUSY_TAIL)) begin
        core_busy <= 1'b0;
        busy_tail <= '0;
      end else if (busy_tail != '0) begin
        busy_tail <= busy_tail + 1'b1;
      end

      unique case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_BOUNDS;
            core_busy <= 1'b1;
            busy_tail <= '0;
            cmd_bounds <= 1'b1;
            bounds_clear <= 1'b1;
            read_done_seen <= 1'b0;
          end
        end

        STATE_BOUNDS: begin
          wait_count <= '0;
          if (read_done_seen) begin
            state <= STATE_BOUNDS_SETTLE;
          end
        end

        // bounds final a few cycles after the last beat
        STATE_BOUNDS_SETTLE: begin
          if (wait_count == WAIT_BITS'(BOUNDS_WAIT - 1)) begin
            if (l2_error) begin
              state <= STATE_FINISH;
            end else begin
              state <= STATE_GRID;
              grid_start <= 1'b1;
            end
          end
        end

        STATE_GRID: begin
          if (grid_finished) begin
            state <= STATE_KEYS;
            cmd_keys <= 1'b1;
            key_start <= 1'b1;
            hist_clear <= 1'b1;
            phase_begin <= 1'b1;
            read_done_seen <= 1'b0;
            pass_mode <= MODE_LOAD;
            src_half <= 1'b1;
            cur_shift <= '0;
            next_shift <= '0;
          end
        end

        STATE_KEYS: begin
          wait_count <= '0;
          if (read_done_seen && l2_error) begin
            state <= STATE_KEYS_ABORT;
          end else if (read_done_seen && phase_idle) begin
            state <= STATE_TURN;
            pass_mode <= MODE_SORT;
            src_half <= 1'b0;
            cur_shift <= '0;
            next_shift <= 7'(DIGIT_BITS);
            hist_read <= 1'b1;
            scan_clear <= 1'b1;
            pass_index <= '0;
          end
        end

        // Keys already in the quantizers still reach the slices, so wait until the crossbar has been quiet.
        STATE_KEYS_ABORT: begin
          if (delivered_step != '0) begin
            wait_count <= '0;
          end else if ((wait_count >= WAIT_BITS'(ABORT_QUIET - 1)) && (slice_busy == '0)) begin
            state <= STATE_FINISH;
          end
        end

        STATE_TURN: begin
          if (scan_last) begin
            state <= STATE_SORT;
            pass_start <= 1'b1;
            hist_clear <= 1'b1;
            allocate_begin <= 1'b1;
            phase_begin <= 1'b1;
          end
        end

        STATE_SORT: begin
          if (phase_idle) begin
            src_half <= !src_half;
            if (last_pass) begin
              state <= STATE_DRAIN;
              pass_mode <= MODE_DRAIN;
              pass_start <= 1'b1;
              drain_start <= 1'b1;
            end else begin
              state <= STATE_TURN;
              cur_shift <= cur_shift + 7'(DIGIT_BITS);
              next_shift <= next_shift + 7'(DIGIT_BITS);
              hist_read <= 1'b1;
              scan_clear <= 1'b1;
              pass_index <= pass_index + 1'b1;
            end
          end
        end

        STATE_DRAIN: begin
          if (drain_done) begin
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          state <= STATE_IDLE;
          busy_tail <= TAIL_BITS'(1);
          pass_mode <= MODE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign allocate = pass_mode == MODE_SORT;
  assign load_mode = pass_mode == MODE_LOAD;

  // pass length, first read to the next first read
  logic [15:0] pass_timer;
  logic pass_timing;
  logic [15:0] worst_pass;

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      pass_timer <= '0;
      pass_timing <= 1'b0;
      worst_pass <= '0;
    end else if (pass_start) begin
      pass_timer <= 16'd1;
      pass_timing <= 1'b1;
      if (pass_timing && (pass_timer > worst_pass)) begin
        worst_pass <= pass_timer;
      end
    end else if (pass_timer != '1) begin
      pass_timer <= pass_timer + 1'b1;
    end
  end

  // build-end status
  // A core reset alone keeps the toggle and its values, so that a build end just before it is still captured.
  always_ff @(posedge clk) begin
    if (!rst_both_n) begin
      status_toggle <= 1'b0;
      status_error <= 1'b0;
      status_pass_cycles <= '0;
    end else if (rst_n && (state == STATE_FINISH)) begin
      status_toggle <= !status_toggle;
      status_error <= l2_error;
      status_pass_cycles <= worst_pass;
    end
  end

endmodule
