module stream_fifo
  import sova_pkg::*;
#(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             pop
);

  localparam int ADDRESS_WIDTH = $clog2(BUFFER_DEPTH);

  // smallest power of two number of entries that fills one gated group of at least 32 flops
  function automatic int group_size(input int width);
    int entries;
    entries = 1;
    while ((entries * width < 32) && (entries < BUFFER_DEPTH)) begin
      entries = entries * 2;
    end
    return entries;
  endfunction

  localparam int GROUP_ENTRIES = group_size(WIDTH);
  localparam int GROUPS = BUFFER_DEPTH / GROUP_ENTRIES;

  logic [ADDRESS_WIDTH:0]               write_pointer;
  logic [ADDRESS_WIDTH:0]               read_pointer;
  logic                                 stored_empty;
  logic                                 head_free;
  logic                                 bypass;
  logic                                 head_valid;
  logic [WIDTH-1:0]                     head_data;
  logic [BUFFER_DEPTH-1:0][WIDTH-1:0]   entry;
  logic [GROUPS-1:0]                    group_clk;
  logic [ADDRESS_WIDTH-1:0]             write_address;
  logic [ADDRESS_WIDTH-1:0]             read_address;

  assign write_address = write_pointer[ADDRESS_WIDTH-1:0];
  assign read_address = read_pointer[ADDRESS_WIDTH-1:0];
  assign stored_empty = (write_pointer == read_pointer);
  assign pop = head_valid & out_ready;
  assign head_free = !head_valid | out_ready;
  assign bypass = push & head_free & stored_empty;

  // a push always writes its entry, so the gate enables see no port, and the pointer skips a bypassed entry
  for (genvar group = 0; group < GROUPS; group++) begin : store_group
    logic group_write;

    assign group_write = push & ((write_address >> $clog2(GROUP_ENTRIES)) == ADDRESS_WIDTH'(group));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (group_write | reset),
      .test_enable(test_mode),
      .gated_clk  (group_clk[group])
    );

    for (genvar index = 0; index < GROUP_ENTRIES; index++) begin : store_entry
      localparam int ADDRESS = group * GROUP_ENTRIES + index;

      logic [WIDTH-1:0] stored;

      always_ff @(posedge group_clk[group]) begin
        if (push & (write_address == ADDRESS_WIDTH'(ADDRESS))) begin
          stored <= push_data;
        end
      end

      assign entry[ADDRESS] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push & !bypass) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_free & !stored_empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (head_free) begin
        head_valid <= !stored_empty | push;
      end
    end
  end

  // output register, driven straight to the ports
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= stored_empty ? push_data : entry[read_address];
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data & {WIDTH{head_valid}};

endmodule
