module output_stage
  import sova_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_mode,
  input  logic                        select_valid,
  input  logic                        select_bit,
  input  logic [REL_WIDTH-1:0]        select_rel,
  input  logic signed [LLR_WIDTH-1:0] store_llr_a,
  input  logic signed [LLR_WIDTH-1:0] store_llr_b,
  input  logic                        store_punctured_b,
  input  logic                        store_first,
  input  logic                        store_last,
  input  logic [EXT_SCALE_WIDTH-1:0]  store_ext_scale,
  output logic                        out_valid,
  output logic signed [LLR_WIDTH-1:0] out_ext_a,
  output logic signed [LLR_WIDTH-1:0] out_ext_b,
  output logic signed [REL_WIDTH:0]   out_mac_llr,
  output logic                        out_first,
  output logic                        out_last
);

  localparam int HISTORY = 6;
  localparam logic [REL_WIDTH-1:0] REL_MAXIMUM = '1;
  localparam logic [LLR_WIDTH-1:0] EXT_LEVEL_MAXIMUM = LLR_WIDTH'(2**(LLR_WIDTH-1) - 1);
  localparam int APP_VALUES = 2**REL_WIDTH;

  // coded bit and lowest reliability over the taps of one generator
  function automatic logic coded(input logic [HISTORY:0] bits, input logic [HISTORY:0] taps);
    return ^(bits & taps);
  endfunction

  function automatic logic [REL_WIDTH-1:0] lowest(input logic [HISTORY:0][REL_WIDTH-1:0] rels, input logic [HISTORY:0] taps);
    logic [REL_WIDTH-1:0] result;
    result = REL_MAXIMUM;
    for (int delay = 0; delay <= HISTORY; delay++) begin
      if (taps[delay] && (rels[delay] < result)) begin
        result = rels[delay];
      end
    end
    return result;
  endfunction

  // app - llr scaled by (8 - ext_scale) / 8, rounded half away from zero and saturated
  function automatic logic signed [LLR_WIDTH-1:0] extrinsic(input logic signed [LLR_WIDTH+1:0] app, input logic signed [LLR_WIDTH-1:0] llr, input logic [EXT_SCALE_WIDTH-1:0] ext_scale);
    logic signed [LLR_WIDTH+1:0] difference;
    logic [LLR_WIDTH-1:0]        magnitude;
    logic [LLR_WIDTH+3:0]        product;
    logic [LLR_WIDTH-1:0]        level;
    difference = app - (LLR_WIDTH+2)'(llr);
    magnitude = difference[LLR_WIDTH+1] ? LLR_WIDTH'(-difference) : LLR_WIDTH'(difference);
    product = (LLR_WIDTH+4)'(magnitude) * (LLR_WIDTH+4)'(4'd8 - 4'(ext_scale)) + (LLR_WIDTH+4)'(4);
    level = (product[LLR_WIDTH+3:3] > (LLR_WIDTH+1)'(EXT_LEVEL_MAXIMUM)) ? EXT_LEVEL_MAXIMUM : product[LLR_WIDTH+2:3];
    return difference[LLR_WIDTH+1] ? -level : level;
  endfunction

  logic                                 gated_clk;
  logic [HISTORY:1]                     history_bit;
  logic [HISTORY:1][REL_WIDTH-1:0]      history_rel;
  logic [HISTORY:0]                     tap_bit;
  logic [HISTORY:0][REL_WIDTH-1:0]      tap_rel;
  logic                                 coded_a;
  logic                                 coded_b;
  logic [REL_WIDTH-1:0]                 lowest_a;
  logic [REL_WIDTH-1:0]                 lowest_b;
  logic [APP_VALUES-1:0][1:0][LLR_WIDTH-1:0] candidate_a;
  logic [APP_VALUES-1:0][1:0][LLR_WIDTH-1:0] candidate_b;
  logic signed [REL_WIDTH:0]            rel_signed;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= select_valid;
    end
  end

  // history of the pass, cleared to bit 0 with reliability 7 at its first step
  assign tap_bit = {store_first ? '0 : history_bit, select_bit};
  assign tap_rel = {store_first ? {HISTORY{REL_MAXIMUM}} : history_rel, select_rel};

  assign coded_a = coded(tap_bit, TAPS_A);
  assign coded_b = coded(tap_bit, TAPS_B);
  assign lowest_a = lowest(tap_rel, TAPS_A);
  assign lowest_b = lowest(tap_rel, TAPS_B);

  // The extrinsic value of every a-posteriori value that the taps can give is formed from the stored LLRs
  // while the taps settle, so that only a select follows the lowest reliability.
  for (genvar rel = 0; rel < APP_VALUES; rel++) begin : app_value
    assign candidate_a[rel][0] = extrinsic((LLR_WIDTH+2)'(2 * rel), store_llr_a, store_ext_scale);
    assign candidate_a[rel][1] = extrinsic(-(LLR_WIDTH+2)'(2 * rel), store_llr_a, store_ext_scale);
    assign candidate_b[rel][0] = extrinsic((LLR_WIDTH+2)'(2 * rel), store_llr_b, store_ext_scale);
    assign candidate_b[rel][1] = extrinsic(-(LLR_WIDTH+2)'(2 * rel), store_llr_b, store_ext_scale);
  end
  assign rel_signed = {1'b0, select_rel};

  clock_gate u_gate (
    .clk        (clk),
    .enable     (select_valid | reset),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    history_bit <= tap_bit[HISTORY-1:0];
    history_rel <= tap_rel[HISTORY-1:0];
    out_ext_a <= candidate_a[lowest_a][coded_a];
    out_ext_b <= store_punctured_b ? '0 : candidate_b[lowest_b][coded_b];
    out_mac_llr <= select_bit ? -rel_signed : rel_signed;
    out_first <= store_first;
    out_last <= store_last;
  end

endmodule
