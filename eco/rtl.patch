diff -ru a/rtl/npe_config_regs.sv b/rtl/npe_config_regs.sv
--- a/rtl/npe_config_regs.sv
+++ b/rtl/npe_config_regs.sv
@@ -20,6 +20,7 @@
   input  logic                    err_level_range,
   input  logic                    err_column_change,
   input  logic                    err_page_overflow,
+  input  logic                    err_count_limit,
   output column_cfg_t [7:0]       column_cfg,
   output logic                    pt_req,
   output logic                    pt_write,
@@ -36,7 +37,7 @@
   input  logic [63:0]             bm_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4E50_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4E50_4502;
 
   localparam logic [2:0] IDLE = 3'd0;
   localparam logic [2:0] EXECUTE = 3'd1;
@@ -78,9 +79,9 @@
   logic              write_cycle;
   logic [31:0]       read_value;
   logic [31:0]       column_value;
-  logic [4:0]        error_clear;
+  logic [5:0]        error_clear;
 
-  logic [4:0]        errors;
+  logic [5:0]        errors;
   logic [4:0]        table_entry;
   logic              table_write;
   logic [31:0]       table_lo_low;
@@ -216,7 +217,7 @@
         ADDR_ID: read_value = ID_VALUE;
         ADDR_CAPABILITY: read_value = 32'(TERMS);
         ADDR_STATUS: read_value = {31'd0, ~busy};
-        ADDR_ERRORS: read_value = {27'd0, errors};
+        ADDR_ERRORS: read_value = {26'd0, errors};
         ADDR_TABLE_COMMAND: read_value = {23'd0, table_write, 3'd0, table_entry};
         ADDR_TABLE_LO_LOW: read_value = table_lo_low;
         ADDR_TABLE_LO_HIGH: read_value = table_lo_high;
@@ -239,14 +240,14 @@
 
   // sticky errors
   // a pulse and a clear in the same cycle leave the bit set
-  assign error_clear = write_cycle && global_hit && global_index == ADDR_ERRORS ? access_wdata[4:0] : 5'd0;
+  assign error_clear = write_cycle && global_hit && global_index == ADDR_ERRORS ? access_wdata[5:0] : 6'd0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      errors <= 5'd0;
+      errors <= 6'd0;
     end else begin
       errors <= (errors & ~error_clear)
-                | {err_page_overflow, err_column_change, err_level_range, err_overrun, err_underrun};
+                | {err_count_limit, err_page_overflow, err_column_change, err_level_range, err_overrun, err_underrun};
     end
   end
 
diff -ru a/rtl/npe_control.sv b/rtl/npe_control.sv
--- a/rtl/npe_control.sv
+++ b/rtl/npe_control.sv
@@ -30,6 +30,7 @@
   input  logic              err_level_range,
   input  logic              err_column_change,
   input  logic              err_page_overflow,
+  input  logic              err_count_limit,
   output column_cfg_t [7:0] column_cfg,
   output logic              pt_req,
   output logic              pt_write,
@@ -141,6 +142,7 @@
     .err_level_range   (err_level_range),
     .err_column_change (err_column_change),
     .err_page_overflow (err_page_overflow),
+    .err_count_limit   (err_count_limit),
     .column_cfg        (column_cfg),
     .pt_req            (pt_req),
     .pt_write          (pt_write),
diff -ru a/rtl/npe_reduce_carry.sv b/rtl/npe_reduce_carry.sv
--- a/rtl/npe_reduce_carry.sv
+++ b/rtl/npe_reduce_carry.sv
@@ -21,7 +21,8 @@
   input  logic [7:0]         row_valid,
   input  logic [7:0]         row_null,
   input  logic [7:0][3:0]    row_value,
-  output npe_pkg::row_beat_t rows_out
+  output npe_pkg::row_beat_t rows_out,
+  output logic               count_limit
 );
 
   import npe_pkg::*;
@@ -123,6 +124,13 @@
     end
   end
 
+  // count limit
+  // An open depth-1 list of a count column has reached the saturated count. The set is registered once, since the
+  // row's result takes longer to reach the result FIFO.
+  always_ff @(posedge clk) begin
+    count_limit <= beat_valid && op_count && !current.list_null[1] && !current.list_frozen[1] && sum_count == COUNT_MAX;
+  end
+
   // row results
   logic rows_valid;
   logic rows_page;
diff -ru a/rtl/npe_reducer.sv b/rtl/npe_reducer.sv
--- a/rtl/npe_reducer.sv
+++ b/rtl/npe_reducer.sv
@@ -5,7 +5,8 @@
   input  logic [7:0]               match_in,
   input  npe_pkg::page_ctx_t [1:0] page_ctx,
   output npe_pkg::row_beat_t       rows_out,
-  output logic                     busy
+  output logic                     busy,
+  output logic                     count_limit
 );
 
   import npe_pkg::*;
@@ -84,7 +85,8 @@
     .row_valid     (row_valid),
     .row_null      (row_null),
     .row_value     (row_value),
-    .rows_out      (rows_out)
+    .rows_out      (rows_out),
+    .count_limit   (count_limit)
   );
 
   assign busy = local_busy | rows_out.valid;
diff -ru a/rtl/tulle_npe.sv b/rtl/tulle_npe.sv
--- a/rtl/tulle_npe.sv
+++ b/rtl/tulle_npe.sv
@@ -101,6 +101,7 @@
   logic err_level_range;
   logic err_column_change;
   logic err_page_overflow;
+  logic err_count_limit;
   logic level_busy;
   logic reducer_busy;
   logic result_busy;
@@ -134,6 +135,7 @@
     .err_level_range   (err_level_range),
     .err_column_change (err_column_change),
     .err_page_overflow (err_page_overflow),
+    .err_count_limit   (err_count_limit),
     .clk_core          (clk_core),
     .core_reset        (core_reset),
     .core_rst_n        (core_rst_n),
@@ -235,8 +237,9 @@
     .beat_in  (lane_beat),
     .match_in (lane_match),
     .page_ctx (page_ctx),
-    .rows_out (rows),
-    .busy     (reducer_busy)
+    .rows_out    (rows),
+    .busy        (reducer_busy),
+    .count_limit (err_count_limit)
   );
 
   npe_result_path u_result_path (
