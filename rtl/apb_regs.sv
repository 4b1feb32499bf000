module apb_regs
  import sova_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic                   pprivileged,
  input  logic [15:0]            pwdata,
  input  logic [1:0]             pstrb,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  input  logic [15:0]            status_passes,
  input  logic                   status_timed_out,
  input  logic                   status_busy,
  input  logic                   status_configured,
  output logic                   config_rate,
  output logic [SCALE_WIDTH-1:0] config_scale,
  output logic [EXT_SCALE_WIDTH-1:0] config_ext_scale,
  output logic [15:0]            config_timeout,
  output logic                   config_write
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_SCALE = 12'h004;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_INFO = 12'h010;
  localparam logic [SCALE_WIDTH-1:0] SCALE_RESET = SCALE_WIDTH'(4);
  localparam logic [15:0] TIMEOUT_MINIMUM = 16'd64;

  logic        hit_ctrl;
  logic        hit_scale;
  logic        hit_timeout;
  logic        hit_status;
  logic        hit_info;
  logic        error;
  logic [31:0] read_value;
  logic        write_access;
  logic [15:0] timeout_merged;

  assign hit_ctrl = (paddr == ADDRESS_CTRL);
  assign hit_scale = (paddr == ADDRESS_SCALE);
  assign hit_timeout = (paddr == ADDRESS_TIMEOUT);
  assign hit_status = (paddr == ADDRESS_STATUS);
  assign hit_info = (paddr == ADDRESS_INFO);
  assign error = !(hit_ctrl | hit_scale | hit_timeout | hit_status | hit_info) | (pwrite & (hit_status | hit_info)) |
                 (pwrite & !pprivileged);

  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = config_rate;
    end
    if (hit_scale) begin
      read_value[SCALE_WIDTH-1:0] = config_scale;
      read_value[SCALE_WIDTH+EXT_SCALE_WIDTH-1:SCALE_WIDTH] = config_ext_scale;
    end
    if (hit_timeout) begin
      read_value[15:0] = config_timeout;
    end
    if (hit_status) begin
      read_value[18:0] = {status_configured, status_busy, status_timed_out, status_passes};
    end
    if (hit_info) begin
      read_value[15:0] = {8'(BUFFER_DEPTH), 8'(WINDOW)};
    end
  end

  // response registered from the address, so the access phase after each setup phase sees it; loaded
  // during reset too, so the first access after reset gets a valid response
  always_ff @(posedge clk) begin
    pslverr <= psel & error;
    prdata <= (psel & !pwrite & !error) ? read_value : '0;
  end

  assign pready = !reset;

  // writes in the access phase
  assign write_access = psel & penable & pwrite & pready & !pslverr;
  assign timeout_merged = {pstrb[1] ? pwdata[15:8] : config_timeout[15:8], pstrb[0] ? pwdata[7:0] : config_timeout[7:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      config_rate <= 1'b0;
      config_scale <= SCALE_RESET;
      config_ext_scale <= '0;
      config_timeout <= '0;
      config_write <= 1'b0;
    end else begin
      if (write_access & hit_ctrl & pstrb[0]) begin
        config_rate <= pwdata[0];
      end
      if (write_access & hit_scale & pstrb[0]) begin
        config_scale <= pwdata[SCALE_WIDTH-1:0];
        config_ext_scale <= pwdata[SCALE_WIDTH+EXT_SCALE_WIDTH-1:SCALE_WIDTH];
      end
      if (write_access & hit_timeout) begin
        config_timeout <= ((timeout_merged != '0) && (timeout_merged < TIMEOUT_MINIMUM)) ? TIMEOUT_MINIMUM : timeout_merged;
      end
      config_write <= write_access & (hit_ctrl | hit_scale | hit_timeout);
    end
  end

endmodule
