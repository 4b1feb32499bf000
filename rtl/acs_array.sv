module acs_array
  import sova_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       test_mode,
  input  logic                                       branch_valid,
  input  logic [BRANCH_GROUPS-1:0]                   branch_first,
  input  logic [SCALE_WIDTH-1:0]                     branch_scale,
  input  logic [BRANCH_GROUPS-1:0][BRANCH_WIDTH-1:0] branch_sum,
  input  logic [BRANCH_GROUPS-1:0][BRANCH_WIDTH-1:0] branch_difference,
  output logic                                       metric_valid,
  output logic [STATES-1:0][METRIC_WIDTH-1:0]        metric,
  output logic                                       decision_valid,
  output logic [STATES-1:0]                          decision,
  output logic [STATES-1:0][REL_WIDTH-1:0]           delta
);

  localparam int PAIRS = STATES / 2;

  logic                                   delta_valid;
  logic                                   scale_clk;
  logic [BRANCH_GROUPS-1:0][SCALE_WIDTH-1:0] scale;
  logic [PAIRS-1:0]                       metric_clk;
  logic [BRANCH_GROUPS-1:0]               delta_clk;
  logic [BRANCH_GROUPS-1:0]               decision_clk;
  logic [STATES-1:0]                      stage_decision;
  logic [STATES-1:0][REL_WIDTH-1:0]       stage_delta;

  // stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      metric_valid <= 1'b0;
      delta_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      metric_valid <= branch_valid;
      delta_valid <= metric_valid;
      decision_valid <= delta_valid;
    end
  end

  // scale of the step in the first stage, one copy per group
  clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (branch_valid | reset),
    .test_enable(test_mode),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= {BRANCH_GROUPS{branch_scale}};
  end

  // metric, decision and difference, one gate per pair of states
  for (genvar pair = 0; pair < PAIRS; pair++) begin : metric_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (branch_valid | reset),
      .test_enable(test_mode),
      .gated_clk  (metric_clk[pair])
    );
  end

  // delta and the delayed decision, one gate per group of 16 states for each stage
  for (genvar group = 0; group < BRANCH_GROUPS; group++) begin : delta_gate
    clock_gate u_delta_gate (
      .clk        (clk),
      .enable     (metric_valid | reset),
      .test_enable(test_mode),
      .gated_clk  (delta_clk[group])
    );

    clock_gate u_decision_gate (
      .clk        (clk),
      .enable     (delta_valid | reset),
      .test_enable(test_mode),
      .gated_clk  (decision_clk[group])
    );

    logic [GROUP_STATES-1:0]                 group_decision;
    logic [GROUP_STATES-1:0][REL_WIDTH-1:0]  group_delta;

    always_ff @(posedge decision_clk[group]) begin
      group_decision <= stage_decision[group*GROUP_STATES +: GROUP_STATES];
      group_delta <= stage_delta[group*GROUP_STATES +: GROUP_STATES];
    end

    assign decision[group*GROUP_STATES +: GROUP_STATES] = group_decision;
    assign delta[group*GROUP_STATES +: GROUP_STATES] = group_delta;
  end

  // state s takes s >> 1 and (s >> 1) + 32, and La - Lb where its coded bits differ
  for (genvar state = 0; state < STATES; state++) begin : unit
    localparam int GROUP = state / GROUP_STATES;
    localparam logic [1:0] CODED = coded_bits(STATE_WIDTH'(state));

    logic [BRANCH_WIDTH-1:0] branch_value;

    assign branch_value = (CODED[1] ^ CODED[0]) ? branch_difference[GROUP] : branch_sum[GROUP];

    acs_unit #(
      .STATE(state)
    ) u_acs (
      .metric_clk       (metric_clk[state/2]),
      .delta_clk        (delta_clk[GROUP]),
      .first            (branch_first[GROUP]),
      .scale            (scale[GROUP]),
      .branch_value     (branch_value),
      .metric_zero      (metric[state/2]),
      .metric_one       (metric[state/2+STATES/2]),
      .metric           (metric[state]),
      .decision         (stage_decision[state]),
      .delta            (stage_delta[state])
    );
  end

endmodule
