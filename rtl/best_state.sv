module best_state
  import sova_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                test_mode,
  input  logic                                metric_valid,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0] metric,
  output logic [STATE_WIDTH-1:0]              best_index
);

  localparam int FIRST_NODES = STATES / 4;
  localparam int SECOND_NODES = STATES / 16;
  localparam int FIRST_GATES = FIRST_NODES / 4;

  // winner of four metrics, the six compares side by side, ties to the lower input
  function automatic logic [3:0] node_winner(input logic [3:0][METRIC_WIDTH-1:0] candidate);
    logic beat_01;
    logic beat_02;
    logic beat_03;
    logic beat_12;
    logic beat_13;
    logic beat_23;
    beat_01 = metric_greater(candidate[1], candidate[0]);
    beat_02 = metric_greater(candidate[2], candidate[0]);
    beat_03 = metric_greater(candidate[3], candidate[0]);
    beat_12 = metric_greater(candidate[2], candidate[1]);
    beat_13 = metric_greater(candidate[3], candidate[1]);
    beat_23 = metric_greater(candidate[3], candidate[2]);
    return {beat_03 & beat_13 & beat_23, beat_02 & beat_12 & !beat_23, beat_01 & !beat_12 & !beat_13, !beat_01 & !beat_02 & !beat_03};
  endfunction

  function automatic logic [METRIC_WIDTH-1:0] node_metric(input logic [3:0][METRIC_WIDTH-1:0] candidate, input logic [3:0] winner);
    logic [METRIC_WIDTH-1:0] selected;
    selected = '0;
    for (int input_index = 0; input_index < 4; input_index++) begin
      selected = selected | (candidate[input_index] & {METRIC_WIDTH{winner[input_index]}});
    end
    return selected;
  endfunction

  function automatic logic [1:0] node_index(input logic [3:1] winner);
    return {winner[3] | winner[2], winner[3] | winner[1]};
  endfunction

  logic [1:0]                                 search_valid;
  logic [FIRST_GATES-1:0]                     first_clk;
  logic                                       second_clk;
  logic                                       index_clk;
  logic [FIRST_NODES-1:0][METRIC_WIDTH-1:0]   first_metric;
  logic [FIRST_NODES-1:0][1:0]                first_index;
  logic [SECOND_NODES-1:0][METRIC_WIDTH-1:0]  second_metric;
  logic [SECOND_NODES-1:0][3:0]               second_index;
  logic [3:0]                                 last_winner;
  logic [3:0]                                 last_lower;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= '0;
    end else begin
      search_valid <= {search_valid[0], metric_valid};
    end
  end

  // stage 1, 16 nodes over groups of four states
  for (genvar gate = 0; gate < FIRST_GATES; gate++) begin : first_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (metric_valid | reset),
      .test_enable(test_mode),
      .gated_clk  (first_clk[gate])
    );
  end

  for (genvar node = 0; node < FIRST_NODES; node++) begin : first_node
    logic [3:0]              winner;
    logic [METRIC_WIDTH-1:0] node_best;
    logic [1:0]              node_position;

    assign winner = node_winner(metric[4*node +: 4]);

    always_ff @(posedge first_clk[node/4]) begin
      node_best <= node_metric(metric[4*node +: 4], winner);
      node_position <= node_index(winner[3:1]);
    end

    assign first_metric[node] = node_best;
    assign first_index[node] = node_position;
  end

  // stage 2, four nodes
  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (search_valid[0] | reset),
    .test_enable(test_mode),
    .gated_clk  (second_clk)
  );

  for (genvar node = 0; node < SECOND_NODES; node++) begin : second_node
    logic [3:0] winner;
    logic [1:0] lower;

    assign winner = node_winner(first_metric[4*node +: 4]);

    always_comb begin
      lower = '0;
      for (int input_index = 0; input_index < 4; input_index++) begin
        lower = lower | (first_index[4*node+input_index] & {2{winner[input_index]}});
      end
    end

    always_ff @(posedge second_clk) begin
      second_metric[node] <= node_metric(first_metric[4*node +: 4], winner);
      second_index[node] <= {node_index(winner[3:1]), lower};
    end
  end

  // stage 3, the index lands with the register-exchange update of the same step
  clock_gate u_index_gate (
    .clk        (clk),
    .enable     (search_valid[1] | reset),
    .test_enable(test_mode),
    .gated_clk  (index_clk)
  );

  assign last_winner = node_winner(second_metric);

  always_comb begin
    last_lower = '0;
    for (int input_index = 0; input_index < 4; input_index++) begin
      last_lower = last_lower | (second_index[input_index] & {4{last_winner[input_index]}});
    end
  end

  always_ff @(posedge index_clk) begin
    best_index <= {node_index(last_winner[3:1]), last_lower};
  end

endmodule
