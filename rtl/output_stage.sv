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

  // reliability-weighted re-encoding over one generator
  function automatic logic signed [LLR_WIDTH+1:0] encode(input logic [HISTORY:0] bits, input logic [HISTORY:0][REL_WIDTH-1:0] rels, input logic [HISTORY:0] taps);
    logic                   coded;
    logic [REL_WIDTH-1:0]   lowest;
    logic signed [LLR_WIDTH+1:0] magnitude;
    coded = ^(bits & taps);
    lowest = REL_MAXIMUM;
    for (int delay = 0; delay <= HISTORY; delay++) begin
      if (taps[delay] && (rels[delay] < lowest)) begin
        lowest = rels[delay];
      end
    end
    magnitude = (LLR_WIDTH+2)'({lowest, 1'b0});
    return coded ? -magnitude : magnitude;
  endfunction

  // difference scaled by (8 - ext_scale) / 8, rounded half away from zero and saturated
  function automatic logic signed [LLR_WIDTH-1:0] extrinsic(input logic signed [LLR_WIDTH:0] difference, input logic [EXT_SCALE_WIDTH-1:0] ext_scale);
    logic [LLR_WIDTH-1:0] magnitude;
    logic [LLR_WIDTH+3:0] product;
    logic [LLR_WIDTH-1:0] level;
    magnitude = difference[LLR_WIDTH] ? LLR_WIDTH'(-difference) : LLR_WIDTH'(difference);
    product = (LLR_WIDTH+4)'(magnitude) * (LLR_WIDTH+4)'(4'd8 - 4'(ext_scale)) + (LLR_WIDTH+4)'(4);
    level = (product[LLR_WIDTH+3:3] > (LLR_WIDTH+1)'(EXT_LEVEL_MAXIMUM)) ? EXT_LEVEL_MAXIMUM : product[LLR_WIDTH+2:3];
    return difference[LLR_WIDTH] ? -level : level;
  endfunction

  logic                                 gated_clk;
  logic [HISTORY:1]                     history_bit;
  logic [HISTORY:1][REL_WIDTH-1:0]      history_rel;
  logic [HISTORY:0]                     tap_bit;
  logic [HISTORY:0][REL_WIDTH-1:0]      tap_rel;
  logic signed [LLR_WIDTH+1:0]          app_a;
  logic signed [LLR_WIDTH+1:0]          app_b;
  logic signed [LLR_WIDTH:0]            out_difference_a;
  logic signed [LLR_WIDTH:0]            out_difference_b;
  logic [EXT_SCALE_WIDTH-1:0]           out_ext_scale;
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

  assign app_a = encode(tap_bit, tap_rel, TAPS_A);
  assign app_b = encode(tap_bit, tap_rel, TAPS_B);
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
    out_difference_a <= (LLR_WIDTH+1)'(app_a - (LLR_WIDTH+2)'(store_llr_a));
    out_difference_b <= store_punctured_b ? '0 : (LLR_WIDTH+1)'(app_b - (LLR_WIDTH+2)'(store_llr_b));
    out_ext_scale <= store_ext_scale;
    out_mac_llr <= select_bit ? -rel_signed : rel_signed;
    out_first <= store_first;
    out_last <= store_last;
  end

  // The scaling follows the register, on the way into the output buffers, because it does not fit behind
  // the subtraction in one cycle. The buffer entry is written at the same edge as before, so the latency
  // stays.
  assign out_ext_a = extrinsic(out_difference_a, out_ext_scale);
  assign out_ext_b = extrinsic(out_difference_b, out_ext_scale);

endmodule
