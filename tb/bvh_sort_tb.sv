`timescale 1ns/1ps

// Top-level testbench of bvh_sort, one scenario per +test= run
module bvh_sort_tb;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ADDR_LO = 8'h08;
  localparam logic [7:0] REG_ADDR_HI = 8'h0C;
  localparam logic [7:0] REG_COUNT = 8'h10;
  localparam logic [7:0] REG_ID_BASE = 8'h14;
  localparam logic [7:0] REG_CONFIG = 8'h18;
  localparam logic [7:0] REG_PASS_CYCLES = 8'h1C;
  localparam logic [7:0] REG_XLO = 8'h20;
  localparam logic [7:0] REG_CONFLICTS = 8'h38;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int CORE_RESET = 3;

  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Minimum reset lengths: rst_n 64 clk and 6 apb_clk cycles, apb_rst_n 4 apb_clk cycles.
  localparam real APB_PERIOD_NS = 10.0;
  localparam real CORE_RESET_NS = 60.0;
  localparam real APB_RESET_NS = 40.0;

  localparam int MAX_REPORTS = 20;
  localparam int HOLD_FOREVER = 1000000;

  // array bases (the second crosses a 4 KB boundary after 7 beats)
  localparam logic [39:0] BASE_A = 40'h80_1234_0000;
  localparam logic [39:0] BASE_B = 40'h3A_0000_0F20;
  localparam logic [39:0] BASE_C = 40'h00_7FFF_E000;
  localparam logic [39:0] BASE_D = 40'hC5_0102_2F20;

  typedef struct {
    string            name;
    int               count;
    bit               key63;
    logic [31:0]      id_base;
    logic [5:0][31:0] bounds;
    int               passes;
    int               region;
    logic [39:0]      base;
    bit               written;
  } case_t;

  // clocks, resets and ports
  real clk_period_ns = 0.9375;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic         l2_arvalid;
  logic         l2_arready;
  logic [3:0]   l2_arid;
  logic [39:0]  l2_araddr;
  logic [7:0]   l2_arlen;
  logic [2:0]   l2_arsize;
  logic [1:0]   l2_arburst;
  logic         l2_rvalid;
  logic         l2_rready;
  logic [255:0] l2_rdata;
  logic [3:0]   l2_rid;
  logic [1:0]   l2_rresp;
  logic         l2_rlast;
  logic         emit_valid;
  logic         emit_ready;
  logic [255:0] emit_data;
  logic         emit_last;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [7:0]   apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  bvh_sort dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .l2_arvalid  (l2_arvalid),
    .l2_arready  (l2_arready),
    .l2_arid     (l2_arid),
    .l2_araddr   (l2_araddr),
    .l2_arlen    (l2_arlen),
    .l2_arsize   (l2_arsize),
    .l2_arburst  (l2_arburst),
    .l2_rvalid   (l2_rvalid),
    .l2_rready   (l2_rready),
    .l2_rdata    (l2_rdata),
    .l2_rid      (l2_rid),
    .l2_rresp    (l2_rresp),
    .l2_rlast    (l2_rlast),
    .emit_valid  (emit_valid),
    .emit_ready  (emit_ready),
    .emit_data   (emit_data),
    .emit_last   (emit_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  l2_memory_model u_l2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .apb_rst_n (apb_rst_n),
    .arvalid   (l2_arvalid),
    .arready   (l2_arready),
    .arid      (l2_arid),
    .araddr    (l2_araddr),
    .arlen     (l2_arlen),
    .arsize    (l2_arsize),
    .arburst   (l2_arburst),
    .rvalid    (l2_rvalid),
    .rready    (l2_rready),
    .rdata     (l2_rdata),
    .rid       (l2_rid),
    .rresp     (l2_rresp),
    .rlast     (l2_rlast)
  );

  axi_read_checker u_axi (
    .clk       (clk),
    .rst_n     (rst_n),
    .apb_rst_n (apb_rst_n),
    .arvalid   (l2_arvalid),
    .arready   (l2_arready),
    .arid      (l2_arid),
    .araddr    (l2_araddr),
    .arlen     (l2_arlen),
    .arsize    (l2_arsize),
    .arburst   (l2_arburst),
    .rvalid    (l2_rvalid),
    .rready    (l2_rready),
    .rid       (l2_rid),
    .rresp     (l2_rresp),
    .rlast     (l2_rlast)
  );

  emit_checker u_emit (
    .clk        (clk),
    .rst_n      (rst_n),
    .emit_valid (emit_valid),
    .emit_ready (emit_ready),
    .emit_data  (emit_data),
    .emit_last  (emit_last)
  );

  apb_master u_apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  // clocks
  initial begin
    real edge_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    edge_ns = 0.0;
    forever begin
      edge_ns += clk_period_ns / 2.0;
      #(edge_ns - $realtime) clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // cases of 1 to 40 entries, each with its own bounds
  string small_cases [12] = '{"n1", "n31", "n3", "random1", "signed_zero", "n33", "random5", "random2", "infinities",
                              "random6", "random3", "random7"};
  string tiny_cases [5] = '{"n1", "random5", "n3", "signed_zero", "infinities"};
  logic [39:0] array_bases [4] = '{BASE_A, BASE_C, BASE_B, BASE_D};

  // failures
  int fails = 0;
  string test_name = "workload";

  function automatic void fail(string text);
    fails++;
    if (fails <= MAX_REPORTS)
      $display("BENCH FAIL %s @%0.3f ns: %s", test_name, $realtime, text);
  endfunction

  function automatic int total_fails();
    return fails + u_l2.fails + u_axi.fails + u_emit.fails + u_apb.fails;
  endfunction

  // waits
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apb_clocks(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // APB access helpers
  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic slverr;
    logic [31:0] unused;
    u_apb.access(1'b1, addr, data, unused, slverr);
    if (slverr)
      fail($sformatf("PSLVERR on write of %h to %h", data, addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic slverr;
    u_apb.access(1'b0, addr, 32'h0, data, slverr);
    if (slverr)
      fail($sformatf("PSLVERR on read of %h", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, want));
  endtask

  task automatic start_write(output logic refused);
    logic [31:0] unused;
    u_apb.access(1'b1, REG_CTRL, 32'h1, unused, refused);
  endtask

  // cases
  task automatic do_load_case(input string name, input int region, input logic [39:0] base, output case_t c);
    logic [31:0] info [0:9];
    for (int i = 0; i < 10; i++)
      info[i] = '0;
    $readmemh($sformatf("tests/cases/%s.info.hex", name), info);
    c.name = name;
    c.count = int'(info[0]);
    c.key63 = info[1][0];
    c.id_base = info[2];
    for (int i = 0; i < 6; i++)
      c.bounds[i] = info[3 + i];
    c.passes = int'(info[9]);
    c.region = region;
    c.base = base;
    c.written = 1'b0;
    if (c.count < 1 || c.count > 4096)
      fail($sformatf("case %s has count %0d", name, c.count));
    u_l2.load_region(region, name, base, c.count);
  endtask

  task automatic program_case(input case_t c);
    reg_write(REG_ADDR_LO, c.base[31:0]);
    reg_write(REG_ADDR_HI, {24'h0, c.base[39:32]});
    reg_write(REG_COUNT, c.count);
    reg_write(REG_ID_BASE, c.id_base);
    reg_write(REG_CONFIG, {31'h0, c.key63});
  endtask

  function automatic int build_limit(case_t c);
    return 2 * (6 * c.count + c.passes * (c.count / 2 + 400) + 4000);
  endfunction

  // Arms the checkers, programs and starts a build, and checks that START
  // was taken and that STATUS shows it at once.
  task automatic do_begin_build(input case_t c, input bit output_expected = 1'b1);
    logic refused;
    logic [31:0] status;
    u_axi.expect_build(c.base, c.count);
    u_l2.new_build();
    if (output_expected && c.written)
      u_emit.expect_written(c.name, c.count);
    else if (output_expected)
      u_emit.expect_build(c.name, c.count);
    else
      u_emit.expect_none();
    program_case(c);
    start_write(refused);
    if (refused)
      fail($sformatf("%s: START answered with PSLVERR", c.name));
    reg_read(REG_STATUS, status);
    if (!status[BUSY] || status[DONE])
      fail($sformatf("%s: STATUS %h just after START, expected BUSY and not DONE", c.name, status));
  endtask

  // Polls STATUS until the build is over; returns the last value read.
  task automatic wait_idle(input int limit_cycles, input string what, output logic [31:0] status, output bit timed_out);
    longint deadline;
    deadline = cycle + limit_cycles;
    timed_out = 1'b0;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[BUSY] && !status[CORE_RESET])
        break;
      if (cycle > deadline) begin
        fail($sformatf("%s: still busy after %0d cycles (STATUS %h, %0d bursts, %0d beats, %0d output beats)",
                       what, limit_cycles, status, u_axi.bursts_accepted, u_l2.beats_returned, u_emit.beats));
        timed_out = 1'b1;
        break;
      end
      #100;
    end
  endtask

  // Waits for the end of a clean build and checks output, STATUS, bounds and PASS_CYCLES.
  task automatic do_finish_build(input case_t c, output int pass_cycles);
    logic [31:0] status;
    logic [31:0] data;
    bit timed_out;
    longint deadline;
    int lower;
    wait_idle(build_limit(c), c.name, status, timed_out);
    if (timed_out) begin
      recover();
      pass_cycles = 0;
      return;
    end
    deadline = cycle + 2000 + u_emit.hold_cycles;
    while (!u_emit.complete && cycle < deadline)
      @(posedge clk);
    if (!u_emit.complete)
      fail($sformatf("%s: build ended with %0d of %0d entries sent", c.name, u_emit.entries, c.count));
    reg_read(REG_STATUS, status);
    if (status[3:0] != 4'b0010)
      fail($sformatf("%s: STATUS %h after the build, expected DONE only", c.name, status));
    for (int i = 0; i < 6; i++)
      reg_expect(REG_XLO + 8'(4 * i), c.bounds[i], $sformatf("%s bound %0d", c.name, i));
    reg_expect(REG_CONFLICTS, 32'h0, "CONFLICTS");
    reg_read(REG_PASS_CYCLES, data);
    pass_cycles = int'(data);
    // reading a slice's share two entries a cycle bounds a pass from below
    lower = ((c.count < 1024 ? c.count : 1024) + 1) / 2;
    if (pass_cycles < lower || data[31:16] != 0)
      fail($sformatf("%s: PASS_CYCLES %0d below %0d", c.name, pass_cycles, lower));
    if (u_l2.bursts_open != 0 || u_axi.beats_outstanding != 0)
      fail($sformatf("%s: %0d L2 bursts still open after the build", c.name, u_l2.bursts_open));
    $display("%s: %0d entries, pass_cycles %0d, ended at %0.1f ns", c.name, c.count, pass_cycles, $realtime);
  endtask

  // An errored build ends with ERROR, no output and every beat taken.
  task automatic do_error_build(input case_t c, input int error_beat, input logic [1:0] resp);
    logic [31:0] status;
    bit timed_out;
    u_l2.inject(error_beat, resp);
    do_begin_build(c, 1'b0);
    wait_idle(build_limit(c), $sformatf("%s with error", c.name), status, timed_out);
    if (timed_out) begin
      recover();
      return;
    end
    if (status[3:0] != 4'b0110)
      fail($sformatf("%s: STATUS %h after an error response, expected DONE and ERROR", c.name, status));
    if (u_l2.beats_errored == 0)
      fail($sformatf("%s: error beat %0d was never read", c.name, error_beat));
    if (!u_l2.quiet() || u_axi.beats_outstanding != 0)
      fail($sformatf("%s: %0d bursts outstanding after the errored build", c.name, u_l2.bursts_open));
    if (u_emit.beats != 0)
      fail($sformatf("%s: %0d output beats in an errored build", c.name, u_emit.beats));
    $display("%s: error %0d at beat %0d, build ended at %0.1f ns after %0d beats", c.name, resp, error_beat,
             $realtime, u_l2.beats_returned);
    u_l2.inject(-1, 2'b00);
  endtask

  // Build steps are served by one process. Verilator copies a task into every
  // caller, so this keeps the generated scenario code small.
  typedef enum int {
    STEP_LOAD,
    STEP_BEGIN,
    STEP_FINISH,
    STEP_BUILD,
    STEP_ERROR,
    STEP_BACK
  } step_t;

  bit          step_request = 1'b0;
  bit          step_served = 1'b0;
  step_t       step_kind;
  case_t       step_case;
  string       step_name;
  int          step_region;
  logic [39:0] step_base;
  bit          step_flag;
  int          step_number;
  logic [1:0]  step_resp;
  int          step_result;

  initial begin
    forever begin
      wait (step_request);
      case (step_kind)
        STEP_LOAD:   do_load_case(step_name, step_region, step_base, step_case);
        STEP_BEGIN:  do_begin_build(step_case, step_flag);
        STEP_FINISH: do_finish_build(step_case, step_result);
        STEP_ERROR:  do_error_build(step_case, step_number, step_resp);
        STEP_BACK:   do_wait_core_back(step_name);
        default: begin
          do_load_case(step_name, step_region, step_base, step_case);
          do_begin_build(step_case, 1'b1);
          do_finish_build(step_case, step_result);
        end
      endcase
      step_request = 1'b0;
      step_served = 1'b1;
    end
  end

  task automatic serve_step(input step_t kind);
    step_kind = kind;
    step_served = 1'b0;
    step_request = 1'b1;
    wait (step_served);
  endtask

  task automatic load_case(input string name, input int region, input logic [39:0] base, output case_t c);
    step_name = name;
    step_region = region;
    step_base = base;
    serve_step(STEP_LOAD);
    c = step_case;
  endtask

  task automatic begin_build(input case_t c, input bit output_expected = 1'b1);
    step_case = c;
    step_flag = output_expected;
    serve_step(STEP_BEGIN);
  endtask

  task automatic finish_build(input case_t c, output int pass_cycles);
    step_case = c;
    serve_step(STEP_FINISH);
    pass_cycles = step_result;
  endtask

  task automatic full_build(input case_t c, output int pass_cycles);
    begin_build(c);
    finish_build(c, pass_cycles);
  endtask

  task automatic build_named(input string name, input int region, input logic [39:0] base, output int pass_cycles);
    step_name = name;
    step_region = region;
    step_base = base;
    serve_step(STEP_BUILD);
    pass_cycles = step_result;
  endtask

  task automatic error_build(input case_t c, input int error_beat, input logic [1:0] resp);
    step_case = c;
    step_number = error_beat;
    step_resp = resp;
    serve_step(STEP_ERROR);
  endtask

  task automatic wait_core_back(input string what);
    step_name = what;
    serve_step(STEP_BACK);
  endtask

  // resets
  task automatic core_reset_begins();
    if (u_axi.reads_started > 0)
      u_axi.forbid_reads();
    rst_n = 1'b0;
  endtask

  task automatic core_reset(input real length_ns = CORE_RESET_NS);
    core_reset_begins();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns = APB_RESET_NS);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real length_ns = CORE_RESET_NS);
    u_axi.forbid_reads();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // After a reset the L2 port must drain and the engine go idle. A build that
  // the reset left running, or that may still start, must then finish whole.
  task automatic do_wait_core_back(input string what);
    longint deadline;
    logic [31:0] status;
    bit timed_out;
    deadline = cycle + 4000;
    while (!u_l2.quiet() && cycle < deadline)
      @(posedge clk);
    if (!u_l2.quiet())
      fail($sformatf("%s: %0d L2 bursts still open %0d cycles after the reset", what, u_l2.bursts_open, 4000));
    clocks(64);
    apb_clocks(6);
    wait_idle(40000, what, status, timed_out);
    if (timed_out) begin
      recover();
      return;
    end
    if (u_emit.active && u_axi.reads_started != 0) begin
      deadline = cycle + 2 * (6 * u_emit.expected_count + 11 * (u_emit.expected_count / 2 + 400) + 4000);
      while (!u_emit.complete && cycle < deadline)
        @(posedge clk);
      wait_idle(40000, what, status, timed_out);
      if (timed_out)
        recover();
    end
  endtask

  // Last resort after a hung build, so that the run can go on counting.
  task automatic recover();
    $display("recovering with both resets at %0.1f ns", $realtime);
    both_resets(100.0);
    u_emit.expect_none();
    clocks(200);
  endtask

  task automatic settle_checks_on();
    u_apb.checks_on = 1'b1;
    u_axi.checks_on = 1'b1;
    u_emit.checks_on = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #200;
    apb_rst_n = 1'b1;
    rst_n = 1'b1;
    clocks(100);
    settle_checks_on();
    apb_clocks(4);
  endtask

  // The three workload builds drain with emit_ready at 1, so each drain must have been judged against the
  // output stream's idle-cycle figures.
  task automatic expect_drain_judged(input string name);
    if (name == "sphere30")
      $display("FIGURE drain_idle_cycles %0d", u_emit.drain_idle);
    else
      $display("%s: %0d idle cycles in the drain", name, u_emit.drain_idle);
    if (!u_emit.drain_judged)
      fail($sformatf("%s: drain not judged against the output stream's idle-cycle figures", name));
  endtask

  // workload: sphere, torus and shuffled sphere
  task automatic test_workload();
    int pass_cycles;
    u_l2.set_timing(u_l2.ORDER_SHUFFLE, 8, 24, 100, 100);
    build_named("sphere30", 0, BASE_A, pass_cycles);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    if (pass_cycles > 640)
      fail($sformatf("sphere30: PASS_CYCLES %0d, over the 640 cycles a pass may take", pass_cycles));
    expect_drain_judged("sphere30");
    build_named("torus30", 1, BASE_C, pass_cycles);
    $display("FIGURE torus_pass_cycles %0d", pass_cycles);
    expect_drain_judged("torus30");
    build_named("sphere30_shuffled", 0, BASE_B, pass_cycles);
    $display("FIGURE shuffled_pass_cycles %0d", pass_cycles);
    expect_drain_judged("sphere30_shuffled");
  endtask

  // Bank pile: 4,096 entries on a grid of 0.0 to 3.0 in each axis, one entry at (1022, 1022, 1022). The
  // bounds map each small coordinate onto itself, so pass 0 sees all 64 digits in turn, each with 16 entries
  // per slice. The k-th entry of every digit lands in bank k % 8 of its slice, so every source sends runs of
  // 16 entries to one bank of each destination and the bank credits bind for the whole pass.
  task automatic make_bank_pile(input int region, input logic [39:0] base, output case_t c);
    logic [31:0] coordinate [4] = '{32'h0000_0000, 32'h3F80_0000, 32'h4000_0000, 32'h4040_0000};
    logic [31:0] far;
    logic [9:0] qx;
    logic [9:0] qy;
    logic [9:0] qz;
    logic [63:0] keys [4096];
    logic [63:0] levels [$];
    logic [127:0] centroid;
    bit known;
    int placed;

    far = 32'h447F_8000;
    c.name = "bank_pile";
    c.count = 4096;
    c.key63 = 1'b0;
    c.id_base = 32'h0051_0000;
    c.bounds = {far, 32'h0000_0000, far, 32'h0000_0000, far, 32'h0000_0000};
    c.passes = 5;
    c.region = region;
    c.base = base;
    c.written = 1'b1;
    u_l2.place_region(region, base, c.count);

    for (int i = 0; i < c.count; i++) begin
      if (i == c.count - 1) begin
        centroid = {32'h0, far, far, far};
        qx = 10'd1022;
        qy = 10'd1022;
        qz = 10'd1022;
      end else begin
        qx = 10'(i % 4);
        qy = 10'((i / 4) % 4);
        qz = 10'((i / 16) % 4);
        centroid = {32'h0, coordinate[qz], coordinate[qy], coordinate[qx]};
      end
      u_l2.image[region * u_l2.REGION_BEATS + i / 2][128 * (i % 2) +: 128] = centroid;
      keys[i] = '0;
      for (int b = 0; b < 10; b++) begin
        keys[i][3 * b + 2] = qx[b];
        keys[i][3 * b + 1] = qy[b];
        keys[i][3 * b] = qz[b];
      end
      known = 1'b0;
      foreach (levels[l])
        known |= levels[l] == keys[i];
      if (!known)
        levels.push_back(keys[i]);
    end

    // stable order: every key level in turn, entries in index order
    levels.sort();
    placed = 0;
    foreach (levels[l])
      for (int i = 0; i < c.count; i++)
        if (keys[i] == levels[l]) begin
          u_emit.expected[placed] = {keys[i], c.id_base + 32'(i)};
          placed++;
        end
  endtask

  // Swaps the two centroids of one beat in the L2 image of c.
  task automatic swap_centroids(input case_t c, input int beat);
    logic [255:0] data;
    data = u_l2.image[c.region * u_l2.REGION_BEATS + beat];
    u_l2.image[c.region * u_l2.REGION_BEATS + beat] = {data[127:0], data[255:128]};
  endtask

  // The swapped entries trade IDs in the expected output. Equal keys keep it as it is.
  task automatic swap_expected_ids(input case_t c, input int beat);
    logic [31:0] id_even;
    logic [31:0] id_odd;
    int even_at;
    int odd_at;
    id_even = c.id_base + 32'(2 * beat);
    id_odd = id_even + 32'd1;
    even_at = -1;
    odd_at = -1;
    for (int i = 0; i < c.count; i++) begin
      if (u_emit.expected[i][31:0] == id_even)
        even_at = i;
      if (u_emit.expected[i][31:0] == id_odd)
        odd_at = i;
    end
    if (even_at < 0 || odd_at < 0) begin
      fail($sformatf("%s: IDs of beat %0d missing from the expected output", c.name, beat));
      return;
    end
    if (u_emit.expected[even_at][95:32] != u_emit.expected[odd_at][95:32]) begin
      u_emit.expected[even_at][31:0] = id_odd;
      u_emit.expected[odd_at][31:0] = id_even;
    end
  endtask

  // 63-bit keys and bank order
  task automatic test_keys63();
    int pass_cycles;
    case_t c;
    u_l2.set_timing(u_l2.ORDER_SHUFFLE, 4, 40, 90, 100);
    // Beat 1055 is read with its two centroids swapped, which puts the x minimum in an
    // upper centroid whose partner agrees with it in the top magnitude bits.
    load_case("sphere63", 0, BASE_D, c);
    swap_centroids(c, 1055);
    begin_build(c);
    swap_expected_ids(c, 1055);
    finish_build(c, pass_cycles);
    build_named("tiny_extent", 1, BASE_A, pass_cycles);

    // entries 8k+8 and 8k+9 repeat 8k+6 and 8k+7 across the far banks
    build_named("o4_digits", 0, BASE_B, pass_cycles);
  endtask

  // counts, stale lanes after larger builds, stability, two grants a cycle
  task automatic test_counts();
    int pass_cycles;
    int long_pass_cycles;
    longint sort_span [2];
    case_t c;
    u_l2.set_timing(u_l2.ORDER_SHUFFLE, 4, 30, 90, 90);

    // Slice 3 sends pairs into slice 0 while slices 0 to 2 pile onto one of its banks. It runs first, because
    // which pair meets a bank's last credit follows the grant rotation, whose phase the builds before would move.
    build_named("pair_pile", 0, BASE_A, pass_cycles);

    // Runs of 16 entries into one bank of each destination in all five passes. A pair into a bank that returns a
    // credit in the same cycle must still cost it two, or the bank's write queue takes a ninth entry.
    build_named("pass_pile", 1, BASE_B, pass_cycles);

    build_named("equal4096", 0, BASE_A, pass_cycles);
    build_named("n4095", 1, BASE_C, pass_cycles);
    build_named("n3", 0, BASE_B, pass_cycles);
    build_named("n1", 1, BASE_D, pass_cycles);

    // A single entry takes every pass in the same time, so the six more passes of 63-bit
    // keys lengthen the build by six whole passes. PASS_CYCLES must cover one of them (with
    // a cycle of slack each), which the last pass alone does not, as it has no turnaround.
    load_case("n1", 1, BASE_D, c);
    sort_span[0] = u_emit.first_beat_cycle - u_l2.last_beat_cycle;
    c.key63 = 1'b1;
    c.passes = 11;
    full_build(c, long_pass_cycles);
    sort_span[1] = u_emit.first_beat_cycle - u_l2.last_beat_cycle;
    if (long_pass_cycles != pass_cycles)
      fail($sformatf("n1: PASS_CYCLES %0d with 63-bit keys and %0d with 30-bit keys", long_pass_cycles, pass_cycles));
    $display("n1: six more passes took %0d cycles", sort_span[1] - sort_span[0]);
    if (6 * longint'(long_pass_cycles) + 6 < sort_span[1] - sort_span[0])
      fail($sformatf("n1: six more passes took %0d cycles, PASS_CYCLES is %0d", sort_span[1] - sort_span[0],
                     long_pass_cycles));
    build_named("n31", 0, BASE_A, pass_cycles);
    build_named("n33", 1, BASE_B, pass_cycles);

    make_bank_pile(1, BASE_D, c);
    full_build(c, pass_cycles);

    // All 1,000 entries stay in slice 0, so one grant a cycle would need over 1,000 cycles a pass.
    build_named("n1000", 0, BASE_C, pass_cycles);
    if (pass_cycles > 640)
      fail($sformatf("n1000: PASS_CYCLES %0d, over 640, so slice 0 does not move two entries a cycle", pass_cycles));
  endtask

  // emit_ready patterns, a long stall and a core reset under back-pressure
  task automatic test_backpressure();
    int pass_cycles;
    case_t c;
    longint deadline;
    u_l2.set_timing(u_l2.ORDER_SHUFFLE, 4, 20, 100, 100);

    u_emit.set_ready(u_emit.READY_RANDOM, 40);
    build_named("n1000", 0, BASE_A, pass_cycles);

    u_emit.set_ready(u_emit.READY_PERIODIC, 0, 3, 1);
    u_emit.hold_ready(100, 1000);
    build_named("n1000", 1, BASE_B, pass_cycles);

    // ready held low for 1,000 cycles, then rst_n in the middle of the stream
    u_emit.set_ready(u_emit.READY_RANDOM, 50);
    load_case("n1000", 0, BASE_C, c);
    begin_build(c);
    deadline = cycle + build_limit(c);
    while (u_emit.beats < 150 && cycle < deadline)
      @(posedge clk);
    if (u_emit.beats < 150)
      fail("n1000: output did not reach beat 150");
    u_emit.hold_ready(u_emit.beats + 1, 1000);
    wait (u_emit.hold_left > 0);
    clocks(1000);
    #0.2;
    core_reset();
    if (u_emit.complete || !u_emit.aborted)
      fail("n1000: build cut by rst_n was not left open");
    wait_core_back("reset under back-pressure");
    u_emit.set_ready(u_emit.READY_ALWAYS, 100);
    build_named("n33", 1, BASE_D, pass_cycles);
    build_named("n3", 0, BASE_A, pass_cycles);
  endtask

  // interleaved and reordered returns, 4 KB crossings, counts at two bases
  task automatic test_axi();
    int pass_cycles;
    case_t c;
    logic [31:0] first_bounds [6];
    logic [31:0] data;
    string names [4] = '{"n1", "n3", "n31", "n33"};
    int bounds_cycles;

    foreach (names[i]) begin
      u_l2.set_timing(u_l2.ORDER_INTERLEAVE, 4, 64, 70, 80);
      build_named(names[i], 0, BASE_A, pass_cycles);
      u_l2.set_timing(u_l2.ORDER_YOUNGEST, 4, 64, 70, 80);
      build_named(names[i], 1, BASE_B, pass_cycles);
    end
    u_l2.set_timing(u_l2.ORDER_INTERLEAVE, 4, 64, 70, 80);
    u_l2.set_timing(u_l2.ORDER_SHUFFLE, 2, 96, 60, 90);
    build_named("n4095", 0, BASE_D, pass_cycles);

    // bounds must not depend on return order
    load_case("n1000", 0, BASE_C, c);
    u_l2.set_timing(u_l2.ORDER_IN_ORDER, 24, 24, 100, 100);
    u_l2.mark((c.count + 1) / 2);
    full_build(c, pass_cycles);
    bounds_cycles = int'(u_l2.mark_cycle - u_axi.first_ar_cycle);
    $display("FIGURE bounds_cycles_in_order %0d", bounds_cycles);
    for (int i = 0; i < 6; i++)
      reg_read(REG_XLO + 8'(4 * i), first_bounds[i]);

    u_l2.set_timing(u_l2.ORDER_INTERLEAVE, 8, 40, 100, 100);
    u_l2.mark((c.count + 1) / 2);
    full_build(c, pass_cycles);
    bounds_cycles = int'(u_l2.mark_cycle - u_axi.first_ar_cycle);
    $display("FIGURE bounds_cycles_interleaved %0d", bounds_cycles);
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_XLO + 8'(4 * i), data);
      if (data !== first_bounds[i])
        fail($sformatf("bound %0d is %h in order and %h interleaved", i, first_bounds[i], data));
    end

  endtask

  // L2 error responses in both reads
  task automatic test_errors();
    int pass_cycles;
    case_t c;
    case_t short_image;
    u_l2.set_timing(u_l2.ORDER_INTERLEAVE, 20, 80, 100, 100);
    load_case("n1000", 0, BASE_A, c);

    error_build(c, 7, SLVERR);
    build_named("n33", 1, BASE_B, pass_cycles);

    error_build(c, 500 + 150, DECERR);
    build_named("n31", 1, BASE_C, pass_cycles);

    error_build(c, 500 + 499, SLVERR);
    build_named("n3", 1, BASE_D, pass_cycles);

    u_l2.set_timing(u_l2.ORDER_SHUFFLE, 4, 30, 100, 100);
    error_build(c, 0, DECERR);
    build_named("random3", 1, BASE_A, pass_cycles);

    error_build(c, 499, SLVERR);
    build_named("n1", 1, BASE_B, pass_cycles);

    // An image shorter than COUNT gets DECERR from the model past its end.
    load_case("n33", 1, BASE_D, short_image);
    short_image.count = 1000;
    error_build(short_image, -1, 2'b00);

    build_named("n1000", 0, BASE_C, pass_cycles);
  endtask

  // rst_n alone: bounds read, AR handshake, mid-pass, mid-output
  task automatic test_core_reset();
    int pass_cycles;
    case_t c;
    int lost;
    bit kept;
    longint start;
    longint keys_end;
    longint first_beat;
    longint deadline;
    logic [31:0] data;
    logic slverr;
    bit taken;

    // cycle 1,000 of the bounds read, with many beats in flight
    u_l2.set_timing(u_l2.ORDER_INTERLEAVE, 40, 120, 100, 100);
    load_case("sphere30", 0, BASE_A, c);
    begin_build(c);
    wait (u_axi.first_ar_cycle >= 0);
    wait (cycle == u_axi.first_ar_cycle + 1000);
    #0.3;
    $display("core reset at bounds cycle 1000 with %0d beats outstanding", u_axi.beats_outstanding);
    core_reset();
    u_apb.read(REG_STATUS, data, slverr);
    if (slverr)
      fail("PSLVERR on STATUS in the first cycle after rst_n");
    wait_core_back("reset in the bounds read");
    build_named("n33", 1, BASE_B, pass_cycles);

    // each cycle of an AR handshake held by ARREADY
    u_l2.set_timing(u_l2.ORDER_SHUFFLE, 30, 60, 100, 100);
    u_l2.ar_stall = 4;
    for (int j = 0; j <= 5; j++) begin
      load_case("n33", 0, BASE_C, c);
      begin_build(c);
      @(posedge clk iff l2_arvalid);
      clocks(j);
      #0.25;
      core_reset();
      wait_core_back($sformatf("reset %0d cycles into an AR handshake", j));
      build_named(j % 2 ? "n31" : "random0", 1, BASE_D, pass_cycles);
    end
    u_l2.ar_stall = 0;

    // mid-pass, placed from a first build of the same case
    u_l2.set_timing(u_l2.ORDER_SHUFFLE, 8, 16, 100, 100);
    load_case("n1000", 0, BASE_A, c);
    begin_build(c);
    start = cycle;
    finish_build(c, pass_cycles);
    keys_end = u_l2.last_beat_cycle - start;
    first_beat = u_emit.first_beat_cycle - start;
    begin_build(c);
    start = cycle;
    wait (cycle == start + (keys_end + first_beat) / 2);
    #0.4;
    core_reset();
    if (u_emit.beats != 0)
      fail($sformatf("reset meant for mid-pass came after %0d output beats", u_emit.beats));
    wait_core_back("reset mid-pass");
    build_named("random4", 1, BASE_B, pass_cycles);

    // mid-output under back-pressure
    u_emit.set_ready(u_emit.READY_RANDOM, 50);
    load_case("n1000", 0, BASE_C, c);
    begin_build(c);
    deadline = cycle + build_limit(c);
    while (u_emit.beats < 100 && cycle < deadline)
      @(posedge clk);
    #0.1;
    core_reset();
    if (u_emit.complete)
      fail("build cut mid-output reported complete");
    wait_core_back("reset mid-output");
    u_emit.set_ready(u_emit.READY_ALWAYS, 100);
    build_named("n33", 1, BASE_D, pass_cycles);

    // START in the first apb_clk cycle after rst_n rises: refused, or a whole build
    load_case("n31", 0, BASE_A, c);
    program_case(c);
    u_axi.expect_build(c.base, c.count);
    core_reset();
    u_emit.expect_build(c.name, c.count, 1'b1);
    start_write(slverr);
    taken = !slverr;
    if (taken)
      $display("START right after rst_n was taken");
    else
      $display("START right after rst_n was refused");
    wait_core_back("START right after rst_n");
    if (taken && !u_emit.complete)
      fail("START taken right after rst_n, but no whole build followed");
    if (!taken && u_axi.reads_started != 0)
      fail("START refused right after rst_n, but a build started");
    build_named("n3", 1, BASE_B, pass_cycles);

    // rst_n 16 to 26 cycles after a build's last beat, while its status crosses into apb_clk
    u_l2.set_timing(u_l2.ORDER_IN_ORDER, 4, 8, 100, 100);
    lost = 0;
    for (int i = 0; i < 22; i++) begin
      load_case(small_cases[i % 12], i % 2, array_bases[i % 4], c);
      reset_after_end(c, 16 + i % 11, kept);
      if (!kept)
        lost++;
    end
    $display("rst_n after a build's end: %0d of 22 builds failed their status read-back", lost);
  endtask

  // A core reset alone clears neither the build-end toggle nor the values it qualifies, so a build whose
  // last beat was taken before rst_n fell must read as ended once the core is back.
  task automatic reset_after_end(input case_t c, input int delay_cycles, output bit kept);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] stale_value;
    longint deadline;
    int lower;
    int stale;
    int first_stale;
    string what;

    what = $sformatf("%s, rst_n %0d cycles after its last beat", c.name, delay_cycles);
    kept = 1'b0;
    begin_build(c);
    deadline = cycle + build_limit(c);
    wait (u_emit.complete || cycle > deadline);
    if (!u_emit.complete) begin
      fail($sformatf("%s: no last beat within %0d cycles", what, build_limit(c)));
      recover();
      return;
    end
    clocks(delay_cycles);
    #0.2;
    core_reset();

    deadline = cycle + 4000;
    do
      reg_read(REG_STATUS, status);
    while (status[CORE_RESET] && cycle < deadline);
    if (status[CORE_RESET]) begin
      fail($sformatf("%s: CORE_RESET still reads 1 after 4,000 cycles", what));
      recover();
      return;
    end

    // status, bounds and PASS_CYCLES of this build
    reg_read(REG_STATUS, status);
    kept = status[3:0] == 4'b0010;
    if (!kept)
      fail($sformatf("%s: STATUS %h once CORE_RESET reads 0, expected DONE only", what, status));
    stale = 0;
    first_stale = -1;
    for (int b = 0; b < 6; b++) begin
      reg_read(REG_XLO + 8'(4 * b), data);
      if (data !== c.bounds[b]) begin
        stale++;
        if (first_stale < 0) begin
          first_stale = b;
          stale_value = data;
        end
      end
    end
    if (stale != 0) begin
      fail($sformatf("%s: %0d of 6 bounds are not this build's, bound %0d reads %h, expected %h", what, stale,
                     first_stale, stale_value, c.bounds[first_stale]));
      kept = 1'b0;
    end
    reg_read(REG_PASS_CYCLES, data);
    lower = ((c.count < 1024 ? c.count : 1024) + 1) / 2;
    if (int'(data) < lower || data[31:16] != 0) begin
      fail($sformatf("%s: PASS_CYCLES %0d below %0d", what, data, lower));
      kept = 1'b0;
    end
  endtask

  // apb_rst_n alone: running build, handshake sweep, writes mid-build, both resets
  task automatic test_apb_reset();
    int pass_cycles;
    case_t c;
    logic [31:0] status;
    bit timed_out;
    logic refused;
    string outcome;

    u_l2.set_timing(u_l2.ORDER_SHUFFLE, 4, 30, 100, 100);

    // a running build completes unaffected
    load_case("n1000", 0, BASE_A, c);
    begin_build(c);
    clocks(800);
    #0.3;
    apb_reset();
    reg_expect(REG_ADDR_LO, 32'h0, "ADDR_LO in the first cycle after apb_rst_n");
    reg_expect(REG_COUNT, 32'h0, "COUNT after apb_rst_n");
    reg_expect(REG_ID_BASE, 32'h0, "ID_BASE after apb_rst_n");
    reg_read(REG_STATUS, status);
    if (!status[BUSY] || status[DONE])
      fail($sformatf("STATUS %h after apb_rst_n during a build, expected BUSY only", status));

    // settings written during the build do not change it
    reg_write(REG_ADDR_LO, BASE_B[31:0]);
    reg_write(REG_ADDR_HI, {24'h0, BASE_B[39:32]});
    reg_write(REG_COUNT, 33);
    reg_write(REG_ID_BASE, 32'h1234_5678);
    reg_write(REG_CONFIG, 32'h1);
    reg_expect(REG_COUNT, 33, "COUNT written during a build");
    finish_build(c, pass_cycles);

    // each apb_clk cycle of the START handshake
    for (int k = 0; k <= 5; k++) begin
      load_case("n33", k % 2, k % 2 ? BASE_C : BASE_D, c);
      u_axi.expect_build(c.base, c.count);
      u_emit.expect_build(c.name, c.count, 1'b1);
      program_case(c);
      start_write(refused);
      if (refused)
        fail("START refused before the handshake sweep");
      apb_clocks(k);
      #(0.7 + 1.1 * k);
      apb_reset();
      wait_core_back($sformatf("apb_rst_n %0d cycles after START", k));
      if (u_axi.reads_started != 0 && !u_emit.complete)
        fail($sformatf("apb_rst_n %0d cycles after START: build started and did not finish", k));
      if (u_axi.reads_started == 0 && u_emit.beats != 0)
        fail($sformatf("apb_rst_n %0d cycles after START: output with no read", k));
      outcome = u_axi.reads_started != 0 ? "ran" : "dropped";
      $display("apb_rst_n %0d cycles after START: build %s", k, outcome);
      build_named("n31", (k + 1) % 2, BASE_A, pass_cycles);
    end

    // both resets together with beats in flight
    u_l2.set_timing(u_l2.ORDER_INTERLEAVE, 40, 100, 100, 100);
    load_case("n1000", 0, BASE_C, c);
    begin_build(c);
    wait (u_axi.first_ar_cycle >= 0);
    clocks(200);
    #0.6;
    both_resets();
    u_emit.expect_none();
    reg_expect(REG_ADDR_LO, 32'h0, "ADDR_LO after both resets");
    wait_core_back("both resets");
    build_named("n33", 1, BASE_D, pass_cycles);

    // a build's end inside apb_rst_n, released 14 to 21 cycles after the last beat's emit_ready
    u_l2.set_timing(u_l2.ORDER_IN_ORDER, 4, 8, 100, 100);
    for (int k = 14; k <= 21; k++) begin
      load_case(tiny_cases[k % 5], k % 2, array_bases[k % 4], c);
      end_in_apb_reset(c, k);
    end
  endtask

  // The last beat waits for emit_ready, and apb_rst_n falls about 45 ns before emit_ready rises, so the
  // build ends inside the APB reset. One STATUS read follows as soon as the APB side is out of it.
  //
  // The build ends no earlier than the edge that takes its last beat, and busy falls 32 cycles later.
  // Both flops of its synchronizer must then take the low level, so BUSY cannot read 0 before the second
  // apb_clk edge after that 32nd cycle. The last beat is placed so that the 32nd cycle comes just after
  // an apb_clk edge, which puts this bound about 53 cycles after the last beat. The read, waiting for
  // PREADY (at most three apb_clk edges after apb_rst_n rises), takes its data a period before the bound
  // for releases up to 21 cycles after emit_ready. A read that is not before the bound fails as undecided.
  task automatic end_in_apb_reset(input case_t c, input int release_cycles);
    logic [31:0] status;
    logic refused;
    longint deadline;
    realtime apb_edge;
    realtime reset_at;
    realtime last_at;
    realtime first_edge;
    realtime busy_bound;
    realtime read_from;
    int beats;
    string what;

    what = $sformatf("%s, apb_rst_n released %0d cycles after emit_ready", c.name, release_cycles);
    beats = (c.count + 1) / 2;
    u_axi.expect_build(c.base, c.count);
    u_l2.new_build();
    u_emit.expect_build(c.name, c.count);
    if (beats > 1)
      u_emit.hold_ready(beats - 1, HOLD_FOREVER);
    else
      u_emit.hold_left = HOLD_FOREVER;
    program_case(c);
    start_write(refused);
    if (refused)
      fail($sformatf("%s: START answered with PSLVERR", what));

    deadline = cycle + build_limit(c);
    wait ((emit_valid && emit_last) || cycle > deadline);
    if (!(emit_valid && emit_last)) begin
      fail($sformatf("%s: no last beat within %0d cycles", what, build_limit(c)));
      u_emit.hold_left = 0;
      recover();
      return;
    end

    // last beat taken at the 65th clk edge after an apb_clk edge
    @(posedge apb_clk);
    apb_edge = $realtime;
    clocks(16);
    #0.2;
    apb_rst_n = 1'b0;
    reset_at = $realtime;
    clocks(47);
    #0.2;
    u_emit.hold_left = 0;
    clocks(1 + release_cycles);
    #0.2;
    apb_rst_n = 1'b1;
    reg_read(REG_STATUS, status);
    read_from = u_apb.reply_from;

    if (!u_emit.complete || u_emit.last_beat_at < reset_at) begin
      fail($sformatf("%s: the last beat was not taken inside apb_rst_n", what));
      wait_core_back(what);
      return;
    end
    last_at = u_emit.last_beat_at;
    first_edge = apb_edge + APB_PERIOD_NS * ($floor((last_at + 32.0 * clk_period_ns - apb_edge) / APB_PERIOD_NS) + 1);
    busy_bound = first_edge + APB_PERIOD_NS;
    $display("%s: STATUS %h read from %0.1f cycles after the last beat, BUSY may read 0 from %0.1f", what, status,
             (read_from - last_at) / clk_period_ns, (busy_bound - last_at) / clk_period_ns);
    if (read_from > busy_bound - APB_PERIOD_NS / 2.0)
      fail($sformatf("%s: STATUS read from %0.1f cycles after the last beat, not before BUSY may fall at %0.1f",
                     what, (read_from - last_at) / clk_period_ns, (busy_bound - last_at) / clk_period_ns));
    else if (!status[BUSY])
      fail($sformatf("%s: STATUS %h read from %0.1f cycles after the last beat, BUSY 0 before %0.1f", what, status,
                     (read_from - last_at) / clk_period_ns, (busy_bound - last_at) / clk_period_ns));
    wait_core_back(what);
  endtask

  // register map and refused STARTs
  task automatic test_apb();
    int pass_cycles;
    case_t c;
    logic [31:0] data;
    logic refused;
    logic [7:0] read_only [12] = '{8'h00, 8'h04, 8'h1C, 8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h40};
    logic [7:0] unmapped [4] = '{8'h3C, 8'h40, 8'h80, 8'hFC};
    int bad_counts [3] = '{0, 4097, 8191};

    // reset values
    for (int a = 0; a <= 8'h3C; a += 4)
      reg_expect(8'(a), 32'h0, "after reset");
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped");

    // fields
    reg_write(REG_ADDR_LO, 32'hFFFF_FFFF);
    reg_write(REG_ADDR_HI, 32'hFFFF_FFFF);
    reg_write(REG_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_ID_BASE, 32'hFFFF_FFFF);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_expect(REG_ADDR_LO, 32'hFFFF_FFE0, "ADDR_LO field");
    reg_expect(REG_ADDR_HI, 32'h0000_00FF, "ADDR_HI field");
    reg_expect(REG_COUNT, 32'h0000_1FFF, "COUNT field");
    reg_expect(REG_ID_BASE, 32'hFFFF_FFFF, "ID_BASE field");
    reg_expect(REG_CONFIG, 32'h0000_0001, "CONFIG field");
    reg_write(REG_ADDR_LO, 32'hA5A5_A5A5);
    reg_write(REG_ADDR_HI, 32'h5A5A_5A5A);
    reg_write(REG_COUNT, 32'h0000_0A5A);
    reg_write(REG_ID_BASE, 32'h5A5A_A5A5);
    reg_write(REG_CONFIG, 32'h0000_0000);
    reg_expect(REG_ADDR_LO, 32'hA5A5_A5A0, "ADDR_LO pattern");
    reg_expect(REG_ADDR_HI, 32'h0000_005A, "ADDR_HI pattern");
    reg_expect(REG_COUNT, 32'h0000_0A5A, "COUNT pattern");
    reg_expect(REG_ID_BASE, 32'h5A5A_A5A5, "ID_BASE pattern");
    reg_expect(REG_CONFIG, 32'h0000_0000, "CONFIG pattern");

    // read-only and reserved addresses ignore writes
    foreach (read_only[i])
      if (read_only[i] != REG_CTRL)
        reg_write(read_only[i], 32'hFFFF_FFFF);
    foreach (read_only[i])
      reg_expect(read_only[i], 32'h0, "read-only after write");
    reg_expect(REG_ADDR_LO, 32'hA5A5_A5A0, "ADDR_LO after other writes");

    // CTRL with bit 0 clear starts nothing
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    clocks(300);
    reg_expect(REG_STATUS, 32'h0, "STATUS after CTRL write without START");

    // COUNT 0 and over 4,096
    load_case("n31", 0, BASE_A, c);
    u_axi.expect_build(c.base, c.count);
    u_axi.forbid_reads();
    u_emit.expect_none();
    program_case(c);
    foreach (bad_counts[i]) begin
      reg_write(REG_COUNT, bad_counts[i]);
      start_write(refused);
      if (!refused)
        fail($sformatf("START with COUNT %0d was not refused", bad_counts[i]));
      clocks(300);
      reg_expect(REG_STATUS, 32'h0, "STATUS after refused START");
    end

    // START during the handshake and while busy
    load_case("n1000", 0, BASE_A, c);
    begin_build(c);
    start_write(refused);
    if (!refused)
      fail("second START during the handshake was not refused");
    clocks(1000);
    start_write(refused);
    if (!refused)
      fail("START while BUSY was not refused");
    finish_build(c, pass_cycles);

    // START during core reset is refused in its first access cycle
    load_case("n33", 1, BASE_B, c);
    program_case(c);
    core_reset_begins();
    apb_clocks(4);
    reg_read(REG_STATUS, data);
    if (!data[CORE_RESET] || data[BUSY])
      fail($sformatf("STATUS %h during core reset, expected CORE_RESET only", data));
    u_axi.forbid_reads();
    u_emit.expect_none();
    start_write(refused);
    if (!refused)
      fail("START during core reset was not refused");
    if (u_apb.waits != 0)
      fail("START during core reset took wait states");
    #2000;
    rst_n = 1'b1;
    wait_core_back("long core reset");
    full_build(c, pass_cycles);

    // PREADY is 0 while apb_rst_n is low
    apb_rst_n = 1'b0;
    fork
      u_apb.read(REG_ID_BASE, data, refused);
      begin
        apb_clocks(5);
        #1.0;
        apb_rst_n = 1'b1;
      end
    join
    if (u_apb.waits < 4)
      fail($sformatf("access during apb_rst_n saw only %0d wait states", u_apb.waits));
    if (data !== 32'h0)
      fail($sformatf("ID_BASE reads %h after apb_rst_n", data));

    // ERROR and DONE follow the last build
    build_named("n3", 0, BASE_C, pass_cycles);

    // STATUS read back to back through whole builds
    u_l2.set_timing(u_l2.ORDER_IN_ORDER, 4, 8, 100, 100);
    foreach (tiny_cases[i]) begin
      load_case(tiny_cases[i], i % 2, array_bases[3 - i % 4], c);
      status_stream_build(c);
    end
  endtask

  // The core lowers busy three apb_clk periods after its status toggle, so reads one every second
  // apb_clk cycle must see BUSY with DONE at least once, and BUSY 0 never before DONE.
  task automatic status_stream_build(input case_t c);
    logic [31:0] status;
    logic [31:0] first_done;
    logic refused;
    longint deadline;
    realtime first_done_at;
    int seen;
    int pass_cycles;
    bit done_seen;
    bit both_seen;
    bit idle_early;

    u_axi.expect_build(c.base, c.count);
    u_l2.new_build();
    u_emit.expect_build(c.name, c.count);
    program_case(c);
    u_apb.stream_clear();
    u_apb.stream_addr = REG_STATUS;
    u_apb.stream_on = 1'b1;
    start_write(refused);
    if (refused)
      fail($sformatf("%s: START answered with PSLVERR", c.name));

    seen = 0;
    done_seen = 1'b0;
    both_seen = 1'b0;
    idle_early = 1'b0;
    deadline = cycle + build_limit(c);
    while (u_apb.stream_on && cycle < deadline) begin
      @(posedge apb_clk);
      for (; seen < u_apb.stream_count; seen++) begin
        status = u_apb.stream_data[seen];
        if (seen == 0 && (!status[BUSY] || status[DONE]))
          fail($sformatf("%s: STATUS %h just after START, expected BUSY and not DONE", c.name, status));
        else if (!done_seen && !status[BUSY] && !status[DONE] && !idle_early) begin
          fail($sformatf("%s: STATUS %h at %0.1f ns, read %0d after START, BUSY 0 before DONE", c.name, status,
                         u_apb.stream_from[seen], seen));
          idle_early = 1'b1;
        end
        if (status[DONE] && !done_seen) begin
          done_seen = 1'b1;
          first_done = status;
          first_done_at = u_apb.stream_from[seen];
        end
        if (status[DONE] && status[BUSY])
          both_seen = 1'b1;
        if (status[DONE] && !status[BUSY])
          u_apb.stream_on = 1'b0;
      end
    end
    u_apb.stream_on = 1'b0;
    if (done_seen && !both_seen)
      fail($sformatf("%s: no STATUS read showed BUSY with DONE, the first with DONE read %h at %0.1f ns", c.name,
                     first_done, first_done_at));
    finish_build(c, pass_cycles);
  endtask

  // special values
  task automatic test_special();
    int pass_cycles;
    string names [11] = '{"signed_zero", "huge_extent", "infinities", "random0", "random1", "random2",
                          "random3", "random4", "random5", "random6", "random7"};
    u_l2.set_timing(u_l2.ORDER_INTERLEAVE, 2, 20, 80, 90);
    u_emit.set_ready(u_emit.READY_RANDOM, 80);
    foreach (names[i])
      build_named(names[i], i % 2, i % 3 == 0 ? BASE_B : i % 3 == 1 ? BASE_C : BASE_A, pass_cycles);
  endtask

  // resets at minimum length, alone and together, across the clock crossings
  task automatic test_resets_random();
    int pass_cycles;
    case_t c;
    string names [10] = '{"n3", "n31", "n33", "random0", "random1", "random2", "random5", "random7",
                          "signed_zero", "infinities"};
    logic [39:0] bases [4] = '{BASE_A, BASE_B, BASE_C, BASE_D};
    real delay_ns;
    int step;

    u_l2.set_timing(u_l2.ORDER_INTERLEAVE, 4, 40, 80, 90);

    // Each reset sweeps the START handshake (about 50 ns) in 6 ns steps, which walks
    // through every apb_clk cycle of it at changing clk phases.
    step = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int point = 0; point < 9; point++) begin
        load_case(names[$urandom_range(9)], step % 2, bases[$urandom_range(3)], c);
        reset_in_build(c, kind, 6.0 * point + 0.3 * kind, $sformatf("sweep %0d", step));
        step++;
      end
      build_named(names[$urandom_range(9)], step % 2, bases[$urandom_range(3)], pass_cycles);
    end

    // random points of a build, with random back-pressure
    for (int i = 0; i < 4; i++) begin
      load_case(names[$urandom_range(9)], i % 2, bases[$urandom_range(3)], c);
      u_emit.set_ready(u_emit.READY_RANDOM, i % 2 ? 30 : 100);
      delay_ns = real'($urandom_range(1500, 0)) + 0.1 * i;
      reset_in_build(c, $urandom_range(2), delay_ns, $sformatf("random %0d", i));
      u_emit.set_ready(u_emit.READY_ALWAYS, 100);
      build_named(names[$urandom_range(9)], (i + 1) % 2, bases[$urandom_range(3)], pass_cycles);
    end
  endtask

  // Starts a build of c, applies one reset kind after delay_ns and checks the outcome.
  // A core reset cuts a running build, but one that has not read yet may still run once.
  task automatic reset_in_build(input case_t c, input int kind, input real delay_ns, input string label);
    string reset_name [3] = '{"rst_n", "apb_rst_n", "both resets"};
    logic refused;
    bit started;
    string what;
    u_axi.expect_build(c.base, c.count);
    u_l2.new_build();
    u_emit.expect_build(c.name, c.count, 1'b1);
    program_case(c);
    start_write(refused);
    if (refused)
      fail($sformatf("%s: START refused", label));
    #(delay_ns);
    what = $sformatf("%s: %s, %s after %0.1f ns", label, reset_name[kind], c.name, delay_ns);
    case (kind)
      0: core_reset();
      1: apb_reset();
      default: both_resets();
    endcase
    started = u_axi.reads_started != 0;
    if (kind == 0 && started)
      u_axi.forbid_reads();
    if (kind == 0 && !started)
      u_emit.expect_build(c.name, c.count, 1'b1);
    if (kind == 2)
      u_emit.expect_none();
    wait_core_back(what);
    if (u_axi.reads_started != 0 && kind != 2 && (kind == 1 || !started) && !u_emit.complete)
      fail($sformatf("%s: build started and did not finish", what));
    $display("%s: %0d reads, %0d output beats", what, u_axi.reads_started, u_emit.beats);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "keys63":        test_keys63();
      "counts":        test_counts();
      "backpressure":  test_backpressure();
      "axi":           test_axi();
      "errors":        test_errors();
      "core_reset":    test_core_reset();
      "apb_reset":     test_apb_reset();
      "apb":           test_apb();
      "special":       test_special();
      "resets_random": test_resets_random();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL %s: watchdog after %0.1f us", test_name, limit_us);
    $finish;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d clk %0.4f ns", test_name, seed, clk_period_ns);
    power_on();
    run_test(test_name);
    clocks(50);
    $display("%s: %0d failures, %0d APB accesses, %0d drains judged against the idle-cycle figures, %0.1f us",
             test_name, total_fails(), u_apb.accesses, u_emit.drains_judged, $realtime / 1000.0);
    if (total_fails() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", test_name, total_fails());
    $finish;
  end

endmodule
