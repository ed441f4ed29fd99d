`timescale 1ns/1ps

// AXI4 read rules and the engine's burst plan, seen at the L2 port
module axi_read_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         apb_rst_n,
  input logic         arvalid,
  input logic         arready,
  input logic [3:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic         rvalid,
  input logic         rready,
  input logic [3:0]   rid,
  input logic [1:0]   rresp,
  input logic         rlast
);

  localparam int MAX_REPORTS = 12;
  // cycles from an error beat to the last read that may still be on its way
  localparam int ERROR_STOP_CYCLES = 4;

  bit checks_on = 0;
  int fails = 0;

  // plan of the current build
  bit          reads_allowed = 0;
  logic [39:0] plan_base;
  int          plan_beats = 0;
  int          plan_read = 0;
  logic [39:0] plan_addr;
  int          plan_left = 0;

  // what was seen
  int     bursts_accepted = 0;
  int     reads_started = 0;
  longint first_ar_cycle = -1;
  longint keys_first_ar_cycle = -1;
  longint error_cycle = -1;
  int     beats_outstanding = 0;
  longint forbid_cycle = 0;

  // per-ID tracking
  bit  id_busy [16];
  int  id_left [16];

  // previous cycle
  bit          pending_q = 0;
  logic [3:0]  arid_q;
  logic [39:0] araddr_q;
  logic [7:0]  arlen_q;
  logic [2:0]  arsize_q;
  logic [1:0]  arburst_q;
  int          core_low = 0;
  int          both_low_cycles = 0;
  bit          both_low_q = 0;
  longint      cycle = 0;

  function automatic void fail(string text);
    fails++;
    if (fails <= MAX_REPORTS)
      $display("BENCH FAIL axi @%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_build(logic [39:0] base, int count);
    plan_base = base;
    plan_beats = (count + 1) / 2;
    plan_read = 0;
    plan_addr = base;
    plan_left = plan_beats;
    reads_allowed = 1'b1;
    bursts_accepted = 0;
    reads_started = 0;
    first_ar_cycle = -1;
    keys_first_ar_cycle = -1;
    error_cycle = -1;
  endfunction

  // After a core reset no read may start until the next START.
  function automatic void forbid_reads();
    reads_allowed = 1'b0;
    forbid_cycle = cycle;
  endfunction

  function automatic void clear_tracking();
    for (int i = 0; i < 16; i++) begin
      id_busy[i] = 1'b0;
      id_left[i] = 0;
    end
    beats_outstanding = 0;
    pending_q = 1'b0;
  endfunction

  initial clear_tracking();

  function automatic int planned_len(logic [39:0] addr, int left);
    int to_boundary;
    int len;
    to_boundary = (4096 - int'(addr[11:0])) / 32;
    len = 16;
    if (left < len)
      len = left;
    if (to_boundary < len)
      len = to_boundary;
    return len - 1;
  endfunction

  function automatic void check_burst();
    int expected_len;
    longint first;
    longint last;
    if (arsize != 3'b101)
      fail($sformatf("ARSIZE %0d, not 32 bytes", arsize));
    if (arburst != 2'b01)
      fail($sformatf("ARBURST %0d, not INCR", arburst));
    if (araddr[4:0] != 0)
      fail($sformatf("ARADDR %h not 32-byte aligned", araddr));
    if (int'(araddr[11:0]) + (int'(arlen) + 1) * 32 > 4096)
      fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", araddr, arlen + 1));
    if (arid > 7)
      fail($sformatf("ARID %0d outside 0..7", arid));
    if (id_busy[arid])
      fail($sformatf("ARID %0d reused with %0d beats still outstanding", arid, id_left[arid]));
    first = longint'(araddr);
    last = first + (longint'(arlen) + 1) * 32;
    if (plan_beats > 0 && (first < longint'(plan_base) || last > longint'(plan_base) + longint'(plan_beats) * 32))
      fail($sformatf("burst at %h of %0d beats reads outside the array at %h of %0d beats",
                     araddr, arlen + 1, plan_base, plan_beats));

    // bursts of one read go in address order with the stated length
    if (plan_read >= 2) begin
      fail($sformatf("burst at %h after both reads of the build", araddr));
    end else begin
      expected_len = planned_len(plan_addr, plan_left);
      if (araddr != plan_addr || int'(arlen) != expected_len)
        fail($sformatf("read %0d: burst at %h ARLEN %0d, expected %h ARLEN %0d",
                       plan_read, araddr, arlen, plan_addr, expected_len));
      if (plan_left == plan_beats && plan_read == 1)
        keys_first_ar_cycle = cycle;
      plan_addr = araddr + (40'(arlen) + 1) * 32;
      plan_left -= int'(arlen) + 1;
      if (plan_left <= 0) begin
        plan_read++;
        plan_addr = plan_base;
        plan_left = plan_beats;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit new_request;
    bit both_low;

    cycle++;
    both_low = !rst_n && !apb_rst_n;
    core_low = rst_n ? 0 : core_low + 1;
    both_low_cycles = both_low ? both_low_cycles + 1 : 0;

    // An overlap of four clk cycles counts as both resets, so from then on the port must be idle.
    if (checks_on && both_low_cycles >= 4 && (arvalid || rready))
      fail($sformatf("ARVALID %0d, RREADY %0d in clk cycle %0d of both resets", arvalid, rready, both_low_cycles));

    if (both_low) begin
      clear_tracking();
    end else if (checks_on) begin

      // a request, once shown, stays until taken
      if (pending_q && !both_low_q) begin
        if (!arvalid)
          fail($sformatf("ARVALID withdrawn before ARREADY (ARADDR %h)", araddr_q));
        else if (arid != arid_q || araddr != araddr_q || arlen != arlen_q || arsize != arsize_q || arburst != arburst_q)
          fail($sformatf("AR fields changed while waiting: %h/%0d -> %h/%0d", araddr_q, arlen_q, araddr, arlen));
      end

      new_request = arvalid && !pending_q;
      if (new_request) begin
        reads_started++;
        if (first_ar_cycle < 0)
          first_ar_cycle = cycle;
        if (core_low >= 2)
          fail($sformatf("new read at %h %0d cycles into rst_n", araddr, core_low));
        else if (!reads_allowed && cycle > forbid_cycle + 1)
          fail($sformatf("read at %h with no build started", araddr));
        else if (error_cycle >= 0 && cycle > error_cycle + ERROR_STOP_CYCLES)
          fail($sformatf("read at %h issued %0d cycles after an error response", araddr, cycle - error_cycle));
      end

      if (arvalid && arready) begin
        check_burst();
        id_busy[arid] = 1'b1;
        id_left[arid] = int'(arlen) + 1;
        beats_outstanding += int'(arlen) + 1;
        bursts_accepted++;
      end

      if (rvalid && rready) begin
        if (!id_busy[rid]) begin
          fail($sformatf("R beat on idle ID %0d", rid));
        end else begin
          id_left[rid]--;
          beats_outstanding--;
          if ((id_left[rid] == 0) != rlast)
            fail($sformatf("RLAST %0d with %0d beats left on ID %0d", rlast, id_left[rid], rid));
          if (id_left[rid] == 0)
            id_busy[rid] = 1'b0;
        end
        if (rresp != 2'b00 && error_cycle < 0)
          error_cycle = cycle;
      end
    end

    pending_q = arvalid && !arready && !both_low;
    arid_q = arid;
    araddr_q = araddr;
    arlen_q = arlen;
    arsize_q = arsize;
    arburst_q = arburst;
    both_low_q = both_low;
  end

endmodule
