module row_select
  import sova_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         test_mode,
  input  logic                                         read_valid,
  input  logic [1:0]                                   read_source,
  input  logic [DEPTH_WIDTH-1:0]                       read_depth,
  input  logic                                         read_terminal,
  input  logic                                         copy_valid,
  input  logic                                         copy_slot,
  input  logic [STATE_WIDTH-1:0]                       best_index,
  input  logic [STATES-1:0][STORED-1:0]                survivor_bit,
  input  logic [STATES-1:0][STORED-1:0][REL_WIDTH-1:0] survivor_rel,
  output logic                                         select_valid,
  output logic                                         select_bit,
  output logic [REL_WIDTH-1:0]                         select_rel
);

  localparam logic [1:0] SOURCE_BEST = 2'd0;
  localparam logic [1:0] SOURCE_ZERO = 2'd1;
  localparam logic [1:0] SOURCE_DRAIN_ZERO = 2'd2;

  logic [1:0]                          drain_clk;
  logic [1:0][STORED-1:0]              drain_bit;
  logic [1:0][STORED-1:0][REL_WIDTH-1:0] drain_rel;
  logic                                row_bit_clk;
  logic                                row_rel_clk;
  logic                                row_valid;
  logic [STORED-1:0]                   next_bit;
  logic [STORED-1:0][REL_WIDTH-1:0]    next_rel;
  logic [STATE_WIDTH-1:0]              next_state;
  logic [STORED-1:0]                   row_bit;
  logic [STORED-1:0][REL_WIDTH-1:0]    row_rel;
  logic [STATE_WIDTH-1:0]              row_state;
  logic                                row_terminal;
  logic [DEPTH_WIDTH-1:0]              row_depth;
  logic [2**DEPTH_WIDTH-1:0]                 window_bit;
  logic [2**DEPTH_WIDTH-1:0][REL_WIDTH-1:0]  window_rel;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      row_valid <= read_valid;
      select_valid <= row_valid;
    end
  end

  // drain registers take the row of state 0
  for (genvar slot = 0; slot < 2; slot++) begin : drain
    clock_gate u_gate (
      .clk        (clk),
      .enable     ((copy_valid & (copy_slot == slot)) | reset),
      .test_enable(test_mode),
      .gated_clk  (drain_clk[slot])
    );

    always_ff @(posedge drain_clk[slot]) begin
      drain_bit[slot] <= survivor_bit[0];
      drain_rel[slot] <= survivor_rel[0];
    end
  end

  // row register, 64:1 select with the search index
  always_comb begin
    case (read_source)
      SOURCE_BEST: begin
        next_bit = survivor_bit[best_index];
        next_rel = survivor_rel[best_index];
        next_state = best_index;
      end
      SOURCE_ZERO: begin
        next_bit = survivor_bit[0];
        next_rel = survivor_rel[0];
        next_state = '0;
      end
      SOURCE_DRAIN_ZERO: begin
        next_bit = drain_bit[0];
        next_rel = drain_rel[0];
        next_state = '0;
      end
      default: begin
        next_bit = drain_bit[1];
        next_rel = drain_rel[1];
        next_state = '0;
      end
    endcase
  end

  clock_gate u_row_bit_gate (
    .clk        (clk),
    .enable     (read_valid | reset),
    .test_enable(test_mode),
    .gated_clk  (row_bit_clk)
  );

  clock_gate u_row_rel_gate (
    .clk        (clk),
    .enable     (read_valid | reset),
    .test_enable(test_mode),
    .gated_clk  (row_rel_clk)
  );

  always_ff @(posedge row_bit_clk) begin
    row_bit <= next_bit;
    row_state <= next_state;
    row_terminal <= read_terminal;
    row_depth <= read_depth;
  end

  always_ff @(posedge row_rel_clk) begin
    row_rel <= next_rel;
  end

  // positions 0 to 5 are the state number, with reliability 7 only in a terminated row
  assign window_bit = (2**DEPTH_WIDTH)'({row_bit, row_state});
  assign window_rel = ((2**DEPTH_WIDTH)*REL_WIDTH)'({row_rel, {6{row_terminal ? 3'd7 : 3'd0}}});

  // loaded every cycle, only read with select_valid
  always_ff @(posedge clk) begin
    select_bit <= window_bit[row_depth];
    select_rel <= window_rel[row_depth];
  end

endmodule
