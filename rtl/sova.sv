module sova
  import sova_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   llr_valid,
  output logic                   llr_ready,
  input  logic [LLR_WIDTH-1:0]   llr_a,
  input  logic [LLR_WIDTH-1:0]   llr_b,
  input  logic                   llr_erase_a,
  input  logic                   llr_erase_b,
  input  logic                   llr_last,
  output logic                   ext_valid,
  input  logic                   ext_ready,
  output logic [LLR_WIDTH-1:0]   ext_a,
  output logic [LLR_WIDTH-1:0]   ext_b,
  output logic                   ext_last,
  output logic                   ext_first,
  output logic                   mac_valid,
  input  logic                   mac_ready,
  output logic [REL_WIDTH:0]     mac_llr,
  output logic                   mac_last,
  output logic                   mac_first,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // upper data bits and strobes select no field, only the privileged bit of pprot is read, scan ports are
  // stitched after placement
  input  logic [31:0]            pwdata,
  input  logic [3:0]             pstrb,
  input  logic [2:0]             pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                                        reset;
  logic                                        preset;

  logic                                        config_valid;
  logic                                        config_rate;
  logic [SCALE_WIDTH-1:0]                      config_scale;
  logic [EXT_SCALE_WIDTH-1:0]                  config_ext_scale;
  logic [15:0]                                 config_timeout;
  logic                                        apb_rate;
  logic [SCALE_WIDTH-1:0]                      apb_scale;
  logic [EXT_SCALE_WIDTH-1:0]                  apb_ext_scale;
  logic [15:0]                                 apb_timeout;
  logic                                        apb_write;
  logic [15:0]                                 apb_passes;
  logic                                        apb_timed_out;
  logic                                        apb_busy;
  logic                                        apb_configured;
  logic [15:0]                                 status_passes;
  logic                                        status_timed_out;
  logic                                        status_busy;

  logic                                        pass_open;
  logic                                        step_valid;
  logic                                        step_first;
  logic                                        step_last;
  logic [SCALE_WIDTH-1:0]                      step_scale;
  logic [EXT_SCALE_WIDTH-1:0]                  step_ext_scale;
  logic signed [LLR_WIDTH-1:0]                 step_llr_a;
  logic signed [LLR_WIDTH-1:0]                 step_llr_b;
  logic                                        step_punctured_b;

  logic                                        branch_valid;
  logic [BRANCH_GROUPS-1:0]                    branch_first;
  logic [SCALE_WIDTH-1:0]                      branch_scale;
  logic [BRANCH_GROUPS-1:0][BRANCH_WIDTH-1:0]  branch_sum;
  logic [BRANCH_GROUPS-1:0][BRANCH_WIDTH-1:0]  branch_difference;
  logic                                        metric_valid;
  logic [STATES-1:0][METRIC_WIDTH-1:0]         metric;
  logic                                        decision_valid;
  logic [STATES-1:0]                           decision;
  logic [STATES-1:0][REL_WIDTH-1:0]            delta;
  logic [STATE_WIDTH-1:0]                      best_index;
  logic [STATES-1:0][STORED-1:0]               survivor_bit;
  logic [STATES-1:0][STORED-1:0][REL_WIDTH-1:0] survivor_rel;

  logic                                        read_valid;
  logic [1:0]                                  read_source;
  logic [DEPTH_WIDTH-1:0]                      read_depth;
  logic                                        read_terminal;
  logic                                        copy_valid;
  logic                                        copy_slot;
  logic                                        select_valid;
  logic                                        select_bit;
  logic [REL_WIDTH-1:0]                        select_rel;
  logic signed [LLR_WIDTH-1:0]                 store_llr_a;
  logic signed [LLR_WIDTH-1:0]                 store_llr_b;
  logic                                        store_punctured_b;
  logic                                        store_first;
  logic                                        store_last;
  logic [EXT_SCALE_WIDTH-1:0]                  store_ext_scale;

  logic                                        out_valid;
  logic signed [LLR_WIDTH-1:0]                 out_ext_a;
  logic signed [LLR_WIDTH-1:0]                 out_ext_b;
  logic signed [REL_WIDTH:0]                   out_mac_llr;
  logic                                        out_first;
  logic                                        out_last;
  logic                                        ext_pop;
  logic                                        mac_pop;

  // resets
  reset_sync u_clk_reset (
    .clk      (clk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .reset    (reset)
  );

  reset_sync u_pclk_reset (
    .clk      (pclk),
    .reset_n  (presetn),
    .test_mode(test_mode),
    .reset    (preset)
  );

  // configuration and status
  apb_regs u_apb_regs (
    .clk              (pclk),
    .reset            (preset),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pprivileged      (pprot[0]),
    .pwdata           (pwdata[15:0]),
    .pstrb            (pstrb[1:0]),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .status_passes    (apb_passes),
    .status_timed_out (apb_timed_out),
    .status_busy      (apb_busy),
    .status_configured(apb_configured),
    .config_rate      (apb_rate),
    .config_scale     (apb_scale),
    .config_ext_scale (apb_ext_scale),
    .config_timeout   (apb_timeout),
    .config_write     (apb_write)
  );

  config_sync u_config_sync (
    .pclk            (pclk),
    .preset          (preset),
    .apb_rate        (apb_rate),
    .apb_scale       (apb_scale),
    .apb_ext_scale   (apb_ext_scale),
    .apb_timeout     (apb_timeout),
    .apb_write       (apb_write),
    .apb_passes      (apb_passes),
    .apb_timed_out   (apb_timed_out),
    .apb_busy        (apb_busy),
    .apb_configured  (apb_configured),
    .clk             (clk),
    .reset           (reset),
    .config_valid    (config_valid),
    .config_rate     (config_rate),
    .config_scale    (config_scale),
    .config_ext_scale(config_ext_scale),
    .config_timeout  (config_timeout),
    .status_passes   (status_passes),
    .status_timed_out(status_timed_out),
    .status_busy     (status_busy)
  );

  // input and pass control
  llr_input u_llr_input (
    .clk             (clk),
    .reset           (reset),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_a           (llr_a),
    .llr_b           (llr_b),
    .llr_erase_a     (llr_erase_a),
    .llr_erase_b     (llr_erase_b),
    .llr_last        (llr_last),
    .pass_open       (pass_open),
    .config_rate     (config_rate),
    .config_scale    (config_scale),
    .config_ext_scale(config_ext_scale),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_scale      (step_scale),
    .step_ext_scale  (step_ext_scale),
    .step_llr_a      (step_llr_a),
    .step_llr_b      (step_llr_b),
    .step_punctured_b(step_punctured_b)
  );

  pass_control u_pass_control (
    .clk             (clk),
    .reset           (reset),
    .llr_valid       (llr_valid),
    .llr_last        (llr_last),
    .config_valid    (config_valid),
    .config_timeout  (config_timeout),
    .step_valid      (step_valid),
    .step_last       (step_last),
    .ext_pop         (ext_pop),
    .mac_pop         (mac_pop),
    .llr_ready       (llr_ready),
    .pass_open       (pass_open),
    .read_valid      (read_valid),
    .read_source     (read_source),
    .read_depth      (read_depth),
    .read_terminal   (read_terminal),
    .copy_valid      (copy_valid),
    .copy_slot       (copy_slot),
    .status_passes   (status_passes),
    .status_timed_out(status_timed_out),
    .status_busy     (status_busy)
  );

  // trellis
  branch_metric u_branch_metric (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .step_valid       (step_valid),
    .step_first       (step_first),
    .step_scale       (step_scale),
    .step_llr_a       (step_llr_a),
    .step_llr_b       (step_llr_b),
    .branch_valid     (branch_valid),
    .branch_first     (branch_first),
    .branch_scale     (branch_scale),
    .branch_sum       (branch_sum),
    .branch_difference(branch_difference)
  );

  acs_array u_acs_array (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .branch_valid     (branch_valid),
    .branch_first     (branch_first),
    .branch_scale     (branch_scale),
    .branch_sum       (branch_sum),
    .branch_difference(branch_difference),
    .metric_valid     (metric_valid),
    .metric           (metric),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .delta            (delta)
  );

  best_state u_best_state (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .metric_valid(metric_valid),
    .metric      (metric),
    .best_index  (best_index)
  );

  rea_array u_rea_array (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .decision_valid(decision_valid),
    .decision      (decision),
    .delta         (delta),
    .survivor_bit  (survivor_bit),
    .survivor_rel  (survivor_rel)
  );

  row_select u_row_select (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .read_valid   (read_valid),
    .read_source  (read_source),
    .read_depth   (read_depth),
    .read_terminal(read_terminal),
    .copy_valid   (copy_valid),
    .copy_slot    (copy_slot),
    .best_index   (best_index),
    .survivor_bit (survivor_bit),
    .survivor_rel (survivor_rel),
    .select_valid (select_valid),
    .select_bit   (select_bit),
    .select_rel   (select_rel)
  );

  // output
  llr_store u_llr_store (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .write_valid      (step_valid),
    .write_llr_a      (step_llr_a),
    .write_llr_b      (step_llr_b),
    .write_punctured_b(step_punctured_b),
    .write_first      (step_first),
    .write_last       (step_last),
    .write_ext_scale  (step_ext_scale),
    .read_valid       (read_valid),
    .store_llr_a      (store_llr_a),
    .store_llr_b      (store_llr_b),
    .store_punctured_b(store_punctured_b),
    .store_first      (store_first),
    .store_last       (store_last),
    .store_ext_scale  (store_ext_scale)
  );

  output_stage u_output_stage (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .select_valid     (select_valid),
    .select_bit       (select_bit),
    .select_rel       (select_rel),
    .store_llr_a      (store_llr_a),
    .store_llr_b      (store_llr_b),
    .store_punctured_b(store_punctured_b),
    .store_first      (store_first),
    .store_last       (store_last),
    .store_ext_scale  (store_ext_scale),
    .out_valid        (out_valid),
    .out_ext_a        (out_ext_a),
    .out_ext_b        (out_ext_b),
    .out_mac_llr      (out_mac_llr),
    .out_first        (out_first),
    .out_last         (out_last)
  );

  stream_fifo #(
    .WIDTH(2 * LLR_WIDTH + 2)
  ) u_ext_fifo (
    .clk      (clk),
    .reset    (reset),
    .test_mode(test_mode),
    .push     (out_valid),
    .push_data({out_first, out_last, out_ext_b, out_ext_a}),
    .out_ready(ext_ready),
    .out_valid(ext_valid),
    .out_data ({ext_first, ext_last, ext_b, ext_a}),
    .pop      (ext_pop)
  );

  stream_fifo #(
    .WIDTH(REL_WIDTH + 3)
  ) u_mac_fifo (
    .clk      (clk),
    .reset    (reset),
    .test_mode(test_mode),
    .push     (out_valid),
    .push_data({out_first, out_last, out_mac_llr}),
    .out_ready(mac_ready),
    .out_valid(mac_valid),
    .out_data ({mac_first, mac_last, mac_llr}),
    .pop      (mac_pop)
  );

  assign scan_out = '0;

endmodule
