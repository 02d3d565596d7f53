--- a/rtl/wbx_ahb_regs.sv
+++ b/rtl/wbx_ahb_regs.sv
@@ -39,6 +39,7 @@
   logic        done_synced;
   logic        acknowledge_synced;
   logic        link_up;
+  logic [2:0]  down_cycles;  // hclk cycles of link down, up to 4
 
   logic        transfer;
   logic [11:0] address;
@@ -68,12 +69,23 @@
   );
 
   // LINK STATE
+  // Link down falls only after 4 cycles. Link ready sampled by then is the core side's answer to
+  // it even with both crossings at their bound, so a link-ready high that answered an earlier link
+  // down, which a second core reset can leave in flight, is never taken for the link coming up.
+  always_ff @(posedge hclk) begin
+    if (!hresetn || !link_down) begin
+      down_cycles <= '0;
+    end else if (down_cycles != 3'd4) begin
+      down_cycles <= down_cycles + 3'd1;
+    end
+  end
+
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       link_down <= 1'b1;
     end else if (flag_synced) begin
       link_down <= 1'b1;
-    end else if (!ready_synced) begin
+    end else if (!ready_synced && down_cycles == 3'd4) begin
       link_down <= 1'b0;
     end
   end
--- a/rtl/wbx_bist_control.sv
+++ b/rtl/wbx_bist_control.sv
@@ -208,12 +208,11 @@
   end
 
   // RESULTS
-  // Each side keeps its own copy, stable while its done is high.
+  // Each side keeps its own copy, loaded as its done rises and held until the next run ends. Not
+  // reset: the other side may catch done just before a core reset clears it, and takes the copy
+  // two of its own edges later.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      ahb_bist_fail <= '0;
-      tap_bist_fail <= '0;
-    end else if (run_end) begin
+    if (run_end) begin
       if (ahb_in_run) begin
         ahb_bist_fail <= engine_fail;
       end
--- a/rtl/wbx_tap.sv
+++ b/rtl/wbx_tap.sv
@@ -48,6 +48,7 @@
   logic        ready_synced;
   logic        done_synced;
   logic        link_up;
+  logic [1:0]  down_cycles;  // tck cycles of link down, up to 3
 
   logic        busy;
   logic        done;
@@ -149,12 +150,26 @@
     .q     ({done_synced, ready_synced, flag_synced})
   );
 
+  // Link down falls only after 3 cycles, counted from the release of trst_n where that raised it.
+  // Link ready sampled by then is the core side's answer to it, so a link-ready high that answered
+  // an earlier link down, which a second core reset can leave in flight, is never taken for the
+  // link coming up. The synchronizer's reset value is not taken for an answer either.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      down_cycles <= '0;
+    end else if (!link_down) begin
+      down_cycles <= '0;
+    end else if (down_cycles != 2'd3) begin
+      down_cycles <= down_cycles + 2'd1;
+    end
+  end
+
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       link_down <= 1'b1;
     end else if (state == TEST_LOGIC_RESET || flag_synced) begin
       link_down <= 1'b1;
-    end else if (!ready_synced) begin
+    end else if (!ready_synced && down_cycles == 2'd3) begin
       link_down <= 1'b0;
     end
   end
