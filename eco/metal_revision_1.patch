Metal revision 1: bit 0 of the metal revision field reads high. The model and
the clear_readback vectors that it generates follow the RTL.

--- a/model/cpe_model.py
+++ b/model/cpe_model.py
@@ -18,7 +18,7 @@
 ID_VALUE = 0x43504531
 REVISION_MAJOR = 1
 REVISION_MINOR = 3
-METAL_REVISION = 0x00
+METAL_REVISION = 0x01
 REVISION_VALUE = REVISION_MAJOR << 16 | REVISION_MINOR << 8 | METAL_REVISION
 
 SET_STEP, SET_THRESH, SET_FLOOR, RESELECT, CLEAR, READ_REG, READ_BANK = range(1, 8)
--- a/rtl/cpe_ingress.sv
+++ b/rtl/cpe_ingress.sv
@@ -63,7 +63,7 @@
   localparam logic [35:0] ID_VALUE        = {4'(LANES), 32'h43504531};
   localparam logic [7:0]  REVISION_MAJOR  = 8'd1;
   localparam logic [7:0]  REVISION_MINOR  = 8'd3;
-  localparam logic [7:0]  METAL_REVISION  = 8'd0;
+  localparam logic [7:0]  METAL_REVISION  = 8'd1;
 
   // region reset and stall
   (* keep *) logic reset;
--- a/tests/cases/clear_readback/expect.hex
+++ b/tests/cases/clear_readback/expect.hex
@@ -239,7 +239,7 @@
 102030000000000000400
 10204000000000000000c
 102050000000000000000
-102060000000000010300
+102060000000000010301
 102070000000000000000
 102080000000000000000
 102090000000000000000
