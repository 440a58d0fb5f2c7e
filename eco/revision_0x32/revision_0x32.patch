--- a/rtl/revision_code.sv
+++ b/rtl/revision_code.sv
@@ -2,7 +2,7 @@
 // polarity beside it, so that a change of metal alone sets a new code.
 // Synthesis keeps this module's borders, so no constant passes them.
 module revision_code #(
-  parameter logic [7:0] VALUE = 8'h31
+  parameter logic [7:0] VALUE = 8'h32
 ) (
   output logic [7:0] code
 );
--- a/tb/trembler_model.sv
+++ b/tb/trembler_model.sv
@@ -8,7 +8,7 @@
 
 package trembler_model;
 
-  localparam logic [31:0] BLOCK_ID = 32'h544C_4231;
+  localparam logic [31:0] BLOCK_ID = 32'h544C_4232;
   localparam logic [31:0] FRAME_RESET = 32'h0001_0400;
   localparam int UNDEFINED = -1;
 
