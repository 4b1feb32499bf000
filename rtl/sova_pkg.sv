package sova_pkg;

  // window and trellis
  parameter int WINDOW = 12;
  parameter int STORED = WINDOW - 6;
  parameter int STATES = 64;
  parameter int STATE_WIDTH = 6;
  parameter int DEPTH_WIDTH = 5;

  // number formats
  parameter int METRIC_WIDTH = 10;
  parameter int LLR_WIDTH = 5;
  parameter int BRANCH_WIDTH = LLR_WIDTH + 1;
  parameter int REL_WIDTH = 3;
  parameter int SCALE_WIDTH = 4;
  parameter int EXT_SCALE_WIDTH = 2;

  // buffers and scan
  parameter int BUFFER_DEPTH = (WINDOW > 19) ? 64 : 32;
  parameter int SCAN_CHAINS = 9;

  // generator taps, bit j is the input bit delayed by j steps (133 and 171 octal)
  parameter logic [6:0] TAPS_A = 7'b1101101;
  parameter logic [6:0] TAPS_B = 7'b1001111;

  // initial metrics of a pass, state 0 starts 128 above every other state
  parameter logic [METRIC_WIDTH-1:0] START_METRIC = 10'd0;
  parameter logic [METRIC_WIDTH-1:0] OFFSET_METRIC = 10'd896;

  // branch metric values are registered once per group of 16 states
  parameter int BRANCH_GROUPS = 4;
  parameter int GROUP_STATES = STATES / BRANCH_GROUPS;

  // coded bits {a, b} of the branch from the lower predecessor into a state
  function automatic logic [1:0] coded_bits(input logic [STATE_WIDTH-1:0] state);
    logic [6:0] history;
    history = {1'b0, state};
    return {^(history & TAPS_A), ^(history & TAPS_B)};
  endfunction

  // modulo order of path metrics, a beats b when a - b is positive
  function automatic logic metric_greater(input logic [METRIC_WIDTH-1:0] a, input logic [METRIC_WIDTH-1:0] b);
    logic [METRIC_WIDTH-1:0] difference;
    difference = a - b;
    return !difference[METRIC_WIDTH-1] && (difference != '0);
  endfunction

endpackage
