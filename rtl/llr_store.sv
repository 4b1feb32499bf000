module llr_store
  import sova_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_mode,
  input  logic                        write_valid,
  input  logic signed [LLR_WIDTH-1:0] write_llr_a,
  input  logic signed [LLR_WIDTH-1:0] write_llr_b,
  input  logic                        write_punctured_b,
  input  logic                        write_first,
  input  logic                        write_last,
  input  logic [EXT_SCALE_WIDTH-1:0]  write_ext_scale,
  input  logic                        read_valid,
  output logic signed [LLR_WIDTH-1:0] store_llr_a,
  output logic signed [LLR_WIDTH-1:0] store_llr_b,
  output logic                        store_punctured_b,
  output logic                        store_first,
  output logic                        store_last,
  output logic [EXT_SCALE_WIDTH-1:0]  store_ext_scale
);

  localparam int ENTRY_WIDTH = 2 * LLR_WIDTH + 3 + EXT_SCALE_WIDTH;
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

  localparam int GROUP_ENTRIES = group_size(ENTRY_WIDTH);
  localparam int GROUPS = BUFFER_DEPTH / GROUP_ENTRIES;

  logic [ADDRESS_WIDTH-1:0]                    write_pointer;
  logic [ADDRESS_WIDTH-1:0]                    read_pointer;
  logic                                        read_pending;
  logic [ENTRY_WIDTH-1:0]                      write_entry;
  logic [BUFFER_DEPTH-1:0][ENTRY_WIDTH-1:0]    entry;
  logic [GROUPS-1:0]                           group_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_pending) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_pending <= read_valid;
    end
  end

  assign write_entry = {write_ext_scale, write_first, write_last, write_punctured_b, write_llr_b, write_llr_a};

  // entries written at s1, one gate per group
  for (genvar group = 0; group < GROUPS; group++) begin : store_group
    logic group_write;

    assign group_write = write_valid & ((write_pointer >> $clog2(GROUP_ENTRIES)) == ADDRESS_WIDTH'(group));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (group_write | reset),
      .test_enable(test_mode),
      .gated_clk  (group_clk[group])
    );

    for (genvar index = 0; index < GROUP_ENTRIES; index++) begin : store_entry
      localparam int ADDRESS = group * GROUP_ENTRIES + index;

      logic [ENTRY_WIDTH-1:0] stored;

      always_ff @(posedge group_clk[group]) begin
        if (write_valid & (write_pointer == ADDRESS_WIDTH'(ADDRESS))) begin
          stored <= write_entry;
        end
      end

      assign entry[ADDRESS] = stored;
    end
  end

  // read one cycle after the row capture, beside the selected bit
  always_ff @(posedge clk) begin
    if (read_pending) begin
      {store_ext_scale, store_first, store_last, store_punctured_b, store_llr_b, store_llr_a} <= entry[read_pointer];
    end
  end

endmodule
