module llr_input
  import sova_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        llr_valid,
  input  logic                        llr_ready,
  input  logic [LLR_WIDTH-1:0]        llr_a,
  input  logic [LLR_WIDTH-1:0]        llr_b,
  input  logic                        llr_erase_a,
  input  logic                        llr_erase_b,
  input  logic                        llr_last,
  input  logic                        pass_open,
  input  logic                        config_rate,
  input  logic [SCALE_WIDTH-1:0]      config_scale,
  input  logic [EXT_SCALE_WIDTH-1:0]  config_ext_scale,
  output logic                        step_valid,
  output logic                        step_first,
  output logic                        step_last,
  output logic [SCALE_WIDTH-1:0]      step_scale,
  output logic [EXT_SCALE_WIDTH-1:0]  step_ext_scale,
  output logic signed [LLR_WIDTH-1:0] step_llr_a,
  output logic signed [LLR_WIDTH-1:0] step_llr_b,
  output logic                        step_punctured_b
);

  localparam logic signed [LLR_WIDTH-1:0] LLR_MINIMUM = {1'b1, {(LLR_WIDTH-1){1'b0}}};
  localparam logic signed [LLR_WIDTH-1:0] LLR_FLOOR = LLR_MINIMUM + 1'b1;

  logic                        accept;
  logic                        first_accept;
  logic signed [LLR_WIDTH-1:0] port_a;
  logic signed [LLR_WIDTH-1:0] port_b;
  logic                        erase_a;
  logic                        erase_b;
  logic                        odd_step;
  logic                        pass_rate;
  logic signed [LLR_WIDTH-1:0] level_a;
  logic signed [LLR_WIDTH-1:0] level_b;

  assign accept = llr_valid & llr_ready;
  assign first_accept = accept & !pass_open;

  // s0 port register, loaded every cycle
  always_ff @(posedge clk) begin
    port_a <= llr_a;
    port_b <= llr_b;
    erase_a <= llr_erase_a;
    erase_b <= llr_erase_b;
    step_last <= llr_last;
    step_first <= !pass_open;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      odd_step <= 1'b0;
    end else begin
      step_valid <= accept;
      if (accept) begin
        odd_step <= pass_open & !odd_step;
      end
    end
  end

  // settings of the pass, sampled with its first step
  always_ff @(posedge clk) begin
    if (first_accept) begin
      pass_rate <= config_rate;
      step_scale <= config_scale;
      step_ext_scale <= config_ext_scale;
    end
  end

  // masking
  assign level_a = (port_a == LLR_MINIMUM) ? LLR_FLOOR : port_a;
  assign level_b = (port_b == LLR_MINIMUM) ? LLR_FLOOR : port_b;
  assign step_punctured_b = pass_rate & odd_step;
  assign step_llr_a = erase_a ? '0 : level_a;
  assign step_llr_b = (erase_b | step_punctured_b) ? '0 : level_b;

endmodule
