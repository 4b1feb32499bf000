module acs_unit
  import sova_pkg::*;
#(
  parameter int STATE = 0
) (
  input  logic                           metric_clk,
  input  logic                           delta_clk,
  input  logic                           first,
  input  logic [SCALE_WIDTH-1:0]         scale,
  input  logic signed [BRANCH_WIDTH-1:0] branch_value,
  input  logic [METRIC_WIDTH-1:0]        metric_zero,
  input  logic [METRIC_WIDTH-1:0]        metric_one,
  output logic [METRIC_WIDTH-1:0]        metric,
  output logic                           decision,
  output logic [REL_WIDTH-1:0]           delta
);

  // the branch from the lower predecessor carries -branch_value when its coded bit a is 1
  localparam logic [1:0] CODED = coded_bits(STATE_WIDTH'(STATE));
  localparam logic NEGATE = CODED[1];
  localparam logic [METRIC_WIDTH-1:0] START_ZERO = ((STATE >> 1) == 0) ? START_METRIC : OFFSET_METRIC;
  localparam logic [METRIC_WIDTH-1:0] START_ONE = OFFSET_METRIC;

  logic [METRIC_WIDTH-1:0] branch;
  logic [METRIC_WIDTH-1:0] branch_twice;
  logic [METRIC_WIDTH-1:0] sum_zero;
  logic [METRIC_WIDTH-1:0] sum_one;
  logic [METRIC_WIDTH-1:0] compare;
  logic [METRIC_WIDTH-1:0] start_sum_zero;
  logic [METRIC_WIDTH-1:0] start_sum_one;
  logic [METRIC_WIDTH-1:0] start_compare;
  logic                    next_decision;
  logic [METRIC_WIDTH-1:0] next_metric;
  logic [METRIC_WIDTH-1:0] next_difference;
  logic                    stage_decision;
  logic [METRIC_WIDTH-1:0] stage_difference;
  logic [METRIC_WIDTH-2:0] magnitude;
  logic                    over_range;
  logic [6:0]              scaled;
  logic                    saturate;
  logic [REL_WIDTH-1:0]    next_delta;

  assign branch = METRIC_WIDTH'(branch_value);
  assign branch_twice = branch << 1;

  // candidate sums and compare in parallel, d = M0 - M1 = pm0 - pm1 + 2 bm
  if (NEGATE) begin : negative
    assign sum_zero = metric_zero - branch;
    assign sum_one = metric_one + branch;
    assign compare = metric_zero - metric_one - branch_twice;
    assign start_sum_zero = START_ZERO - branch;
    assign start_sum_one = START_ONE + branch;
    assign start_compare = START_ZERO - START_ONE - branch_twice;
  end else begin : positive
    assign sum_zero = metric_zero + branch;
    assign sum_one = metric_one - branch;
    assign compare = metric_zero - metric_one + branch_twice;
    assign start_sum_zero = START_ZERO + branch;
    assign start_sum_one = START_ONE - branch;
    assign start_compare = START_ZERO - START_ONE + branch_twice;
  end

  // select, then the pass-start load, ties take the lower predecessor
  assign next_decision = first ? start_compare[METRIC_WIDTH-1] : compare[METRIC_WIDTH-1];
  assign next_difference = first ? start_compare : compare;
  assign next_metric = first ? (start_compare[METRIC_WIDTH-1] ? start_sum_one : start_sum_zero) : (compare[METRIC_WIDTH-1] ? sum_one : sum_zero);

  always_ff @(posedge metric_clk) begin
    metric <= next_metric;
    stage_decision <= next_decision;
    stage_difference <= next_difference;
  end

  // delta = min(7, (|d| * scale) >> 4), any |d| of 128 or more saturates
  assign magnitude = stage_difference[METRIC_WIDTH-1] ? (METRIC_WIDTH-1)'(-stage_difference) : stage_difference[METRIC_WIDTH-2:0];
  assign over_range = |magnitude[METRIC_WIDTH-2:7];
  assign scaled = 7'((11'(magnitude[6:0]) * 11'(scale)) >> 4);
  assign saturate = (over_range & (|scale)) | (|scaled[6:3]);
  assign next_delta = saturate ? 3'd7 : scaled[2:0];

  always_ff @(posedge delta_clk) begin
    decision <= stage_decision;
    delta <= next_delta;
  end

endmodule
