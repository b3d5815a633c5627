Largest add size of the fix revisions

--- a/model/aon_model.py
+++ b/model/aon_model.py
@@ -8,7 +8,7 @@
 STAMP_MASK = (1 << 22) - 1
 
 # Largest size of an add, or None where every size from 1 is taken
-MAX_ADD_SIZE = None
+MAX_ADD_SIZE = (1 << 24) - 1
 
 # Packet types
 EVENT_TYPE = 0b01
--- a/rtl/aon_order_in.sv
+++ b/rtl/aon_order_in.sv
@@ -32,6 +32,7 @@
   localparam int WIDTH = 3 + 4 + 7 + 1 + 5 + 32 + 48;
 
   logic [95:0]      capture_data;
+  logic [31:0]      add_size;
   logic             capture_valid;
   logic             ready_q;
   logic             ready_seen;
@@ -65,13 +66,15 @@
   assign accepted = push;
 
   // Decode the packet type and check an add
+  assign add_size = capture_data[ORD_SIZE_LSB +: 32];
+
   always_comb begin
     kind = OK_REJECT;
     code = ST_BAD_ORDER;
     case (capture_data[95:ORD_TYPE_LSB])
       OT_ADD: begin
         kind = OK_ADD;
-        if (capture_data[ORD_SIZE_LSB +: 32] == '0)
+        if (add_size == '0 || add_size > ORD_SIZE_MAX)
           code = ST_BAD_SIZE;
         else if (int'(capture_data[ORD_LIMIT_LSB +: 5]) >= LEVELS)
           code = ST_BAD_LIMIT;
--- a/rtl/aon_pkg.sv
+++ b/rtl/aon_pkg.sv
@@ -21,6 +21,9 @@
   localparam int ORD_SERIES_LSB = 86;
   localparam int ORD_TYPE_LSB = 93;
 
+  // Largest add size
+  localparam logic [31:0] ORD_SIZE_MAX = 32'h00FF_FFFF;
+
   // Order packet types
   localparam logic [2:0] OT_ADD = 3'd1;
   localparam logic [2:0] OT_CANCEL = 3'd2;
