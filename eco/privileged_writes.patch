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
