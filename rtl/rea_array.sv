module rea_array
  import sova_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          test_mode,
  input  logic                                          decision_valid,
  input  logic [STATES-1:0]                             decision,
  input  logic [STATES-1:0][REL_WIDTH-1:0]              delta,
  output logic [STATES-1:0][STORED-1:0]                 survivor_bit,
  output logic [STATES-1:0][STORED-1:0][REL_WIDTH-1:0]  survivor_rel
);

  logic [STORED:0][STATES-1:0]                column_bit;
  logic [STORED:0][STATES-1:0][REL_WIDTH-1:0] column_rel;

  // position 5 of a predecessor is its oldest state bit, with reliability 7, so column 0 takes dec and delta
  for (genvar state = 0; state < STATES; state++) begin : position_five
    assign column_bit[0][state] = (state >= STATES / 2);
    assign column_rel[0][state] = '1;
  end

  // column j holds position j + 6
  for (genvar column = 0; column < STORED; column++) begin : slice
    rea_column u_column (
      .clk          (clk),
      .reset        (reset),
      .test_mode    (test_mode),
      .update_valid (decision_valid),
      .decision     (decision),
      .delta        (delta),
      .previous_bit (column_bit[column]),
      .previous_rel (column_rel[column]),
      .survivor_bit (column_bit[column+1]),
      .survivor_rel (column_rel[column+1])
    );

    for (genvar state = 0; state < STATES; state++) begin : row
      assign survivor_bit[state][column] = column_bit[column+1][state];
      assign survivor_rel[state][column] = column_rel[column+1][state];
    end
  end

endmodule
