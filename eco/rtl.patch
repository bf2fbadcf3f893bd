--- a/rtl/llr_link_regs.v
+++ b/rtl/llr_link_regs.v
@@ -38,7 +38,7 @@
 
     localparam integer COUNTERS = 7;
 
-    localparam [15:0] TIMEOUT_RESET = 16'd512;
+    localparam [15:0] TIMEOUT_RESET = 16'd320;
 
     // DECODE
     wire write_access = reg_valid & reg_write;
--- a/rtl/llr_regfile.v
+++ b/rtl/llr_regfile.v
@@ -123,7 +123,7 @@
     end
 
     // BLOCK READ
-    assign block_read = (block_index_q == INDEX_ID) ? {16'h4C52, 8'd1, LINK_COUNT} :
+    assign block_read = (block_index_q == INDEX_ID) ? {16'h4C52, 8'd2, LINK_COUNT} :
                         (block_index_q == INDEX_ENABLE) ? {{(32-LINKS){1'b0}}, enable_q} :
                         (block_index_q == INDEX_STATUS) ? {15'd0, bar_pending, 4'd0, bar_cycle} :
                         (block_index_q == INDEX_EARLY) ? {16'd0, early_count_q} :
