module pass_control
  import sova_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   llr_valid,
  input  logic                   llr_last,
  input  logic                   config_valid,
  input  logic [15:0]            config_timeout,
  input  logic                   step_valid,
  input  logic                   step_last,
  input  logic                   ext_pop,
  input  logic                   mac_pop,
  output logic                   llr_ready,
  output logic                   pass_open,
  output logic                   read_valid,
  output logic [1:0]             read_source,
  output logic [DEPTH_WIDTH-1:0] read_depth,
  output logic                   read_terminal,
  output logic                   copy_valid,
  output logic                   copy_slot,
  output logic [15:0]            status_passes,
  output logic                   status_timed_out,
  output logic                   status_busy
);

  // a step reaches the array count three cycles after s0, the decision for a read is taken two cycles before
  // its capturing edge, so a step that has waited DEADLINE cycles after s0 is read at a + W + 9
  localparam int INDEX_WIDTH = $clog2(BUFFER_DEPTH) + 1;
  localparam int COUNT_STAGE = 3;
  localparam int COPY_STAGE = 4;
  localparam int DEADLINE = WINDOW + 7;
  localparam logic [INDEX_WIDTH-1:0] WINDOW_INDEX = INDEX_WIDTH'(WINDOW);
  localparam logic [DEPTH_WIDTH-1:0] NORMAL_DEPTH = DEPTH_WIDTH'(WINDOW - 1);
  // W + 11 credits cover the round trip at full rate, and with every credit held a step waits CREDITS - 3
  // cycles, so W + 13 keeps both the full rate and the W + 12 bound (specification, section Flow control)
  localparam logic [INDEX_WIDTH-1:0] CREDITS = INDEX_WIDTH'(WINDOW + 13);

  localparam logic [1:0] SOURCE_BEST = 2'd0;
  localparam logic [1:0] SOURCE_ZERO = 2'd1;

  logic                   ready_register;
  logic                   accept;
  logic                   first_accept;
  logic                   end_by_last;
  logic                   idle_cycle;
  logic                   expire;
  logic [15:0]            pass_timeout;
  logic                   timeout_on;
  logic [15:0]            remaining;
  logic                   pass_ended;
  logic                   pass_expired;

  logic [DEADLINE:1]      step_line;
  logic [COPY_STAGE:1]    last_line;
  logic                   count_step;
  logic                   deadline_step;
  logic [INDEX_WIDTH-1:0] array_count;
  logic [INDEX_WIDTH-1:0] deadline_count;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] window_fill;

  logic [1:0]                  term_valid;
  logic                        term_fresh;
  logic [1:0]                  term_slot;
  logic [1:0][INDEX_WIDTH-1:0] term_index;
  logic                        next_slot;
  logic                        term_push;
  logic                        term_pop;
  logic                        target_second;

  logic                   read_normal;
  logic                   read_late;
  logic                   read_now;
  logic [DEPTH_WIDTH-1:0] depth_now;
  logic [1:0]             source_now;

  logic [INDEX_WIDTH-1:0] free;
  logic                   ext_popped;
  logic                   mac_popped;
  logic signed [INDEX_WIDTH:0] pop_balance;
  logic                   credit_return;
  logic                   credit_ok;
  logic [1:0]             drains_pending;
  logic                   drain_ok;

  assign llr_ready = ready_register & !reset;
  assign accept = llr_valid & llr_ready;
  assign first_accept = accept & !pass_open;
  assign end_by_last = accept & llr_last;

  // pass state and idle timeout
  assign idle_cycle = pass_open & llr_ready & !llr_valid & timeout_on;
  assign expire = idle_cycle & (remaining == 16'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_open <= 1'b0;
      timeout_on <= 1'b0;
      remaining <= '0;
      pass_ended <= 1'b0;
      pass_expired <= 1'b0;
      status_passes <= '0;
      status_timed_out <= 1'b0;
    end else begin
      if (accept) begin
        pass_open <= !llr_last;
      end else if (expire) begin
        pass_open <= 1'b0;
      end
      if (first_accept) begin
        timeout_on <= (config_timeout != '0);
      end
      if (first_accept) begin
        remaining <= config_timeout;
      end else if (accept) begin
        remaining <= pass_timeout;
      end else if (idle_cycle) begin
        remaining <= remaining - 1'b1;
      end
      // the status word is the state after the previous edge, so that BUSY can take in the credit of a
      // step whose last output transferred at that edge
      pass_ended <= end_by_last | expire;
      pass_expired <= expire;
      if (pass_ended) begin
        status_passes <= status_passes + 1'b1;
        status_timed_out <= pass_expired;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_accept) begin
      pass_timeout <= config_timeout;
    end
  end

  // step ages after s0
  always_ff @(posedge clk) begin
    if (reset) begin
      step_line <= '0;
    end else begin
      step_line <= {step_line[DEADLINE-1:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    last_line <= {last_line[COPY_STAGE-1:1], step_last};
  end

  assign count_step = step_line[COUNT_STAGE];
  assign deadline_step = step_line[DEADLINE];

  // terminated passes whose last step is in the array, oldest first
  assign term_push = count_step & last_line[COUNT_STAGE];
  assign term_pop = read_now & term_valid[0] & (head == term_index[0]);
  assign target_second = term_pop ? term_valid[1] : term_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= '0;
      term_fresh <= 1'b0;
      next_slot <= 1'b0;
    end else begin
      if (term_pop) begin
        term_valid <= {1'b0, term_valid[1]};
      end
      term_fresh <= term_push & !target_second;
      if (term_push) begin
        term_valid[target_second] <= 1'b1;
        next_slot <= !next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_pop) begin
      term_index[0] <= term_index[1];
      term_slot[0] <= term_slot[1];
    end
    if (term_push) begin
      term_index[target_second] <= array_count;
      term_slot[target_second] <= next_slot;
    end
  end

  // read scheduling, one step per cycle in step order
  assign window_fill = array_count - head;
  assign read_normal = !term_valid[0] & (window_fill >= WINDOW_INDEX);
  assign read_late = !term_valid[0] & deadline_step & (deadline_count == head);
  assign read_now = term_valid[0] | read_normal | read_late;

  always_comb begin
    if (term_valid[0]) begin
      depth_now = DEPTH_WIDTH'(term_index[0] - head);
      source_now = term_fresh ? SOURCE_ZERO : {1'b1, term_slot[0]};
    end else if (read_normal) begin
      depth_now = NORMAL_DEPTH;
      source_now = SOURCE_BEST;
    end else begin
      depth_now = DEPTH_WIDTH'(window_fill - 1'b1);
      source_now = SOURCE_BEST;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      array_count <= '0;
      deadline_count <= '0;
      head <= '0;
      read_valid <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      if (count_step) begin
        array_count <= array_count + 1'b1;
      end
      if (deadline_step) begin
        deadline_count <= deadline_count + 1'b1;
      end
      if (read_now) begin
        head <= head + 1'b1;
      end
      read_valid <= read_now;
      copy_valid <= step_line[COPY_STAGE] & last_line[COPY_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    read_source <= source_now;
    read_depth <= depth_now;
    read_terminal <= term_valid[0];
    copy_slot <= !next_slot;
  end

  // credits, returned once both outputs of a step have left
  always_ff @(posedge clk) begin
    if (reset) begin
      ext_popped <= 1'b0;
      mac_popped <= 1'b0;
      pop_balance <= '0;
    end else begin
      ext_popped <= ext_pop;
      mac_popped <= mac_pop;
      if (ext_popped & !mac_popped) begin
        pop_balance <= pop_balance + 1'b1;
      end else if (mac_popped & !ext_popped) begin
        pop_balance <= pop_balance - 1'b1;
      end
    end
  end

  always_comb begin
    if (pop_balance > 0) begin
      credit_return = mac_popped;
    end else if (pop_balance < 0) begin
      credit_return = ext_popped;
    end else begin
      credit_return = ext_popped & mac_popped;
    end
  end

  assign credit_ok = credit_return | (free > INDEX_WIDTH'(1)) | ((free == INDEX_WIDTH'(1)) & !accept);

  // a third terminated pass waits until one drain register is free
  assign drain_ok = !(((drains_pending == 2'd2) & !term_pop) | ((drains_pending == 2'd1) & end_by_last & !term_pop));

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= CREDITS;
      drains_pending <= '0;
      ready_register <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      free <= free - INDEX_WIDTH'(accept) + INDEX_WIDTH'(credit_return);
      drains_pending <= drains_pending + 2'(end_by_last) - 2'(term_pop);
      ready_register <= config_valid & credit_ok & drain_ok;
      status_busy <= pass_open | (free != CREDITS - INDEX_WIDTH'(credit_return));
    end
  end

endmodule
