--- a/rtl/sic_apb_regs.sv
+++ b/rtl/sic_apb_regs.sv
@@ -34,7 +34,7 @@
   localparam logic [9:0] WORD_STATUS = 10'h008;
   localparam logic [9:0] WORD_STATE = 10'h009;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5349_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h5349_4312;  // major release 1, minor 2
 
   localparam sic_cfg_t RESET_CFG = '{
     code_en: 16'h0000,
