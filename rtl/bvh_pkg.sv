package bvh_pkg;

  // radix digit
  parameter int DIGIT_BITS = 6;
  parameter int BINS = 1 << DIGIT_BITS;
  parameter int HIST_PER_CYCLE = BINS / 8;

  // engine size
  parameter int SLICES = 4;
  parameter int BANKS = 8;
  parameter int LANES = 2;
  parameter int MAX_COUNT = 4096;
  parameter int POS_BITS = 12;
  parameter int LOCAL_POS_BITS = 10;
  parameter int ROW_BITS = 7;
  parameter int COUNT_BITS = 11;
  parameter int OFFSET_BITS = 12;

  // entries
  parameter int KEY_BITS = 64;
  parameter int ID_BITS = 32;
  parameter int ENTRY_BITS = KEY_BITS + ID_BITS;

  // slice buffering
  parameter int QUEUE_SLOTS = 32;
  parameter int WQ_DEPTH = 8;

  // key path
  parameter int QUANT_LATENCY = 7;

  // scan
  parameter int SLICE_CHAINS = 4;
  parameter int TOP_CORE_CHAINS = 3;
  parameter int TOP_APB_CHAINS = 1;
  parameter int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_APB_CHAINS;

  // slice phases
  typedef enum logic [1:0] {
    MODE_IDLE  = 2'd0,
    MODE_LOAD  = 2'd1,
    MODE_SORT  = 2'd2,
    MODE_DRAIN = 2'd3
  } pass_mode_t;

  // passes for a key width
  function automatic int passes_for(input int key_width);
    return (key_width + DIGIT_BITS - 1) / DIGIT_BITS;
  endfunction

endpackage
