// APB register file and the APB side of the command and status crossings.
// START snapshots the build settings into a command register and raises a
// four-phase request to the core. Status, the worst pass and the bounds are taken
// as data on each edge of the core's done toggle after synchronization, so they
// only cross while the core holds them still. Every access has zero wait states
// once out of reset, and read data and PSLVERR are registered at the setup edge.
module apb_regs (
  input  logic         apb_clk,
  input  logic         apb_rst_sync_n,
  input  logic         core_rst_in_apb,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // Registers sit on word addresses, so bits 1:0 are not decoded.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         cmd_req,
  output logic [39:0]  cmd_addr,
  output logic [12:0]  cmd_count,
  output logic [31:0]  cmd_id_base,
  output logic         cmd_key63,
  input  logic         cmd_ack,
  input  logic         core_busy,
  input  logic         status_toggle,
  input  logic         status_error,
  input  logic [15:0]  status_pass_cycles,
  input  logic [191:0] status_bounds,
  input  logic         core_in_reset
);

  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_ADDR_LO = 6'h02;
  localparam logic [5:0] WORD_ADDR_HI = 6'h03;
  localparam logic [5:0] WORD_COUNT = 6'h04;
  localparam logic [5:0] WORD_ID_BASE = 6'h05;
  localparam logic [5:0] WORD_CONFIG = 6'h06;
  localparam logic [5:0] WORD_PASS_CYCLES = 6'h07;
  localparam logic [5:0] WORD_BOUNDS_FIRST = 6'h08;
  localparam logic [5:0] WORD_BOUNDS_LAST = 6'h0D;

  // core signals into apb_clk
  logic ack_sync;
  logic busy_sync;
  logic toggle_sync;
  logic core_reset_sync;

  sync_2ff #(
    .WIDTH(4)
  ) u_core_sync (
    .clk(apb_clk),
    .d({cmd_ack, core_busy, status_toggle, core_in_reset}),
    .q({ack_sync, busy_sync, toggle_sync, core_reset_sync})
  );

  // settings
  logic [26:0]  addr_lo;
  logic [7:0]   addr_hi;
  logic [12:0]  count;
  logic [31:0]  id_base;
  logic         key63;
  logic         done;
  logic         error;
  logic [15:0]  pass_cycles;
  logic [191:0] bounds;
  logic         toggle_seen;

  // conditions for START
  logic core_held;
  logic handshake_busy;
  logic toggle_pending;
  logic busy;
  logic count_bad;

  assign core_held = core_rst_in_apb || core_reset_sync;
  assign handshake_busy = cmd_req || ack_sync;
  assign toggle_pending = toggle_sync != toggle_seen;
  assign busy = handshake_busy || busy_sync || toggle_pending;
  assign count_bad = (count == '0) || (count > 13'd4096);

  // access decode
  logic [5:0] word;
  logic       access_next;
  logic       access_done;
  logic       write_done;
  logic       start_write;
  logic       start_reject;
  logic       start_accept;

  assign word = apb_paddr[7:2];
  assign access_next = apb_psel && !(apb_penable && apb_pready);
  assign access_done = apb_psel && apb_penable && apb_pready;
  assign write_done = access_done && apb_pwrite;
  assign start_write = apb_pwrite && (word == WORD_CTRL) && apb_pwdata[0];
  assign start_reject = busy || core_held || count_bad;
  assign start_accept = write_done && start_write && !apb_pslverr;

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word)
      WORD_STATUS: read_value = {28'd0, core_held, error, done, busy};
      WORD_ADDR_LO: read_value = {addr_lo, 5'd0};
      WORD_ADDR_HI: read_value = {24'd0, addr_hi};
      WORD_COUNT: read_value = {19'd0, count};
      WORD_ID_BASE: read_value = id_base;
      WORD_CONFIG: read_value = {31'd0, key63};
      WORD_PASS_CYCLES: read_value = {16'd0, pass_cycles};
      default: begin
        if (word >= WORD_BOUNDS_FIRST && word <= WORD_BOUNDS_LAST) begin
          read_value = bounds[32 * (word - WORD_BOUNDS_FIRST) +: 32];
        end
      end
    endcase
  end

  // port registers
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      apb_prdata <= access_next ? read_value : '0;
      apb_pslverr <= access_next && start_write && start_reject;
    end
  end

  // writable registers
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      addr_lo <= '0;
      addr_hi <= '0;
      count <= '0;
      id_base <= '0;
      key63 <= 1'b0;
    end else if (write_done) begin
      case (word)
        WORD_ADDR_LO: addr_lo <= apb_pwdata[31:5];
        WORD_ADDR_HI: addr_hi <= apb_pwdata[7:0];
        WORD_COUNT: count <= apb_pwdata[12:0];
        WORD_ID_BASE: id_base <= apb_pwdata;
        WORD_CONFIG: key63 <= apb_pwdata[0];
        default: begin
        end
      endcase
    end
  end

  // request handshake
  // A core reset withdraws a request that the core has not answered, so the
  // command can never start a build after the reset ends.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      cmd_req <= 1'b0;
    end else if (core_held) begin
      cmd_req <= 1'b0;
    end else if (start_accept) begin
      cmd_req <= 1'b1;
    end else if (ack_sync) begin
      cmd_req <= 1'b0;
    end
  end

  // The command keeps its value through an APB reset until the handshake is
  // idle, because the core may still be copying it.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      if (!cmd_req && !ack_sync) begin
        cmd_addr <= '0;
        cmd_count <= '0;
        cmd_id_base <= '0;
        cmd_key63 <= 1'b0;
      end
    end else if (start_accept) begin
      cmd_addr <= {addr_hi, addr_lo, 5'd0};
      cmd_count <= count;
      cmd_id_base <= id_base;
      cmd_key63 <= key63;
    end
  end

  // status capture on the done toggle
  // The core clears its toggle and the values only when both resets meet. From an APB reset seen during a core
  // reset until three cycles after the core leaves reset, we follow the toggle without taking the data, so that
  // clear never counts as a build end. A core reset alone keeps them, so a build that ended just before it is
  // still captured.
  logic [1:0] both_hold;
  logic       both_follow;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n && core_held) begin
      both_hold <= 2'd3;
    end else if (!core_held && (both_hold != 2'd0)) begin
      both_hold <= both_hold - 2'd1;
    end
  end

  assign both_follow = both_hold != 2'd0;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      toggle_seen <= toggle_sync;
      done <= 1'b0;
      error <= 1'b0;
      pass_cycles <= '0;
      bounds <= '0;
    end else begin
      if (both_follow) begin
        toggle_seen <= toggle_sync;
      end else if (toggle_pending) begin
        toggle_seen <= toggle_sync;
        done <= 1'b1;
        error <= status_error;
        pass_cycles <= status_pass_cycles;
        bounds <= status_bounds;
      end
      if (start_accept) begin
        done <= 1'b0;
      end
    end
  end

endmodule
