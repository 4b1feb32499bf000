module rea_column
  import sova_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_mode,
  input  logic                             update_valid,
  input  logic [STATES-1:0]                decision,
  input  logic [STATES-1:0][REL_WIDTH-1:0] delta,
  input  logic [STATES-1:0]                previous_bit,
  input  logic [STATES-1:0][REL_WIDTH-1:0] previous_rel,
  output logic [STATES-1:0]                survivor_bit,
  output logic [STATES-1:0][REL_WIDTH-1:0] survivor_rel
);

  localparam int GATES = STATES / 16;

  logic [GATES-1:0] gated_clk;

  // one gate per 16 states, north to south
  for (genvar gate = 0; gate < GATES; gate++) begin : gate_group
    clock_gate u_gate (
      .clk        (clk),
      .enable     (update_valid | reset),
      .test_enable(test_mode),
      .gated_clk  (gated_clk[gate])
    );
  end

  // copy from the chosen predecessor, lower where the two paths disagree
  for (genvar state = 0; state < STATES; state++) begin : row
    localparam int ZERO = state >> 1;
    localparam int ONE = (state >> 1) + STATES / 2;

    logic                 chosen_bit;
    logic [REL_WIDTH-1:0] chosen_rel;
    logic                 disagree;
    logic [REL_WIDTH-1:0] lowered_rel;
    logic                 stored_bit;
    logic [REL_WIDTH-1:0] stored_rel;

    assign chosen_bit = decision[state] ? previous_bit[ONE] : previous_bit[ZERO];
    assign chosen_rel = decision[state] ? previous_rel[ONE] : previous_rel[ZERO];
    assign disagree = previous_bit[ZERO] ^ previous_bit[ONE];
    assign lowered_rel = (disagree && (delta[state] < chosen_rel)) ? delta[state] : chosen_rel;

    always_ff @(posedge gated_clk[state/16]) begin
      stored_bit <= chosen_bit;
      stored_rel <= lowered_rel;
    end

    assign survivor_bit[state] = stored_bit;
    assign survivor_rel[state] = stored_rel;
  end

endmodule
