--- a/model/README.rst
+++ b/model/README.rst
@@ -8,6 +8,10 @@
 acceptance edge of every step, and the output stage with its extrinsic scaling. The stored columns are carried from
 pass to pass as in the array, so positions older than a pass hold old data and are never selected.
 
+``Registers`` models the APB register map of the Fustian-SOVA ports and registers document, section Registers:
+the error response, the strobes, the timeout rule, the rule that only a privileged write (``pprot[0]`` at 1)
+changes a setting, and the count of accepted setting writes, each of which starts a transfer to the ``clk`` side.
+
 ``gen_cases.py`` writes the testbench's expected data into ``tests/cases/`` from fixed seeds. The files are
 generated and must not be edited. To regenerate them, or to regenerate them for another window, run::
 
--- a/model/sova_model.py
+++ b/model/sova_model.py
@@ -226,3 +226,59 @@
         last_flags[-1] = 1
     outputs = output_stage(selected, rows, rate, last_flags, ext_scale)
     return rows, selected, outputs
+
+
+# register map, as APB sees it
+OFFSET_CTRL = 0x000
+OFFSET_SCALE = 0x004
+OFFSET_TIMEOUT = 0x008
+OFFSET_STATUS = 0x00C
+OFFSET_INFO = 0x010
+TIMEOUT_MINIMUM = 64
+
+
+class Registers:
+    def __init__(self, window=DEFAULT_WINDOW, depth=32):
+        self.rate = 0
+        self.scale = 4
+        self.ext_scale = 0
+        self.timeout = 0
+        self.info = (depth << 8) | window
+        self.transfers = 0
+
+    def error(self, offset, write, prot):
+        if offset not in (OFFSET_CTRL, OFFSET_SCALE, OFFSET_TIMEOUT, OFFSET_STATUS, OFFSET_INFO):
+            return True
+        if write and offset in (OFFSET_STATUS, OFFSET_INFO):
+            return True
+        # only a privileged access writes the settings
+        return write and not prot & 1
+
+    def write(self, offset, data, strobes, prot):
+        if self.error(offset, True, prot):
+            return True
+        if offset == OFFSET_CTRL and strobes & 1:
+            self.rate = data & 1
+        if offset == OFFSET_SCALE and strobes & 1:
+            self.scale = data & 0xF
+            self.ext_scale = (data >> 4) & 3
+        if offset == OFFSET_TIMEOUT:
+            low = data & 0xFF if strobes & 1 else self.timeout & 0xFF
+            high = data & 0xFF00 if strobes & 2 else self.timeout & 0xFF00
+            value = high | low
+            self.timeout = TIMEOUT_MINIMUM if 0 < value < TIMEOUT_MINIMUM else value
+        # every accepted write to a setting sends all of them to the clk side
+        self.transfers += 1
+        return False
+
+    def read(self, offset, prot, status=0):
+        if self.error(offset, False, prot):
+            return 0, True
+        values = {
+            OFFSET_CTRL: self.rate,
+            OFFSET_SCALE: (self.ext_scale << 4) | self.scale,
+            OFFSET_TIMEOUT: self.timeout,
+            OFFSET_STATUS: status,
+            OFFSET_INFO: self.info,
+        }
+        return values[offset], False
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -249,6 +249,37 @@
     assert result.returncode == 0, result.stdout
 
 
+def settings(registers):
+    return (registers.rate, registers.scale, registers.ext_scale, registers.timeout, registers.transfers)
+
+
+def test_unprivileged_writes_change_nothing():
+    generator = random.Random(31)
+    registers = sova_model.Registers()
+    registers.write(sova_model.OFFSET_TIMEOUT, 0x1234, 3, 1)
+    offsets = [4 * index for index in range(8)] + [1, 2, 3, 0x7FC, 0xFFF]
+    for offset in offsets:
+        for strobes in range(16):
+            for prot in (0, 2, 4, 6):
+                before = settings(registers)
+                assert registers.write(offset, generator.getrandbits(32), strobes, prot), (offset, strobes, prot)
+                assert settings(registers) == before, (offset, strobes, prot)
+
+
+def test_privileged_writes_and_every_read():
+    registers = sova_model.Registers(window=12, depth=32)
+    for prot in range(8):
+        error = registers.write(sova_model.OFFSET_SCALE, 0x20 | prot, 1, prot)
+        assert error == (not prot & 1), prot
+        for offset, expected in ((sova_model.OFFSET_CTRL, 0), (sova_model.OFFSET_INFO, 0x200C)):
+            assert registers.read(offset, prot) == (expected, False), (offset, prot)
+        assert registers.read(0x014, prot) == (0, True), prot
+    assert (registers.scale, registers.ext_scale, registers.transfers) == (7, 2, 4)
+    assert registers.write(sova_model.OFFSET_TIMEOUT, 0x0005, 1, 1) is False
+    assert registers.timeout == sova_model.TIMEOUT_MINIMUM
+    assert registers.write(sova_model.OFFSET_STATUS, 0, 15, 1) is True
+
+
 def main():
     failures = 0
     for name, function in sorted(globals().items()):
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -7,6 +7,7 @@
   input  logic                   psel,
   input  logic                   penable,
   input  logic                   pwrite,
+  input  logic                   pprivileged,
   input  logic [15:0]            pwdata,
   input  logic [1:0]             pstrb,
   output logic [31:0]            prdata,
@@ -46,7 +47,8 @@
   assign hit_timeout = (paddr == ADDRESS_TIMEOUT);
   assign hit_status = (paddr == ADDRESS_STATUS);
   assign hit_info = (paddr == ADDRESS_INFO);
-  assign error = !(hit_ctrl | hit_scale | hit_timeout | hit_status | hit_info) | (pwrite & (hit_status | hit_info));
+  assign error = !(hit_ctrl | hit_scale | hit_timeout | hit_status | hit_info) | (pwrite & (hit_status | hit_info)) |
+                 (pwrite & !pprivileged);
 
   always_comb begin
     read_value = '0;
--- a/rtl/sova.sv
+++ b/rtl/sova.sv
@@ -28,7 +28,8 @@
   input  logic                   penable,
   input  logic                   pwrite,
   /* verilator lint_off UNUSEDSIGNAL */
-  // upper data bits and strobes select no field, pprot is ignored, scan ports are stitched after placement
+  // upper data bits and strobes select no field, only the privileged bit of pprot is read, scan ports are
+  // stitched after placement
   input  logic [31:0]            pwdata,
   input  logic [3:0]             pstrb,
   input  logic [2:0]             pprot,
@@ -137,6 +138,7 @@
     .psel             (psel),
     .penable          (penable),
     .pwrite           (pwrite),
+    .pprivileged      (pprot[0]),
     .pwdata           (pwdata[15:0]),
     .pstrb            (pstrb[1:0]),
     .prdata           (prdata),
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,6 +9,7 @@
 
 Inputs are driven and outputs sampled at the falling clock edge, which stands for the rising edge that follows.
 Both resets start every run together at their minimum length, ``presetn`` for 8 ``pclk`` cycles and ``rst_n`` for 8 ``clk`` cycles and through the first ``clk`` edge after the fourth ``pclk`` edge (specification, section Resets).
+Writes are privileged (``pprot[0]`` at 1) with ``pprot[2:1]`` drawn at random, and reads draw all of ``pprot``, except where the ``privilege`` run sets it.
 A run is chosen with ``+test=NAME``; ``+seed=N`` seeds the random gaps and ready patterns, ``+period_ns`` sets the ``clk`` period and ``+pclk_ns`` the ``pclk`` period (by default 10 ns below a 2.5 ns ``clk`` period and 25 ns above).
 ``+verbose`` prints every APB transfer and pass start.
 A watchdog ends a run after 400,000 cycles (``+limit_cycles``).
@@ -37,7 +38,7 @@
    * - credits, drain
      - no more than DEPTH steps hold credits, every credit is taken with the outputs stopped, and no step is accepted while both drain registers are busy
    * - clk reset, pclk reset, apb
-     - ``llr_ready``, ``ext_valid`` and ``mac_valid`` are low in the ``clk`` reset, ``pready`` is low in the ``pclk`` reset and high otherwise, accesses take no wait states, ``prdata`` and ``pslverr`` of every access match the register map
+     - ``llr_ready``, ``ext_valid`` and ``mac_valid`` are low in the ``clk`` reset, ``pready`` is low in the ``pclk`` reset and high otherwise, accesses take no wait states, ``prdata`` and ``pslverr`` of every access match the register map and the privilege rule
    * - status
      - ``PASSES``, ``TIMED_OUT``, ``BUSY`` and ``CONFIGURED`` match the bench's own pass count after the crossing has settled
    * - both resets
@@ -50,8 +51,16 @@
      - every app - L from -29 to 29 was met on each coded bit at each ``EXT_SCALE``, so every rounding tie and the start of saturation were checked in both signs
    * - write in drain (``ext_scale`` run)
      - each ``SCALE`` write timed into a drain ends while the pass before is open and the last step of the pass before that has not yet left
+   * - short load bound (``privilege`` run)
+     - each timed pass is accepted within three ``clk`` cycles after the short load bound of its rate write (``SCALE`` write after ``presetn``), so that the pass shows whether the load came within that bound
+   * - unprivileged writes (``privilege`` run)
+     - every offset class (each of the five registers, outside the table, unaligned) was met with all 16 strobe patterns between passes, during passes and in the two accesses that follow a settings write back to back, which end before its transfer can have finished
+   * - pprot values (``privilege`` run)
+     - every ``pprot`` value was met by writes and by reads at every offset class
+   * - write after reset (``privilege`` run)
+     - the first write after ``presetn`` had its setup phase in the cycle before the edge at which ``pready`` rises, in the cycle that ends at that edge and in the first cycle with ``pready`` high, and ``llr_ready`` rose within 12 ``pclk`` and 12 ``clk`` cycles of each ``rst_n`` that an unprivileged write followed
    * - test plan
-     - every pass runs with the settings its case data were made for (rate, SCALE, EXT_SCALE), which the bench tracks from its own APB writes and resets; a write counts from the edge that ends its access phase
+     - every pass runs with the settings its case data were made for (rate, SCALE, EXT_SCALE), which the bench tracks from its own APB writes and resets; a write counts from the edge that ends its access phase, and a write that the ``privilege`` run times counts as loaded after the short bound (2 ``pclk`` and 4 ``clk`` cycles), which requires that no settings write or reset came within twice the long bound (8 ``pclk`` and 12 ``clk`` cycles) before it, or after ``presetn`` alone that it ends at least 7 ``pclk`` and 8 ``clk`` cycles after the edge at which ``pready`` rises, because the reset values leave at the next edge and a transfer ends its four phases within the long bound less the short one
 
 Runs
 ----
@@ -95,6 +104,11 @@
    * - ``ext_scale``
      - the ext_scale case: every ``EXT_SCALE`` at both rates back to back at full rate, the settings of each pass written just after the pass before it has started, while the tail of the pass before that still drains, and loaded while the running pass keeps its own (``SCALE`` 0x34 among them); the same passes with gaps of 1 to 12 cycles and random ready, and back to back with a few gaps, so that steps of every ``EXT_SCALE`` drain and leave from positions 0 to 5; short passes whose settings change in a pause halfway through, so that both drain registers hold tails of different ``EXT_SCALE`` at once
      - E6
+   * - ``privilege``
+     - reads of every offset class with every ``pprot`` and privileged writes of random data and strobes with each privileged ``pprot``; between passes, unprivileged writes of every offset class with every strobe pattern, each read back, and a pass at the privileged settings after each group; nine timed rate writes, each behind an unprivileged write to a setting and with two more behind it, with the pass at the new rate offered in the first cycle after the short load bound, and unprivileged writes to the settings at least every 4 ``pclk`` cycles between them, so that an extra transfer, started by one of them or following the transfer in flight, would hold back the next load and that pass would run at the old rate; passes with gaps and a pause of 1,200 cycles under unprivileged writes, each read back, with the next pass's settings written at each pass start and two unprivileged writes behind them; 56 privileged writes of a setting's own value, each followed back to back by two unprivileged writes; a timeout of 64 kept against unprivileged writes of 0 and 65,535 over two passes that end by it; ``presetn`` alone and ``rst_n`` alone between passes, each followed by an unprivileged write to each setting as the first access, its setup phase starting at the first, second or third falling ``pclk`` edge after the pin rises, and read back at once, with the passes after ``presetn`` at the reset values, or at a new ``SCALE`` alone where a timed write follows, and those after ``rst_n`` at the settings held before, the first step offered in the first cycle after ``rst_n``; that ``SCALE`` write is timed as soon as the reset values' transfer has ended, with its pass offered after the short load bound, so that a transfer started by the unprivileged write would hold back that load
+     - privilege rule (Fustian-SOVA ports and registers, section Registers)
+
+After ``rst_n`` the ports bound neither the start nor the number of the transfers that send the settings again, so no write can be timed against them, and a transfer started by an unprivileged write just after ``rst_n`` is not checked.
 
 R7 and R8 are timing findings. They are covered by the placed timing runs at the slow corner, not by the bench.
 The four-state reset simulation that R4 also names is ``tb/reset_xcheck.sv``.
--- a/tb/reset_xcheck.sv
+++ b/tb/reset_xcheck.sv
@@ -39,7 +39,8 @@
   logic pwrite = 0;
   logic [31:0] pwdata = '0;
   logic [3:0] pstrb = '0;
-  logic [2:0] pprot = '0;
+  // settings are written by privileged accesses only
+  logic [2:0] pprot = 3'b001;
   logic [31:0] prdata;
   logic pready;
   logic pslverr;
@@ -100,17 +101,24 @@
     while (pready !== 1'b1) begin
       @(posedge pclk);
     end
+    if (pslverr !== 1'b0) begin
+      $error("write to %03h refused with pslverr %b", address, pslverr);
+    end
     psel <= 0;
     penable <= 0;
     pwrite <= 0;
   endtask
 
-  // +check_in_reset judges the outputs before reset has acted, where they must be unknown and the check must fail
+  // +check_in_reset judges the outputs before reset has acted, where they must be unknown and the check must fail,
+  // and +unprivileged writes with pprot[0] at 0, which the decoder must refuse
   initial begin
     if ($test$plusargs("check_in_reset")) begin
       clk_checking = 1;
       pclk_checking = 1;
     end
+    if ($test$plusargs("unprivileged")) begin
+      pprot = 3'b000;
+    end
   end
 
   // each reset at its minimum length from an unknown start; rst_n with presetn also spans one clk edge
--- a/tb/sova_tb.sv
+++ b/tb/sova_tb.sv
@@ -276,6 +276,7 @@
     logic [20:0] history_rels;
     int computed;
     int off_nominal;
+    realtime start_time;
   endclass
 
   step_record steps[$];
@@ -313,6 +314,14 @@
     return 12.0 * pclk_ns + 12.0 * period_ns;
   endfunction
 
+  // end of the last settings write or reset; its transfer starts by the long load bound and ends by that bound
+  // after its start, so after quiet_time() no transfer is in flight and the next write loads within the short bound
+  realtime settings_sent = 0.0;
+
+  function automatic realtime quiet_time();
+    return 2.0 * (8.0 * pclk_ns + 12.0 * period_ns);
+  endfunction
+
   // a change starts at the edge that ends the write's access phase (`at`), and the clk side may load it
   // until settle_time() after the write
   function automatic void config_change_begins(realtime at = -1.0);
@@ -551,6 +560,7 @@
       p.first = steps.size();
       p.count = 0;
       p.open = 1'b1;
+      p.start_time = $realtime;
       if (reload_pending || $realtime > change_end) begin
         reload_pending = 1'b0;
         p.rate = reg_rate;
@@ -859,19 +869,49 @@
     forever #(pclk_ns / 2.0) pclk = ~pclk;
   end
 
-  // apb master
-  function automatic bit apb_error(logic [11:0] addr, bit write);
+  // apb master, with the coverage of the privilege rule by offset class (the five registers, outside the
+  // table, unaligned)
+  bit [15:0] unprivileged_between[7];
+  bit [15:0] unprivileged_during[7];
+  bit [15:0] unprivileged_in_flight[7];
+  bit [7:0] write_protections[7];
+  bit [7:0] read_protections[7];
+
+  function automatic int offset_class(logic [11:0] addr);
+    if (addr[1:0] != 2'b00) return 6;
+    if (addr > ADDR_INFO) return 5;
+    return int'(addr[4:2]);
+  endfunction
+
+  // the two accesses that follow a settings write back to back end 2 and 4 pclk cycles after it, before its
+  // four-phase transfer can have finished
+  function automatic void note_write(logic [11:0] addr, logic [3:0] strb, realtime ended);
+    int place = offset_class(addr);
+    write_protections[place][pprot] = 1'b1;
+    if (pprot[0]) return;
+    if (passes.size() > 0 && passes[passes.size() - 1].open) unprivileged_during[place][strb] = 1'b1;
+    else unprivileged_between[place][strb] = 1'b1;
+    if (ended - settings_sent < 4.5 * pclk_ns) unprivileged_in_flight[place][strb] = 1'b1;
+  endfunction
+
+  function automatic bit apb_error(logic [11:0] addr, bit write, bit privileged);
+    if (write && !privileged) return 1'b1;
     if (addr[1:0] != 2'b00) return 1'b1;
     if (addr > ADDR_INFO) return 1'b1;
     if (write && (addr == ADDR_STATUS || addr == ADDR_INFO)) return 1'b1;
     return 1'b0;
   endfunction
 
+  // a chained access leaves psel high, so that the next one starts its setup phase at once
+  bit apb_chained = 1'b0;
+
   task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
-                            output logic [31:0] rdata, output bit error, input int start_wait = -1);
+                            output logic [31:0] rdata, output bit error, input int start_wait = -1,
+                            input int prot = -1, input bit chain = 1'b0);
     int waited;
     bit started_clean;
-    if (start_wait < 0) repeat ($urandom_range(2, 1)) @(negedge pclk);
+    if (apb_chained) apb_chained = 1'b0;
+    else if (start_wait < 0) repeat ($urandom_range(2, 1)) @(negedge pclk);
     else if (start_wait == 0) @(negedge pclk);
     else repeat (start_wait) @(negedge pclk);
     started_clean = (pclk_reset_history == 4'b0000) && presetn;
@@ -881,7 +921,11 @@
     pwrite = write;
     pwdata = write ? data : 32'($urandom);
     pstrb = write ? strb : 4'd0;
-    pprot = 3'($urandom);
+
+    // writes are privileged unless asked otherwise, and pprot bits 2 and 1 are drawn at random
+    if (prot >= 0) pprot = 3'(prot);
+    else if (write) pprot = {2'($urandom), 1'b1};
+    else pprot = 3'($urandom);
     @(negedge pclk);
     penable = 1'b1;
     waited = 0;
@@ -895,6 +939,10 @@
     rdata = prdata;
     error = pslverr;
     @(negedge pclk);
+    if (chain) begin
+      apb_chained = 1'b1;
+      return;
+    end
     psel = 1'b0;
     penable = 1'b0;
     paddr = 12'($urandom);
@@ -913,18 +961,25 @@
     endcase
   endfunction
 
-  task automatic apb_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf, int start_wait = -1);
+  // short_bound: no transfer is in flight, so the clk side loads within 2 pclk and 4 clk cycles
+  task automatic apb_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf, int start_wait = -1,
+                           int prot = -1, bit chain = 1'b0, bit short_bound = 1'b0);
     logic [31:0] rdata;
     bit error;
     bit expect_error;
     logic [15:0] timeout;
-    expect_error = apb_error(addr, 1'b1);
-    apb_access(1'b1, addr, data, strb, rdata, error, start_wait);
-    if (verbose) $display("%0t apb write %03h %08h strobes %b", $time, addr, data, strb);
-    check("apb", error == expect_error, $sformatf("write %03h: pslverr %0d, expected %0d", addr, error, expect_error));
+    realtime ended;
+    expect_error = apb_error(addr, 1'b1, prot < 0 || prot[0]);
+    apb_access(1'b1, addr, data, strb, rdata, error, start_wait, prot, chain);
+
+    // apb_access returns at the falling edge after the one that ended the access
+    ended = $realtime - 0.5 * pclk_ns;
+    if (verbose) $display("%0t apb write %03h %08h strobes %b prot %b", $time, addr, data, strb, pprot);
+    check("apb", error == expect_error, $sformatf("write %03h prot %b: pslverr %0d, expected %0d", addr, pprot, error,
+                                                 expect_error));
+    note_write(addr, strb, ended);
     if (!expect_error) begin
-      // apb_access returns at the falling edge after the one that ended the access
-      config_change_begins($realtime - 0.5 * pclk_ns);
+      config_change_begins(ended);
       case (addr)
         ADDR_CTRL: if (strb[0]) reg_rate = data[0];
         ADDR_SCALE: if (strb[0]) {reg_ext_scale, reg_scale} = data[5:0];
@@ -938,14 +993,22 @@
         default: ;
       endcase
       config_change_begins();
+      if (short_bound) begin
+        check("test plan", ended - settings_sent >= quiet_time(),
+              $sformatf("write %03h given the short load bound while a transfer may be in flight", addr));
+        change_end = ended + 2.0 * pclk_ns + 4.0 * period_ns;
+      end
+      settings_sent = ended;
     end
   endtask
 
-  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, input int start_wait = -1);
+  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, input int start_wait = -1, input int prot = -1,
+                          input bit chain = 1'b0);
     bit error;
     bit expect_error;
-    expect_error = apb_error(addr, 1'b0);
-    apb_access(1'b0, addr, 32'd0, 4'd0, rdata, error, start_wait);
+    expect_error = apb_error(addr, 1'b0, 1'b1);
+    apb_access(1'b0, addr, 32'd0, 4'd0, rdata, error, start_wait, prot, chain);
+    read_protections[offset_class(addr)][pprot] = 1'b1;
     check("apb", error == expect_error, $sformatf("read %03h: pslverr %0d, expected %0d", addr, error, expect_error));
     if (expect_error) check("apb", rdata == 32'd0, $sformatf("read %03h with error returned %08h", addr, rdata));
     else if (addr != ADDR_STATUS && !(addr == ADDR_INFO && info_value < 0))
@@ -1062,6 +1125,7 @@
     repeat (length) @(posedge clk);
     #(period_ns * 0.29);
     rst_n = 1'b1;
+    settings_sent = $realtime + settle_time();
   endtask
 
   task automatic pulse_presetn(int length = 8);
@@ -1078,6 +1142,7 @@
     #(pclk_ns * 0.33);
     presetn = 1'b1;
     change_end = $realtime + settle_time();
+    settings_sent = change_end;
   endtask
 
   // both resets within one clk cycle, each released after its own minimum
@@ -1103,6 +1168,7 @@
         presetn = 1'b1;
         both_in_reset = 1'b0;
         change_end = $realtime + settle_time();
+        settings_sent = change_end;
       end
     join
   endtask
@@ -1134,6 +1200,7 @@
       end
     join
     change_end = $realtime + settle_time();
+    settings_sent = change_end;
     read_info();
     apb_read(ADDR_CTRL, value);
     apb_read(ADDR_SCALE, value);
@@ -1839,6 +1906,328 @@
     check_status(1'b0);
   endtask
 
+  // an address of each offset class: a register, outside the table (often an alias of a setting in the upper
+  // address bits), or unaligned
+  function automatic logic [11:0] address_in(int place);
+    case (place)
+      5: return ($urandom_range(1, 0) == 1) ? {7'($urandom_range(127, 1)), 5'(4 * $urandom_range(2, 0))}
+                                            : 12'(4 * $urandom_range(1023, 5));
+      6: return {10'($urandom_range(4, 0)), 2'($urandom_range(3, 1))};
+      default: return 12'(4 * place);
+    endcase
+  endfunction
+
+  // unprivileged write number k: offset class k % 7 unless given and strobes k % 16, so that 112 consecutive
+  // numbers meet every pair, pprot 0, 2, 4 and 6 in turn, and data that would change the setting aimed at
+  int unprivileged_count = 0;
+
+  task automatic unprivileged_write(int number, bit chain = 1'b0, int place = -1, int start_wait = 0);
+    logic [11:0] addr;
+    logic [31:0] data;
+    logic [15:0] timeout;
+    addr = address_in((place < 0) ? number % 7 : place);
+    data = $urandom;
+    case (addr[4:2])
+      3'd0: data[0] = !reg_rate;
+      3'd1: data[5:0] = {reg_ext_scale, reg_scale} ^ 6'($urandom_range(63, 1));
+      3'd2: begin
+        // small values would end the pauses of later passes by a timeout
+        do begin
+          case ($urandom_range(2, 0))
+            0: timeout = 16'($urandom_range(200, 1));
+            1: timeout = 16'd0;
+            default: timeout = 16'($urandom);
+          endcase
+        end while (((timeout != 0 && timeout < 64) ? 16'd64 : timeout) == reg_timeout);
+        data[15:0] = timeout;
+      end
+      default: ;
+    endcase
+    apb_write(addr, data, 4'(number), start_wait, 2 * (unprivileged_count % 4), chain);
+    unprivileged_count++;
+  endtask
+
+  task automatic read_settings();
+    logic [31:0] value;
+    apb_read(ADDR_CTRL, value, 0, -1, 1'b1);
+    apb_read(ADDR_SCALE, value, 0, -1, 1'b1);
+    apb_read(ADDR_TIMEOUT, value, 0);
+  endtask
+
+  // the first step of the pass is offered in the first clk cycle after the load bound
+  task automatic plan_after_load(int pass_number);
+    plan_pass(pass_number, 0, $rtoi((change_end - $realtime) / period_ns) + 1);
+  endtask
+
+  // the reset values leave at the first pclk edge out of reset at the latest, and a transfer with none in
+  // flight ends its four phases within the long load bound less the short one
+  function automatic realtime reset_transfer_end(realtime released);
+    return released + 7.0 * pclk_ns + 8.0 * period_ns;
+  endfunction
+
+  // setup phase of the first write after presetn against the edge at which pready rises: one cycle before
+  // it (wait states), ending at it, and in the first cycle with pready high
+  bit [2:0] presetn_setup_seen = '0;
+
+  // presetn alone between passes, then an unprivileged write to setting `place`, whose setup phase starts at
+  // the `delay`-th falling pclk edge after the pin rises, read back at once. With `timed`, a privileged SCALE
+  // write follows as soon as the reset values' transfer has ended, and its pass starts just after the short
+  // load bound, so that a transfer started by the unprivileged write would hold back that load.
+  task automatic write_after_presetn(int delay, int place, bit timed, int number);
+    int timed_pass = case_pass("settings", 2);
+    logic [11:0] address = 12'(4 * place);
+    logic [31:0] value;
+    realtime released;
+    realtime setup_end;
+    realtime bound;
+    int cycles;
+    int waits;
+
+    // settings apart from the reset values, and no transfer in flight
+    apb_write(ADDR_CTRL, 32'd1);
+    apb_write(ADDR_SCALE, 32'h0000_0039);
+    apb_write(ADDR_TIMEOUT, 32'd300);
+    while ($realtime < settings_sent + quiet_time()) @(posedge pclk);
+
+    fork
+      pulse_presetn(8);
+      begin
+        @(posedge presetn);
+        fork
+          begin
+            @(posedge psel);
+            setup_end = $realtime + 0.5 * pclk_ns;
+          end
+          begin
+            @(negedge pclk iff pready);
+            released = $realtime - 0.5 * pclk_ns;
+          end
+        join
+      end
+      begin
+        @(posedge presetn);
+        unprivileged_write(number, 1'b1, place, delay);
+        apb_read(address, value, 0);
+      end
+    join
+    cycles = $rtoi((setup_end - released) / pclk_ns + 1.5) - 1;
+    if (cycles >= -1 && cycles <= 1) presetn_setup_seen[cycles + 1] = 1'b1;
+
+    if (timed) begin
+      // counted as sent so that the reset values' transfer has ended a quiet time later
+      settings_sent = reset_transfer_end(released) - quiet_time();
+      waits = $rtoi($ceil((reset_transfer_end(released) - released) / pclk_ns))
+              - $rtoi(($realtime - released) / pclk_ns) - 2;
+      check("test plan", waits >= 1, "no room for the timed write after presetn");
+      apb_write(ADDR_SCALE, {26'($urandom), c_ext[pass_line[timed_pass]], c_scale[pass_line[timed_pass]]}, 4'hf,
+                waits, -1, 1'b1, 1'b1);
+      bound = change_end;
+      plan_after_load(timed_pass);
+      read_settings();
+      wait_plan();
+      check("short load bound", passes[passes.size() - 1].start_time > bound
+                                && passes[passes.size() - 1].start_time <= bound + 2.5 * period_ns,
+            $sformatf("pass after presetn started %0.3f ns after its load bound",
+                      passes[passes.size() - 1].start_time - bound));
+    end else begin
+      read_settings();
+      wait_settled();
+      plan_pass(case_pass("settings", 0), 0);
+      wait_plan();
+    end
+    wait_outputs();
+  endtask
+
+  // rst_n alone between passes, `phase` clk cycles after a pclk edge, with the first step of a pass at the
+  // settings held before offered in the first cycle after it, and an unprivileged write to setting `place`,
+  // whose setup phase starts at the `delay`-th falling pclk edge after the pin rises, read back at once while
+  // the pclk side sends the settings again
+  task automatic write_after_rst_n(int phase, int delay, int place, int pass_number, int number);
+    logic [31:0] value;
+    realtime released;
+    set_pass_settings(pass_number);
+    while ($realtime < settings_sent + quiet_time()) @(posedge pclk);
+    @(posedge pclk);
+    wait_clk(phase);
+    fork
+      pulse_rst_n(8, 1'b1);
+      begin
+        wait (clk_reset_history[0]);
+        @(posedge clk);
+        plan_pass(pass_number, 0);
+      end
+      begin
+        @(posedge rst_n);
+        unprivileged_write(number, 1'b1, place, delay);
+        apb_read(12'(4 * place), value, 0);
+      end
+      begin
+        @(posedge rst_n);
+        released = $realtime;
+        while (!llr_ready && $realtime < released + settle_time()) @(negedge clk);
+        check("write after reset", llr_ready, "llr_ready still low a settling time after rst_n");
+      end
+    join
+    wait_plan();
+    wait_outputs();
+  endtask
+
+  // unprivileged writes at every offset with every strobe pattern, between passes, during passes and while a
+  // settings transfer is in flight; privileged writes and reads with every pprot
+  task automatic test_privilege();
+    int settings_base = case_pass("settings", 0);
+    int ext_base = case_pass("ext_scale", 0);
+    int timed[9];
+    realtime bounds[9];
+    int first;
+    int number;
+    int flight;
+    int timeout_pass;
+    logic [11:0] address;
+    logic [31:0] value;
+
+    // reads of every offset class with every pprot, and privileged writes with random data and strobes
+    for (int prot = 0; prot < 8; prot++) begin
+      for (int place = 0; place < 7; place++) apb_read(address_in(place), value, 0, prot);
+    end
+    for (int round = 0; round < 28; round++) begin
+      apb_write(address_in(round % 7), $urandom, 4'($urandom), 0, 2 * (round % 4) + 1);
+      read_settings();
+    end
+
+    // between passes: 28 unprivileged writes, each read back, then a pass at the privileged settings
+    apb_write(ADDR_TIMEOUT, 32'd0);
+    number = 0;
+    for (int i = 0; i < 4; i++) begin
+      set_pass_settings(settings_base + i);
+      wait_settled();
+      repeat (28) begin
+        unprivileged_write(number++);
+        read_settings();
+      end
+      plan_pass(settings_base + i, 0);
+      wait_plan();
+    end
+    wait_outputs();
+
+    // timed rate writes: each follows an unprivileged write to a setting back to back and has two more behind
+    // it, and its pass starts just after the short load bound. Unprivileged writes to the settings go on at
+    // least every 4 pclk cycles until the next rate write, so that every transfer meets one, and a transfer
+    // started by any of them, or one that follows the transfer in flight, is still running then and holds back
+    // that write's load past its pass start.
+    for (int j = 0; j < 4; j++) timed[j] = case_pass("extreme", j);
+    for (int j = 0; j < 3; j++) timed[4 + j] = case_pass("ties", j);
+    timed[7] = case_pass("random", 0);
+    timed[8] = case_pass("erased", 0);
+    apb_write(ADDR_SCALE, {26'($urandom), 2'd0, 4'd15});
+    apb_write(ADDR_CTRL, 32'd1);
+    first = passes.size();
+    flight = 0;
+    number = 0;
+    for (int j = 0; j < 9; j++) begin
+      forever begin
+        unprivileged_write(number, 1'b1, number % 3);
+        number++;
+        if ($realtime + pclk_ns >= settings_sent + quiet_time() && passes.size() == first + j
+            && (j == 0 || !passes[first + j - 1].open)) break;
+        if (number % 2 == 0) apb_read(12'(4 * (number / 2 % 3)), value, 0, -1, 1'b1);
+      end
+      apb_write(ADDR_CTRL, {31'($urandom) << 1, c_rate[pass_line[timed[j]]]}, 4'hf, 0, -1, 1'b1, 1'b1);
+      bounds[j] = change_end;
+      plan_after_load(timed[j]);
+      unprivileged_write(flight++, 1'b1);
+      unprivileged_write(flight++, 1'b1);
+    end
+    read_settings();
+    wait_plan();
+    for (int j = 0; j < 9; j++) begin
+      check("short load bound", passes[first + j].start_time > bounds[j]
+                                && passes[first + j].start_time <= bounds[j] + 2.5 * period_ns,
+            $sformatf("pass %0d started %0.3f ns after its load bound", first + j, passes[first + j].start_time - bounds[j]));
+    end
+    wait_outputs();
+
+    // during passes: the ext_scale passes with gaps and a pause of 1,200 cycles; the next pass's settings are
+    // written just after each pass starts, two unprivileged writes follow them back to back, and more go on,
+    // each read back, while the pass runs
+    set_pass_settings(ext_base);
+    wait_settled();
+    first = passes.size();
+    for (int i = 0; i < 8; i++) begin
+      plan_pass(ext_base + i, 1);
+      plan[plan.size() - pass_length[ext_base + i] / 2].gap = 1200;
+    end
+    number = 0;
+    for (int i = 0; i < 8; i++) begin
+      while (passes.size() <= first + i) @(posedge clk);
+      if (i < 7) begin
+        apb_write(ADDR_CTRL, {31'($urandom) << 1, c_rate[pass_line[ext_base + i + 1]]}, 4'hf, 0, -1, 1'b1);
+        apb_write(ADDR_SCALE, {26'($urandom), c_ext[pass_line[ext_base + i + 1]], c_scale[pass_line[ext_base + i + 1]]},
+                  4'hf, 0, -1, 1'b1);
+        unprivileged_write(flight++, 1'b1);
+        unprivileged_write(flight++, 1'b1);
+        read_settings();
+      end
+      while (passes[first + i].open) begin
+        unprivileged_write(number++);
+        read_settings();
+      end
+    end
+    wait_plan();
+    wait_outputs();
+
+    // in flight: a privileged write of a setting's own value starts a transfer, and two unprivileged writes
+    // follow it back to back; 56 rounds meet every offset class with every strobe pattern, and each setting
+    // with every privileged pprot
+    for (int round = 0; round < 56; round++) begin
+      address = 12'(4 * (round % 3));
+      apb_write(address, register_value(address), 4'($urandom), 0, 2 * (round % 4) + 1, 1'b1);
+      unprivileged_write(flight++, 1'b1);
+      unprivileged_write(flight++, 1'b1);
+      read_settings();
+    end
+    wait_settled();
+    plan_pass(ext_base + 7, 0);
+    wait_plan();
+
+    // a timeout of 64 kept against unprivileged writes of 0 and 65,535: two runs of a pass that ends by it
+    timeout_pass = case_pass("timeout", 2);
+    set_pass_settings(timeout_pass);
+    apb_write(ADDR_TIMEOUT, 32'd64);
+    wait_settled();
+    apb_write(ADDR_TIMEOUT, 32'd0, 4'b0011, 0, 0);
+    apb_write(ADDR_TIMEOUT, 32'h0000_ffff, 4'b0011, 0, 6);
+    read_settings();
+    repeat (2) begin
+      plan_pass(timeout_pass, 0);
+      wait_plan();
+      wait_pass_closed();
+    end
+    wait_outputs();
+    check_status(1'b0);
+
+    // every offset class with every strobe pattern in each case, and every pprot
+    for (int place = 0; place < 7; place++) begin
+      check("unprivileged writes", &unprivileged_between[place] && &unprivileged_during[place]
+                                   && &unprivileged_in_flight[place],
+            $sformatf("offset class %0d, strobe patterns met between passes %016b, during passes %016b, in flight %016b",
+                      place, unprivileged_between[place], unprivileged_during[place], unprivileged_in_flight[place]));
+      check("pprot values", &write_protections[place] && &read_protections[place],
+            $sformatf("offset class %0d, pprot values met by writes %08b, by reads %08b", place,
+                      write_protections[place], read_protections[place]));
+    end
+
+    // the first write after each reset alone, unprivileged, at each setting
+    for (int i = 0; i < 12; i++) write_after_presetn(1 + i % 3, (i < 9) ? i / 3 : (i + 1) % 3, i < 9, 16 * i + 15);
+    check("write after reset", &presetn_setup_seen,
+          $sformatf("setup phases after presetn met %03b (first cycle with pready high, ending where it rises, before)",
+                    presetn_setup_seen));
+    for (int i = 0; i < 12; i++) begin
+      write_after_rst_n(i, 1 + i % 3, (i / 3) % 3, case_pass("ext_scale", (i % 2) ? 7 : 5), 16 * i + 15);
+    end
+    check_status(1'b0);
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -1852,6 +2241,7 @@
       "reset_clk": test_reset_clk();
       "reset_apb": test_reset_apb();
       "ext_scale": test_ext_scale();
+      "privilege": test_privilege();
       default: check("test plan", 0, {"unknown test ", name});
     endcase
   endtask
