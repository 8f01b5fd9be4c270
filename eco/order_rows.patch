diff --git a/rtl/psr_merge_ctrl.sv b/rtl/psr_merge_ctrl.sv
index c4cb01b..22729fe 100644
--- a/rtl/psr_merge_ctrl.sv
+++ b/rtl/psr_merge_ctrl.sv
@@ -166,13 +166,14 @@ module psr_merge_ctrl
   end
 
   // Tag pipeline, P1 to R
-  // Each field runs only as far as its last reader: nbr to P1, first to A3.
+  // Each field runs only as far as its last reader: nbr and order to P1, first to A3.
   logic [R:P1]                stage_valid;
   logic [SLOT_BITS-1:0]       stage_slot [P1:R];
   logic [ROW_BITS-1:0]        stage_row [P1:R];
   logic [A3:P1]               stage_first;
   logic [R:P1]                stage_last;
   logic                       p1_nbr;
+  logic                       p1_order;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -193,6 +194,7 @@ module psr_merge_ctrl
       stage_first <= {stage_first[A3-1:P1], p0_first};
       stage_last <= {stage_last[R-1:P1], p0_last};
       p1_nbr <= p0_nbr;
+      p1_order <= p0_order;
     end
   end
 
@@ -320,6 +322,9 @@ module psr_merge_ctrl
   assign sram_write_address = {stage_slot[R], stage_row[R]};
 
   // Event strobes
+  // A row whose local tag was wrong was counted as it left P0, so a wrong west
+  // tag at its pop is not counted again. STATUS.ORDER loses nothing by this,
+  // because the local event set it while the row was still in the pipeline.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       merge_event <= 1'b0;
@@ -328,7 +333,7 @@ module psr_merge_ctrl
     end else begin
       merge_event <= !stall_q && stage_valid[R];
       order_local_event <= !stall_q && p0_valid && p0_order;
-      order_west_event <= row_pop && west_mismatch;
+      order_west_event <= row_pop && west_mismatch && !p1_order;
     end
   end
 
