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
