module branch_metric
  import sova_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          test_mode,
  input  logic                                          step_valid,
  input  logic                                          step_first,
  input  logic [SCALE_WIDTH-1:0]                        step_scale,
  input  logic signed [LLR_WIDTH-1:0]                   step_llr_a,
  input  logic signed [LLR_WIDTH-1:0]                   step_llr_b,
  output logic                                          branch_valid,
  output logic [BRANCH_GROUPS-1:0]                      branch_first,
  output logic [SCALE_WIDTH-1:0]                        branch_scale,
  output logic [BRANCH_GROUPS-1:0][BRANCH_WIDTH-1:0]    branch_sum,
  output logic [BRANCH_GROUPS-1:0][BRANCH_WIDTH-1:0]    branch_difference
);

  logic                    gated_clk;
  logic signed [BRANCH_WIDTH-1:0] sum;
  logic signed [BRANCH_WIDTH-1:0] difference;
  logic [SCALE_WIDTH-1:0]  scale;

  // La + Lb and La - Lb, the other two branch metrics are their negatives
  assign sum = BRANCH_WIDTH'(step_llr_a) + BRANCH_WIDTH'(step_llr_b);
  assign difference = BRANCH_WIDTH'(step_llr_a) - BRANCH_WIDTH'(step_llr_b);

  // scale of the pass, taken with its first step
  assign scale = step_first ? step_scale : branch_scale;

  always_ff @(posedge clk) begin
    if (reset) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= step_valid;
    end
  end

  clock_gate u_gate (
    .clk        (clk),
    .enable     (step_valid | reset),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // one copy per group of 16 states to keep the ACS loads local
  always_ff @(posedge gated_clk) begin
    branch_first <= {BRANCH_GROUPS{step_first}};
    branch_scale <= scale;
    branch_sum <= {BRANCH_GROUPS{sum}};
    branch_difference <= {BRANCH_GROUPS{difference}};
  end

endmodule
