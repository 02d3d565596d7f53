--- a/rtl/wbx_ahb_regs.sv
+++ b/rtl/wbx_ahb_regs.sv
@@ -43,13 +43,14 @@
   logic        transfer;
   logic [11:0] address;
   logic        core_register;
-  logic        counter_register;
   logic [2:0]  core_select;
   logic [2:0]  counter_select;
   logic [31:0] read_value;
 
   logic [1:0]  state;
   logic        control_write;  // data phase of a BIST_CTRL write
+  logic        access_start;  // address phase of a core access
+  logic        request_raise;
 
   logic        busy;
   logic        done;
@@ -86,7 +87,6 @@
 
   always_comb begin
     core_register = 1'b0;
-    counter_register = 1'b0;
     core_select = 3'd0;
     case (address)
       12'h010: begin
@@ -94,7 +94,6 @@
       end
       12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: begin
         core_register = 1'b1;
-        counter_register = 1'b1;
         core_select = counter_select;
       end
       default: begin
@@ -115,7 +114,10 @@
 
   // TRANSFERS
   // Outputs are registered. Core registers hold HREADYOUT low until the acknowledge arrives,
-  // and answer ERROR while the core reset flag is seen. A write to a counter changes nothing.
+  // and answer ERROR while the core reset flag is seen.
+  assign access_start = state != CORE_WAIT && state != ERROR_FIRST && transfer && core_register && !flag_synced;
+  assign request_raise = state == CORE_WAIT && !access_request && link_up && !acknowledge_synced && !flag_synced;
+
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
       state <= READY;
@@ -124,9 +126,6 @@
       hrdata <= '0;
       control_write <= 1'b0;
       access_request <= 1'b0;
-      access_select <= '0;
-      access_write <= 1'b0;
-      access_clear <= '0;
     end else begin
       control_write <= 1'b0;
       case (state)
@@ -144,7 +143,6 @@
             access_request <= 1'b0;
           end else if (!access_request && link_up && !acknowledge_synced) begin
             access_request <= 1'b1;
-            access_clear <= hwdata[2:0];
           end
         end
         ERROR_FIRST: begin
@@ -160,11 +158,9 @@
               state <= ERROR_FIRST;
               hreadyout <= 1'b0;
               hresp <= 1'b1;
-            end else if (core_register && !(hwrite && counter_register)) begin
+            end else if (core_register) begin
               state <= CORE_WAIT;
               hreadyout <= 1'b0;
-              access_select <= core_select;
-              access_write <= hwrite;
             end else begin
               control_write <= hwrite && address == 12'h008;
             end
@@ -174,6 +170,19 @@
     end
   end
 
+  // ACCESS FIELDS
+  // Not reset: the core side reads them while it sees the request, which an AHB reset can leave
+  // high for two more core edges, so they change only while the request is low.
+  always_ff @(posedge hclk) begin
+    if (hresetn && access_start) begin
+      access_select <= core_select;
+      access_write <= hwrite;
+    end
+    if (hresetn && request_raise) begin
+      access_clear <= hwdata[2:0];
+    end
+  end
+
   // BIST CONTROL
   // A start sets busy and clears done at once. The request stays high until the core side
   // returns done for it, and is dropped with busy when the link to the core is lost.
--- a/rtl/wbx_conflict_counters.sv
+++ b/rtl/wbx_conflict_counters.sv
@@ -38,6 +38,8 @@
   logic        request_armed;  // request seen low since the link came up
   logic        access_now;
   logic        clear_now;
+  logic [2:0]  flag_clear;
+  logic [5:1]  counter_clear;  // by select code
   logic [31:0] selected;
 
   // EVENT POPCOUNTS
@@ -60,6 +62,8 @@
   end
 
   // COUNTERS
+  // A cleared counter loads the increment of its clear's edge, so the events of the cycle before
+  // still count, as a flag raised in the cycle of its clear stays set.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       conflict_count <= '0;
@@ -68,11 +72,11 @@
       malformed_count <= '0;
       copy_count <= '0;
     end else begin
-      conflict_count <= conflict_count + 32'(conflict_increment);
-      retry_count <= retry_count + 32'(retry_increment);
-      drop_count <= drop_count + 32'(drop_increment);
-      malformed_count <= malformed_count + 32'(malformed_increment);
-      copy_count <= copy_count + 32'(copy_increment);
+      conflict_count <= (counter_clear[1] ? 32'd0 : conflict_count) + 32'(conflict_increment);
+      retry_count <= (counter_clear[2] ? 32'd0 : retry_count) + 32'(retry_increment);
+      drop_count <= (counter_clear[3] ? 32'd0 : drop_count) + 32'(drop_increment);
+      malformed_count <= (counter_clear[4] ? 32'd0 : malformed_count) + 32'(malformed_increment);
+      copy_count <= (counter_clear[5] ? 32'd0 : copy_count) + 32'(copy_increment);
     end
   end
 
@@ -87,6 +91,13 @@
 
   assign access_now = ahb_link_ready & request_armed & request_synced & ~access_acknowledge;
   assign clear_now = access_now & access_write;
+  assign flag_clear = access_clear & {3{clear_now && access_select == 3'd0}};
+
+  always_comb begin
+    for (int code = 1; code <= 5; code++) begin
+      counter_clear[code] = clear_now && access_select == 3'(code);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -109,7 +120,7 @@
     if (!rst_n) begin
       err_flags <= '0;
     end else begin
-      err_flags <= (err_flags & ~(access_clear & {3{clear_now}})) | flag_set;
+      err_flags <= (err_flags & ~flag_clear) | flag_set;
     end
   end
 
