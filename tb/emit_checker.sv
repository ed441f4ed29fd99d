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
  localparam int SLICE_ENTRIES = 1024;
  localparam int SLICE_BEATS = SLICE_ENTRIES / 2;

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

  // idle cycles of the drain: from the first beat to the last, with each gap's length and the beats before it
  bit ready_dropped = 0;
  int drain_idle = 0;
  int idle_run = 0;
  int longest_gap = 0;
  int gap_length [$];
  int gap_after [$];
  bit drain_judged = 0;
  int drains_judged = 0;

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
    ready_dropped = 1'b0;
    drain_idle = 0;
    idle_run = 0;
    longest_gap = 0;
    gap_length.delete();
    gap_after.delete();
    drain_judged = 1'b0;
  endfunction

  // The idle-cycle figures of the interface's output stream, for a drain with emit_ready at 1 from the build's
  // expectation to its last beat. Slice s holds min(1024, max(0, N - 1024 s)) entries (specification, Positions
  // and halves), so the last slice in use holds N - 1024 * floor((N - 1) / 1024).
  function automatic void judge_drain();
    int last_share;
    string gaps;
    last_share = expected_count - SLICE_ENTRIES * ((expected_count - 1) / SLICE_ENTRIES);
    gaps = "";
    foreach (gap_length[g])
      if (g < 8)
        gaps = {gaps, $sformatf(" %0d after beat %0d", gap_length[g], gap_after[g])};
    if (gap_length.size() > 8)
      gaps = {gaps, $sformatf(" and %0d more", gap_length.size() - 8)};
    if (drain_idle > 29)
      fail($sformatf("%s: %0d idle cycles in the drain, more than 29 (gaps:%s)", expected_name, drain_idle, gaps));
    if (longest_gap > 8)
      fail($sformatf("%s: %0d idle cycles in a row in the drain, more than 8 (gaps:%s)", expected_name, longest_gap, gaps));
    if (longest_gap > 6 && last_share >= 34)
      fail($sformatf("%s: a gap of %0d idle cycles with %0d entries in the last slice in use (gaps:%s)",
                     expected_name, longest_gap, last_share, gaps));
    // A 4,096-entry build: 27 idle cycles, 3 after its first 6 beats and 6 within the last 8 beats of each
    // slice's 512, and no other gap.
    if (expected_count == MAX_ENTRIES) begin
      bit as_stated;
      as_stated = drain_idle == 27 && gap_length.size() == 5;
      if (as_stated)
        as_stated = gap_length[0] == 3 && gap_after[0] == 6;
      for (int s = 1; s <= 4 && as_stated; s++)
        as_stated = gap_length[s] == 6 && gap_after[s] >= s * SLICE_BEATS - 8 && gap_after[s] < s * SLICE_BEATS;
      if (!as_stated)
        fail($sformatf("%s: %0d idle cycles in the drain, expected 27: 3 after beat 6 and 6 within the last 8 beats of each slice (gaps:%s)",
                       expected_name, drain_idle, gaps));
    end
    drain_judged = 1'b1;
    drains_judged++;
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
      if (!ready_dropped)
        judge_drain();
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

      // idle cycles between the first and the last beat
      if (active && rst_n) begin
        if (!emit_ready)
          ready_dropped = 1'b1;
        if (first_beat_cycle >= 0 && !emit_valid) begin
          drain_idle++;
          idle_run++;
          if (idle_run > longest_gap)
            longest_gap = idle_run;
        end else if (idle_run > 0) begin
          gap_length.push_back(idle_run);
          gap_after.push_back(beats);
          idle_run = 0;
        end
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
