module config_sync
  import sova_pkg::*;
(
  input  logic                   pclk,
  input  logic                   preset,
  input  logic                   apb_rate,
  input  logic [SCALE_WIDTH-1:0] apb_scale,
  input  logic [EXT_SCALE_WIDTH-1:0] apb_ext_scale,
  input  logic [15:0]            apb_timeout,
  input  logic                   apb_write,
  output logic [15:0]            apb_passes,
  output logic                   apb_timed_out,
  output logic                   apb_busy,
  output logic                   apb_configured,
  input  logic                   clk,
  input  logic                   reset,
  output logic                   config_valid,
  output logic                   config_rate,
  output logic [SCALE_WIDTH-1:0] config_scale,
  output logic [EXT_SCALE_WIDTH-1:0] config_ext_scale,
  output logic [15:0]            config_timeout,
  input  logic [15:0]            status_passes,
  input  logic                   status_timed_out,
  input  logic                   status_busy
);

  localparam int CONFIG_WIDTH = EXT_SCALE_WIDTH + 1 + SCALE_WIDTH + 16;
  localparam int STATUS_WIDTH = 16 + 2;

  logic                    config_pending;
  logic                    config_request;
  logic                    config_request_sync;
  logic                    config_acknowledge;
  logic                    config_acknowledge_sync;
  logic                    config_start;
  logic [CONFIG_WIDTH-1:0] config_hold;

  logic                    status_request;
  logic                    status_request_sync;
  logic                    status_acknowledge;
  logic                    status_acknowledge_sync;
  logic                    status_capture;
  logic [STATUS_WIDTH-1:0] status_hold;

  // configuration, pclk side
  sync_cell u_config_acknowledge_sync (
    .clk     (pclk),
    .data_in (config_acknowledge),
    .data_out(config_acknowledge_sync)
  );

  sync_cell u_configured_sync (
    .clk     (pclk),
    .data_in (config_valid),
    .data_out(apb_configured)
  );

  assign config_start = config_pending & !config_request & !config_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (preset) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_pending <= (config_pending & !config_start) | apb_write | !apb_configured;
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (config_start) begin
      config_hold <= {apb_ext_scale, apb_rate, apb_scale, apb_timeout};
    end
  end

  // configuration, clk side
  sync_cell u_config_request_sync (
    .clk     (clk),
    .data_in (config_request),
    .data_out(config_request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      if (config_request_sync & !config_acknowledge) begin
        config_acknowledge <= 1'b1;
        config_valid <= 1'b1;
      end else if (!config_request_sync) begin
        config_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_request_sync & !config_acknowledge) begin
      {config_ext_scale, config_rate, config_scale, config_timeout} <= config_hold;
    end
  end

  // status, clk side; a clk reset clears only the request, and the held data keeps its value
  sync_cell u_status_acknowledge_sync (
    .clk     (clk),
    .data_in (status_acknowledge),
    .data_out(status_acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
    end else begin
      if (!status_request & !status_acknowledge_sync) begin
        status_request <= 1'b1;
      end else if (status_request & status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!status_request & !status_acknowledge_sync) begin
      status_hold <= {status_timed_out, status_busy, status_passes};
    end
  end

  // status, pclk side, captured one cycle after the request is first seen
  sync_cell u_status_request_sync (
    .clk     (pclk),
    .data_in (status_request),
    .data_out(status_request_sync)
  );

  always_ff @(posedge pclk) begin
    if (preset) begin
      status_acknowledge <= 1'b0;
      status_capture <= 1'b0;
      apb_passes <= '0;
      apb_timed_out <= 1'b0;
      apb_busy <= 1'b0;
    end else begin
      status_capture <= status_request_sync & !status_acknowledge;
      if (status_request_sync & !status_acknowledge) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_sync) begin
        status_acknowledge <= 1'b0;
      end
      if (status_capture) begin
        {apb_timed_out, apb_busy, apb_passes} <= status_hold;
      end
    end
  end

endmodule
