diff -ruN a/rtl/rfc_rate.sv b/rtl/rfc_rate.sv
--- a/rtl/rfc_rate.sv
+++ b/rtl/rfc_rate.sv
@@ -270,6 +270,7 @@
   logic [10:0]          press_on;
   logic [10:0]          press_off;
   logic                 pressure;
+  logic [10:0]          pressure_level;
   logic                 flush_start;
   logic                 flush_busy;
   logic                 flush_done;
@@ -586,6 +587,8 @@
     .meta_base      (meta_base),
     .press_on       (press_on),
     .press_off      (press_off),
+    .press_level    (pressure_level),
+    .press_flag     (pressure),
     .flush_start    (flush_start),
     .flush_busy     (flush_busy),
     .flush_done     (flush_done),
@@ -601,7 +604,8 @@
     .decided_sectors (decided_sectors),
     .press_on        (press_on),
     .press_off       (press_off),
-    .pressure        (pressure)
+    .pressure        (pressure),
+    .pressure_level  (pressure_level)
   );
 
 endmodule
diff -ruN a/rtl/rfc_rate_pressure.sv b/rtl/rfc_rate_pressure.sv
--- a/rtl/rfc_rate_pressure.sv
+++ b/rtl/rfc_rate_pressure.sv
@@ -7,7 +7,8 @@
   input  logic [3:0]  decided_sectors,
   input  logic [10:0] press_on,
   input  logic [10:0] press_off,
-  output logic        pressure
+  output logic        pressure,
+  output logic [10:0] pressure_level   // the level that the thresholds are compared with, for PRESS_ON reads
 );
 
   // PORT FLOPS
@@ -70,5 +71,6 @@
   end
 
   assign pressure = pressure_q;
+  assign pressure_level = level;
 
 endmodule
diff -ruN a/rtl/rfc_rate_registers.sv b/rtl/rfc_rate_registers.sv
--- a/rtl/rfc_rate_registers.sv
+++ b/rtl/rfc_rate_registers.sv
@@ -20,6 +20,10 @@
   output logic [10:0]            press_on,
   output logic [10:0]            press_off,
 
+  // PRESSURE, read in PRESS_ON
+  input  logic [10:0]            press_level,
+  input  logic                   press_flag,
+
   // FLUSH AND COUNTERS
   output logic                   flush_start,
   input  logic                   flush_busy,
@@ -139,7 +143,7 @@
     end else begin
       case (addr_q)
         ADDR_META_BASE: read_data = {meta_base, 6'd0};
-        ADDR_PRESS_ON: read_data[10:0] = press_on;
+        ADDR_PRESS_ON: read_data = {press_flag, 4'd0, press_level, 5'd0, press_on};
         ADDR_PRESS_OFF: read_data[10:0] = press_off;
         ADDR_FLUSH: read_data[1:0] = {flush_done, flush_busy};
         ADDR_HITS: read_data = hits;
