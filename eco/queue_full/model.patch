--- a/model/fsync_model.sv
+++ b/model/fsync_model.sv
@@ -27,7 +27,7 @@
   localparam logic [3:0] GENERATOR_1 = 4'b1011;
 
   // register reset values
-  localparam logic [31:0] ID_VALUE = 32'h4653_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4653_0002;
   localparam int THRESHOLD_DEFAULT = 'h60;
   localparam int DC_SHIFT_DEFAULT = 6;
   localparam int HAMMING_MAX_DEFAULT = 4;
