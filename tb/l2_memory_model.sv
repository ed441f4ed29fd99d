`timescale 1ns/1ps

// L2 read slave answering from up to two case images
module l2_memory_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int REGIONS = 2;
  localparam int REGION_BEATS = 2048;
  localparam int SLOTS = 16;

  localparam int ORDER_IN_ORDER = 0;
  localparam int ORDER_SHUFFLE = 1;
  localparam int ORDER_INTERLEAVE = 2;
  localparam int ORDER_YOUNGEST = 3;

  // settings, changed by the testbench between builds
  int order_mode = ORDER_IN_ORDER;
  int latency_min = 2;
  int latency_max = 2;
  int ar_ready_pct = 100;
  int r_valid_pct = 100;
  int ar_stall = 0;
  int inject_at = -1;
  logic [1:0] inject_resp = 2'b10;

  int fails = 0;

  // images
  logic [255:0] image [0:REGIONS*REGION_BEATS-1];
  logic [39:0]  region_base [REGIONS];
  int           region_beats [REGIONS];

  // accepted bursts
  bit          slot_used [SLOTS];
  logic [3:0]  slot_id [SLOTS];
  logic [39:0] slot_addr [SLOTS];
  int          slot_len [SLOTS];
  int          slot_beat [SLOTS];
  longint      slot_ready_at [SLOTS];
  longint      slot_order [SLOTS];

  longint cycle = 0;
  longint order_count = 0;
  int current = -1;
  int serving = -1;
  int ar_waited = 0;
  bit rvalid_q = 0;

  // figures for the testbench
  int bursts_open = 0;
  int beats_returned = 0;
  int beats_errored = 0;
  longint last_beat_cycle = 0;
  longint error_beat_cycle = -1;
  int     mark_beats = -1;
  longint mark_cycle = -1;

  function automatic void load_region(int region, string name, logic [39:0] base, int count);
    place_region(region, base, count);
    $readmemh($sformatf("tests/cases/%s.beats.hex", name), image, region * REGION_BEATS,
              region * REGION_BEATS + region_beats[region] - 1);
  endfunction

  // Clears a region for an image that the testbench writes beat by beat.
  function automatic void place_region(int region, logic [39:0] base, int count);
    region_base[region] = base;
    region_beats[region] = (count + 1) / 2;
    // an older image under the new one is dropped
    for (int r = 0; r < REGIONS; r++)
      if (r != region && base < region_base[r] + 40'(region_beats[r]) * 40'd32
          && region_base[r] < base + 40'(region_beats[region]) * 40'd32)
        region_beats[r] = 0;
    for (int i = 0; i < REGION_BEATS; i++)
      image[region * REGION_BEATS + i] = '0;
  endfunction

  // Images that are not loaded must answer DECERR, so both start empty.
  initial begin
    for (int r = 0; r < REGIONS; r++) begin
      region_base[r] = '0;
      region_beats[r] = 0;
    end
  end

  // error response at one beat of the next builds, counted from the build's first beat
  function automatic void inject(int error_beat, logic [1:0] error_resp);
    inject_at = error_beat;
    inject_resp = error_resp;
  endfunction

  function automatic void new_build();
    beats_returned = 0;
    beats_errored = 0;
    error_beat_cycle = -1;
    mark_cycle = -1;
  endfunction

  // records the cycle at which a given number of beats has been returned
  function automatic void mark(int beats);
    mark_beats = beats;
  endfunction

  function automatic void set_timing(int order, int lat_min, int lat_max, int ar_pct, int r_pct);
    order_mode = order;
    latency_min = lat_min;
    latency_max = lat_max;
    ar_ready_pct = ar_pct;
    r_valid_pct = r_pct;
  endfunction

  function automatic bit percent(int pct);
    if (pct >= 100)
      return 1'b1;
    return $urandom_range(99) < pct;
  endfunction

  function automatic int free_slot();
    for (int s = 0; s < SLOTS; s++)
      if (!slot_used[s])
        return s;
    return -1;
  endfunction

  // AXI keeps one ID's bursts in order, so only the oldest of an ID may answer.
  function automatic bit eligible(int s);
    if (!slot_used[s] || slot_ready_at[s] > cycle)
      return 1'b0;
    for (int o = 0; o < SLOTS; o++)
      if (o != s && slot_used[o] && slot_id[o] == slot_id[s] && slot_order[o] < slot_order[s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int pick_slot();
    int choice;
    int candidates;
    choice = -1;
    candidates = 0;
    if (order_mode != ORDER_INTERLEAVE && current >= 0 && slot_used[current])
      return current;
    for (int s = 0; s < SLOTS; s++) begin
      if (!eligible(s))
        continue;
      candidates++;
      case (order_mode)
        ORDER_IN_ORDER:
          if (choice < 0 || slot_order[s] < slot_order[choice])
            choice = s;
        ORDER_YOUNGEST:
          if (choice < 0 || slot_order[s] > slot_order[choice])
            choice = s;
        default:
          if ($urandom_range(candidates - 1) == 0)
            choice = s;
      endcase
    end
    // in order means the oldest burst overall, not the oldest one that is ready
    if (order_mode == ORDER_IN_ORDER && choice >= 0)
      for (int s = 0; s < SLOTS; s++)
        if (slot_used[s] && slot_order[s] < slot_order[choice])
          return -1;
    return choice;
  endfunction

  function automatic void flush();
    for (int s = 0; s < SLOTS; s++)
      slot_used[s] = 1'b0;
    current = -1;
    serving = -1;
    bursts_open = 0;
    ar_waited = 0;
    rvalid_q = 1'b0;
  endfunction

  function automatic bit quiet();
    return bursts_open == 0 && !arvalid;
  endfunction

  initial begin
    flush();
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  always @(posedge clk) begin
    int slot;
    logic [39:0] addr;
    logic [255:0] data;
    logic [1:0] resp;
    bit found;

    cycle++;

    // Both resets together are taken as a reset of the L2 port too.
    if (!rst_n && !apb_rst_n) begin
      flush();
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin

      // address handshake
      if (arvalid && arready) begin
        slot = free_slot();
        slot_used[slot] = 1'b1;
        slot_id[slot] = arid;
        slot_addr[slot] = araddr;
        slot_len[slot] = arlen;
        slot_beat[slot] = 0;
        slot_ready_at[slot] = cycle + $urandom_range(latency_max, latency_min);
        slot_order[slot] = order_count++;
        bursts_open++;
        ar_waited = 0;
      end else if (arvalid) begin
        ar_waited++;
      end else begin
        ar_waited = 0;
      end

      // data handshake
      if (rvalid_q && rready) begin
        rvalid_q = 1'b0;
        beats_returned++;
        last_beat_cycle = cycle;
        if (beats_returned == mark_beats)
          mark_cycle = cycle;
        slot_beat[serving]++;
        if (slot_beat[serving] > slot_len[serving]) begin
          slot_used[serving] = 1'b0;
          bursts_open--;
          if (current == serving)
            current = -1;
        end
      end

      // next beat
      if (!rvalid_q && percent(r_valid_pct)) begin
        slot = pick_slot();
        if (slot >= 0) begin
          current = slot;
          serving = slot;
          addr = slot_addr[slot] + 40'(slot_beat[slot]) * 40'd32;
          found = 1'b0;
          data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          resp = 2'b11;
          for (int r = 0; r < REGIONS; r++)
            if (!found && addr >= region_base[r] && addr < region_base[r] + 40'(region_beats[r]) * 40'd32) begin
              found = 1'b1;
              data = image[r * REGION_BEATS + int'((addr - region_base[r]) >> 5)];
              resp = 2'b00;
            end
          if (beats_returned == inject_at) begin
            data = ~data;
            resp = inject_resp;
          end
          if (resp != 2'b00) begin
            beats_errored++;
            if (error_beat_cycle < 0)
              error_beat_cycle = cycle;
          end
          rvalid_q = 1'b1;
          rvalid <= 1'b1;
          rdata <= data;
          rid <= slot_id[slot];
          rresp <= resp;
          rlast <= slot_beat[slot] == slot_len[slot];
        end else begin
          rvalid <= 1'b0;
        end
      end else if (!rvalid_q) begin
        rvalid <= 1'b0;
      end

      arready <= free_slot() >= 0 && ar_waited >= ar_stall && percent(ar_ready_pct);
    end
  end

endmodule
