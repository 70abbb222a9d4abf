diff -ru a/rtl/slowtime/register_file.sv b/rtl/slowtime/register_file.sv
--- a/rtl/slowtime/register_file.sv
+++ b/rtl/slowtime/register_file.sv
@@ -51,7 +51,7 @@
     localparam logic [7:0] ADDRESS_DROPPED = 8'h13;
 
     localparam logic [23:0] ID_PREFIX = 24'h534C_54;
-    localparam logic [7:0] REVISION = 8'h33;
+    localparam logic [7:0] REVISION = 8'h34;
 
     logic [31:0] seed_register;
     logic        start_delayed_flag;
@@ -59,10 +59,12 @@
     logic [7:0]  tag_errors [4];
     logic [15:0] dropped;
     logic        write_strobe;
+    logic        read_dropped;
     logic        clear_start_delayed;
     logic [7:0]  revision;
 
     assign write_strobe = access_valid && access_write;
+    assign read_dropped = access_valid && !access_write && access_address == ADDRESS_DROPPED;
     assign clear_start_delayed = write_strobe && access_address == ADDRESS_STATUS && access_write_data[1];
 
     // REVISION
@@ -158,9 +160,13 @@
         end
     end
 
+    // A read of DROPPED clears the count in the cycle in which the register port
+    // takes the value, and a drop in that cycle is counted after the clear.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             dropped <= 16'd0;
+        end else if (read_dropped) begin
+            dropped <= {15'd0, record_dropped};
         end else if (record_dropped && dropped != 16'hFFFF) begin
             dropped <= dropped + 16'd1;
         end
