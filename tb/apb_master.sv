`timescale 1ns/1ps

// APB3 master with zero-wait and reset checks
module apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [7:0]  paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int MAX_REPORTS = 12;
  localparam int MAX_WAITS = 40;
  // apb_clk edges after apb_rst_n rises before PREADY must be 1 again
  localparam int RELEASE_EDGES = 4;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_SETUP = 1;
  localparam int PHASE_ACCESS = 2;

  bit checks_on = 0;
  int fails = 0;

  int high_edges = 0;
  int low_edges = 0;
  int waits = 0;
  int accesses = 0;

  // request from the testbench
  bit          request = 1'b0;
  bit          done = 1'b0;
  bit          request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic [31:0] reply_data;
  logic        reply_slverr;
  realtime     reply_from;
  int          phase = PHASE_IDLE;

  // Back-to-back reads of one address, one every second apb_clk cycle. Each
  // read's value and the edge that began its last access cycle are kept.
  bit          stream_on = 1'b0;
  logic [7:0]  stream_addr = '0;
  int          stream_count = 0;
  logic [31:0] stream_data [$];
  realtime     stream_from [$];
  bit          streaming = 1'b0;
  realtime     last_cycle_at;

  function automatic void fail(string text);
    fails++;
    if (fails <= MAX_REPORTS)
      $display("BENCH FAIL apb @%0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // A new setup phase right after an access, as APB3 allows.
  function automatic void start_stream_read();
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= stream_addr;
    streaming = 1'b1;
    phase = PHASE_SETUP;
  endfunction

  function automatic void stream_clear();
    stream_data.delete();
    stream_from.delete();
    stream_count = 0;
  endfunction

  // The bus is driven like a register, so PREADY and PRDATA are taken as they
  // stood before the edge.
  always @(posedge apb_clk) begin
    if (checks_on && low_edges >= 2 && pready)
      fail("PREADY high while apb_rst_n is low");

    case (phase)
      PHASE_SETUP: begin
        penable <= 1'b1;
        waits = 0;
        last_cycle_at = $realtime;
        phase = PHASE_ACCESS;
      end
      PHASE_ACCESS: begin
        if (pready || waits >= MAX_WAITS) begin
          if (!pready)
            fail($sformatf("PREADY stuck low on %s of %h", pwrite ? "write" : "read", paddr));
          accesses++;
          if (streaming) begin
            stream_data.push_back(prdata);
            stream_from.push_back(last_cycle_at);
            stream_count++;
          end else begin
            reply_data = prdata;
            reply_slverr = pslverr;
            reply_from = last_cycle_at;
            request = 1'b0;
            done = 1'b1;
          end
          if (stream_on && !(request && !done)) begin
            start_stream_read();
          end else begin
            psel <= 1'b0;
            penable <= 1'b0;
            phase = PHASE_IDLE;
          end
        end else begin
          if (checks_on && high_edges > RELEASE_EDGES + 1 && waits == 0)
            fail($sformatf("wait state on %s of %h out of reset", pwrite ? "write" : "read", paddr));
          waits++;
          last_cycle_at = $realtime;
        end
      end
      default: begin
        if (request && !done) begin
          psel <= 1'b1;
          penable <= 1'b0;
          pwrite <= request_write;
          paddr <= request_addr;
          pwdata <= request_wdata;
          streaming = 1'b0;
          phase = PHASE_SETUP;
        end else if (stream_on) begin
          start_stream_read();
        end
      end
    endcase

    high_edges = apb_rst_n ? high_edges + 1 : 0;
    low_edges = apb_rst_n ? 0 : low_edges + 1;
  end

  // One transfer, from the next apb_clk edge on.
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic slverr);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    done = 1'b0;
    request = 1'b1;
    wait (done);
    rdata = reply_data;
    slverr = reply_slverr;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data, output logic slverr);
    logic [31:0] unused;
    access(1'b1, addr, data, unused, slverr);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data, output logic slverr);
    access(1'b0, addr, 32'h0, data, slverr);
  endtask

endmodule
