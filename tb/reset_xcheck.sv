`timescale 1ns / 1ps

module reset_xcheck;

  localparam real CLK_PERIOD = 1.0416;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int STEPS = 40;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic llr_valid = 0;
  logic llr_ready;
  logic [4:0] llr_a = '0;
  logic [4:0] llr_b = '0;
  logic llr_erase_a = 0;
  logic llr_erase_b = 0;
  logic llr_last = 0;

  logic ext_valid;
  logic ext_ready = 1;
  logic [4:0] ext_a;
  logic [4:0] ext_b;
  logic ext_last;
  logic ext_first;

  logic mac_valid;
  logic mac_ready = 1;
  logic [3:0] mac_llr;
  logic mac_last;
  logic mac_first;

  logic [11:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  // settings are written by privileged accesses only
  logic [2:0] pprot = 3'b001;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  int errors = 0;
  int outputs = 0;
  bit clk_checking = 0;
  bit pclk_checking = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  sova dut (.*);

  // control outputs of the clk side
  always @(posedge clk) begin
    if (clk_checking && $isunknown({llr_ready, ext_valid, ext_last, ext_first, mac_valid, mac_last, mac_first})) begin
      errors++;
      $error("unknown clk control output at %0.3f ns: llr_ready %b ext_valid %b ext_last %b ext_first %b mac_valid %b mac_last %b mac_first %b",
             $realtime, llr_ready, ext_valid, ext_last, ext_first, mac_valid, mac_last, mac_first);
    end
    if (clk_checking && ext_valid === 1'b1 && $isunknown({ext_a, ext_b})) begin
      errors++;
      $error("unknown extrinsic output at %0.3f ns: ext_a %b ext_b %b", $realtime, ext_a, ext_b);
    end
    if (clk_checking && mac_valid === 1'b1 && $isunknown(mac_llr)) begin
      errors++;
      $error("unknown mac output at %0.3f ns: mac_llr %b", $realtime, mac_llr);
    end
    if (clk_checking && ext_valid === 1'b1 && ext_ready) begin
      outputs++;
    end
  end

  // control outputs of the pclk side
  always @(posedge pclk) begin
    if (pclk_checking && $isunknown({pready, pslverr})) begin
      errors++;
      $error("unknown apb control output at %0.3f ns: pready %b pslverr %b", $realtime, pready, pslverr);
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    paddr <= address;
    pwdata <= data;
    pstrb <= 4'hf;
    pwrite <= 1;
    psel <= 1;
    @(posedge pclk);
    penable <= 1;
    @(posedge pclk);
    while (pready !== 1'b1) begin
      @(posedge pclk);
    end
    if (pslverr !== 1'b0) begin
      $error("write to %03h refused with pslverr %b", address, pslverr);
    end
    psel <= 0;
    penable <= 0;
    pwrite <= 0;
  endtask

  // +check_in_reset judges the outputs before reset has acted, where they must be unknown and the check must fail,
  // and +unprivileged writes with pprot[0] at 0, which the decoder must refuse
  initial begin
    if ($test$plusargs("check_in_reset")) begin
      clk_checking = 1;
      pclk_checking = 1;
    end
    if ($test$plusargs("unprivileged")) begin
      pprot = 3'b000;
    end
  end

  // each reset at its minimum length from an unknown start; rst_n with presetn also spans one clk edge
  // after the fourth pclk edge
  initial begin
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      begin
        repeat (4) @(posedge pclk);
        @(posedge clk);
      end
    join
    rst_n <= 1;
    @(posedge clk);
    clk_checking = 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    presetn <= 1;
    @(posedge pclk);
    pclk_checking = 1;

    // rate 1/2, scale 8, extrinsic scale 2
    apb_write(12'h000, 32'h0);
    apb_write(12'h004, 32'h28);

    // one terminated pass at full rate
    @(posedge clk);
    for (int step = 0; step < STEPS; step++) begin
      llr_valid <= 1;
      llr_a <= 5'($urandom_range(31));
      llr_b <= 5'($urandom_range(31));
      llr_last <= (step == STEPS - 1);
      do begin
        @(posedge clk);
      end while (llr_ready !== 1'b1);
    end
    llr_valid <= 0;
    llr_last <= 0;
    repeat (200) @(posedge clk);

    if (outputs != STEPS) begin
      errors++;
      $error("%0d extrinsic outputs for %0d steps", outputs, STEPS);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50us;
    $error("watchdog");
    $finish;
  end

endmodule
