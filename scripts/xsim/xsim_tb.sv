`timescale 1ns/1ps

// Four-state reset check of bvh_sort in Icarus Verilog
module xsim_tb;

  localparam int COUNT = 7;
  localparam logic [39:0] BASE = 40'h12_3456_7F80;
  localparam int CHECK_CYCLES = 3000;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #0.46875 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  logic         l2_arvalid;
  logic         l2_arready = 1'b0;
  logic [3:0]   l2_arid;
  logic [39:0]  l2_araddr;
  logic [7:0]   l2_arlen;
  logic [2:0]   l2_arsize;
  logic [1:0]   l2_arburst;
  logic         l2_rvalid = 1'b0;
  logic         l2_rready;
  logic [255:0] l2_rdata = '0;
  logic [3:0]   l2_rid = '0;
  logic [1:0]   l2_rresp = '0;
  logic         l2_rlast = 1'b0;
  logic         emit_valid;
  logic         emit_ready = 1'b1;
  logic [255:0] emit_data;
  logic         emit_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:0]   apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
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

  int unknowns = 0;
  int failures = 0;
  bit checking = 1'b0;
  int checked_cycles = 0;

  task automatic report_unknown(input string what);
    unknowns++;
    if (unknowns <= 20)
      $display("XSIM unknown %s at %0.3f ns", what, $realtime);
  endtask

  // Outputs are sampled on the falling edge of their own clock, away from the edges that move them.
  // A reduction XOR stands in for $isunknown, which misreads concatenations in Icarus 13.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if (^l2_arvalid === 1'bx)
        report_unknown($sformatf("l2_arvalid %b", l2_arvalid));
      if (^l2_rready === 1'bx)
        report_unknown($sformatf("l2_rready %b", l2_rready));
      if (^emit_valid === 1'bx)
        report_unknown($sformatf("emit_valid %b", emit_valid));
      if (l2_arvalid === 1'b1 && (^{l2_arid, l2_araddr, l2_arlen, l2_arsize, l2_arburst} === 1'bx))
        report_unknown($sformatf("address fields %h %h %h %h %h", l2_arid, l2_araddr, l2_arlen, l2_arsize, l2_arburst));
      if (emit_valid === 1'b1 && (^{emit_last, emit_data[97:96], emit_data[225:224]} === 1'bx))
        report_unknown($sformatf("emit_last %b or lane flags %b %b", emit_last, emit_data[97:96], emit_data[225:224]));
    end
  end

  always @(negedge apb_clk) begin
    if (checking && (^{apb_pready, apb_pslverr} === 1'bx))
      report_unknown($sformatf("apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));
  end

  // L2 slave, one burst at a time, beats in order
  function automatic logic [31:0] coordinate(input int index, input int axis);
    logic [31:0] values [8];
    values = '{32'h0000_0000, 32'h3F80_0000, 32'h4000_0000, 32'h4040_0000,
               32'h4080_0000, 32'h3F00_0000, 32'hBF80_0000, 32'hC000_0000};
    return values[(index * (axis + 3) + axis) % 8];
  endfunction

  function automatic logic [127:0] centroid(input int index);
    return {32'h0, coordinate(index, 2), coordinate(index, 1), coordinate(index, 0)};
  endfunction

  logic [3:0]  burst_id [$];
  logic [39:0] burst_addr [$];
  int          burst_len [$];
  int          beat = 0;
  int          beats_sent = 0;

  always @(posedge clk) begin
    int index;
    if (!rst_n && !apb_rst_n) begin
      burst_id.delete();
      burst_addr.delete();
      burst_len.delete();
      beat = 0;
      l2_arready <= 1'b0;
      l2_rvalid <= 1'b0;
    end else begin
      if (l2_arvalid === 1'b1 && l2_arready) begin
        burst_id.push_back(l2_arid);
        burst_addr.push_back(l2_araddr);
        burst_len.push_back(l2_arlen);
      end
      if (l2_rvalid && l2_rready === 1'b1) begin
        beats_sent++;
        if (beat == burst_len[0]) begin
          void'(burst_id.pop_front());
          void'(burst_addr.pop_front());
          void'(burst_len.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
      l2_arready <= 1'b1;
      if (burst_id.size() > 0) begin
        index = 2 * int'((burst_addr[0] + 40'(beat) * 40'd32 - BASE) >> 5);
        l2_rvalid <= 1'b1;
        l2_rid <= burst_id[0];
        l2_rdata <= {centroid(index + 1), centroid(index)};
        l2_rlast <= beat == burst_len[0];
      end else begin
        l2_rvalid <= 1'b0;
      end
    end
  end

  // output sink
  int entries = 0;
  bit last_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && emit_valid === 1'b1 && emit_ready) begin
      entries += (emit_data[96] === 1'b1) + (emit_data[224] === 1'b1);
      if (emit_last === 1'b1)
        last_seen = 1'b1;
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic slverr;
    apb_access(1'b1, addr, wdata, unused, slverr);
    if (slverr !== 1'b0) begin
      failures++;
      $display("XSIM PSLVERR %b on write of %h to %h", slverr, wdata, addr);
    end
  endtask

  // sequence
  initial begin
    logic [31:0] status;
    logic slverr;
    int waited;

    // both resets, applied together and released together
    #200;
    if (l2_arvalid !== 1'b0 || l2_rready !== 1'b0 || emit_valid !== 1'b0 || apb_pready !== 1'b0) begin
      failures++;
      $display("XSIM outputs during both resets: l2_arvalid %b l2_rready %b emit_valid %b apb_pready %b",
               l2_arvalid, l2_rready, emit_valid, apb_pready);
    end
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;

    repeat (8) @(posedge apb_clk);
    apb_write(8'h08, BASE[31:0]);
    apb_write(8'h0C, {24'h0, BASE[39:32]});
    apb_write(8'h10, COUNT);
    apb_write(8'h14, 32'h0000_1000);
    apb_write(8'h18, 32'h0);
    apb_write(8'h00, 32'h1);

    waited = 0;
    status = 32'h1;
    while (status[0] !== 1'b0 && waited < 400) begin
      apb_access(1'b0, 8'h04, 32'h0, status, slverr);
      waited++;
    end

    while (checked_cycles < CHECK_CYCLES)
      @(posedge clk);
    checking = 1'b0;

    if (status !== 32'h2 || !last_seen || entries != COUNT) begin
      failures++;
      $display("XSIM build did not finish: STATUS %h, %0d of %0d entries, emit_last %0d", status, entries, COUNT,
               last_seen);
    end
    $display("XSIM %0d clk cycles checked, %0d L2 beats, %0d entries out, STATUS %h, %0d unknowns", checked_cycles,
             beats_sent, entries, status, unknowns);
    if (unknowns == 0 && failures == 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("XSIM FAIL: time limit");
    $finish;
  end

endmodule
