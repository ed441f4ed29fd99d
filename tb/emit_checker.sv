`timescale 1ns/1ps

// Sorted output sink with back-pressure patterns
module emit_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         emit_valid,
  output logic         emit_ready,
  input  logic [255:0] emit_data,
  input  logic         emit_last
);

  localparam int MAX_REPORTS = 12;
  localparam int MAX_ENTRIES = 4096;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PERIODIC = 2;

  bit checks_on = 0;
  int fails = 0;

  // back-pressure
  int ready_mode = READY_ALWAYS;
  int ready_pct = 100;
  int ready_period = 4;
  int ready_on = 1;
  int hold_at_beat = -1;
  int hold_cycles = 0;
  int hold_left = 0;

  // expected build
  logic [95:0] expected [0:MAX_ENTRIES-1];
  string expected_name = "";
  int    expected_count = 0;
  bit    active = 0;
  bit    optional_build = 0;

  // progress
  int     beats = 0;
  int     entries = 0;
  bit     complete = 0;
  bit     aborted = 0;
  int     mismatches = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  realtime last_beat_at = 0;
  longint cycle = 0;

  // previous cycle
  bit           held_q = 0;
  logic [255:0] data_q;
  logic         last_q;
  int           core_low = 0;

  function automatic void fail(string text);
    fails++;
    if (fails <= MAX_REPORTS)
      $display("BENCH FAIL emit @%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void start_progress();
    beats = 0;
    entries = 0;
    complete = 1'b0;
    aborted = 1'b0;
    mismatches = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
  endfunction

  function automatic void expect_build(string name, int count, bit optional_output = 1'b0);
    for (int i = 0; i < MAX_ENTRIES; i++)
      expected[i] = 'x;
    $readmemh($sformatf("tests/cases/%s.sorted.hex", name), expected, 0, count - 1);
    expect_written(name, count, optional_output);
  endfunction

  // expected entries already written by the testbench
  function automatic void expect_written(string name, int count, bit optional_output = 1'b0);
    expected_name = name;
    expected_count = count;
    optional_build = optional_output;
    active = 1'b1;
    start_progress();
  endfunction

  function automatic void expect_none();
    expected_name = "";
    expected_count = 0;
    active = 1'b0;
    start_progress();
  endfunction

  function automatic void set_ready(int mode, int pct, int period = 4, int on = 1);
    ready_mode = mode;
    ready_pct = pct;
    ready_period = period;
    ready_on = on;
  endfunction

  function automatic void hold_ready(int at_beat, int cycles);
    hold_at_beat = at_beat;
    hold_cycles = cycles;
  endfunction

  function automatic bit next_ready();
    if (hold_left > 0) begin
      hold_left--;
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM:   return $urandom_range(99) < ready_pct;
      READY_PERIODIC: return (cycle % ready_period) < ready_on;
      default:        return 1'b1;
    endcase
  endfunction

  function automatic void check_lane(int lane, logic [127:0] bits, bit first);
    logic [95:0] want;
    want = expected[entries];
    if (bits[97] != first)
      fail($sformatf("%s beat %0d lane %0d: first-beat flag %0d", expected_name, beats, lane, bits[97]));
    if (bits[127:98] != 0)
      fail($sformatf("%s beat %0d lane %0d: reserved bits %h", expected_name, beats, lane, bits[127:98]));
    if (bits[63:0] !== want[95:32] || bits[95:64] !== want[31:0]) begin
      mismatches++;
      fails++;
      if (mismatches <= 4 && fails <= MAX_REPORTS)
        $display("BENCH FAIL emit @%0.3f ns: %s entry %0d: key %h id %h, expected key %h id %h",
                 $realtime, expected_name, entries, bits[63:0], bits[95:64], want[95:32], want[31:0]);
    end
    entries++;
  endfunction

  function automatic void take_beat();
    bit first;
    bit lane1_valid;
    bit last_expected;
    if (!active) begin
      fail($sformatf("output beat %h with no build expected", emit_data[127:0]));
      return;
    end
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    last_beat_at = $realtime;
    first = beats == 0;
    lane1_valid = entries + 1 < expected_count;
    last_expected = entries + 2 >= expected_count;
    if (!emit_data[96])
      fail($sformatf("%s beat %0d: lane 0 not valid", expected_name, beats));
    check_lane(0, emit_data[127:0], first);
    if (emit_data[224] != lane1_valid)
      fail($sformatf("%s beat %0d: lane 1 valid flag %0d, expected %0d", expected_name, beats, emit_data[224], lane1_valid));
    if (lane1_valid)
      check_lane(1, emit_data[255:128], first);
    if (emit_last != last_expected)
      fail($sformatf("%s beat %0d: emit_last %0d, expected %0d", expected_name, beats, emit_last, last_expected));
    beats++;
    if (hold_at_beat >= 0 && beats == hold_at_beat) begin
      hold_left = hold_cycles;
      hold_at_beat = -1;
    end
    if (emit_last || last_expected) begin
      complete = 1'b1;
      active = 1'b0;
    end
  endfunction

  initial emit_ready = 1'b1;

  always @(posedge clk) begin
    cycle++;
    core_low = rst_n ? 0 : core_low + 1;

    if (checks_on) begin

      // A core reset ends the stream, and the partial build is dropped.
      if (!rst_n && active) begin
        aborted = 1'b1;
        active = 1'b0;
      end

      if (core_low >= 2 && emit_valid)
        fail($sformatf("emit_valid high %0d cycles into rst_n", core_low));

      if (held_q && rst_n) begin
        if (!emit_valid)
          fail("emit_valid dropped before emit_ready");
        else if (emit_data != data_q || emit_last != last_q)
          fail("emit_data or emit_last changed while waiting for emit_ready");
      end

      if (emit_valid && emit_ready && rst_n)
        take_beat();
    end

    held_q = emit_valid && !emit_ready && rst_n;
    data_q = emit_data;
    last_q = emit_last;
    emit_ready <= next_ready();
  end

endmodule
