--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -41,6 +41,7 @@
   logic read_done;
   logic address_clk;
   logic read_clk;
+  logic error_seen;
 
   // ---------------------------------------------------------------------------
   // Address phase
@@ -114,6 +115,15 @@
     end
   end
 
+  // sticky error flag, read back in bit 31
+  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
+    if (!ahb_rst_n) begin
+      error_seen <= 1'b0;
+    end else begin
+      error_seen <= error_seen | hresp;
+    end
+  end
+
   // read data
   // read_done leaves out ~transfer, which is safe because hreadyout is low for
   // as long as bus_request is high.
@@ -129,7 +139,7 @@
     if (!ahb_rst_n) begin
       hrdata <= '0;
     end else begin
-      hrdata <= bus_rdata;
+      hrdata <= {bus_rdata[31] | error_seen, bus_rdata[30:0]};
     end
   end
 
