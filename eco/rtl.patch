diff -ru a/rtl/npe_config_regs.sv b/rtl/npe_config_regs.sv
--- a/rtl/npe_config_regs.sv	2026-12-23 16:45:46.606613057 +0000
+++ b/rtl/npe_config_regs.sv	2026-12-23 16:45:46.623250076 +0000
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
--- a/rtl/npe_control.sv	2026-12-23 16:45:46.607232779 +0000
+++ b/rtl/npe_control.sv	2026-12-23 16:45:46.624063452 +0000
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
--- a/rtl/npe_reduce_carry.sv	2026-12-23 16:45:46.609538995 +0000
+++ b/rtl/npe_reduce_carry.sv	2026-12-23 16:45:53.096410469 +0000
@@ -18,10 +18,12 @@
   input  logic [4:1]         fresh_value,
   input  logic [3:0]         fresh_count,
   input  logic [7:0]         carried_row,
+  input  logic               row_was_open,
   input  logic [7:0]         row_valid,
   input  logic [7:0]         row_null,
   input  logic [7:0][3:0]    row_value,
-  output npe_pkg::row_beat_t rows_out
+  output npe_pkg::row_beat_t rows_out,
+  output logic               count_limit
 );
 
   import npe_pkg::*;
@@ -123,6 +125,15 @@
     end
   end
 
+  // count limit
+  // An open depth-1 list of a count column has reached the saturated count. The set is registered once, since the
+  // row's result takes longer to reach the result FIFO. The context store has no reset and keeps the last row of a
+  // column across a core reset, so a row that was not open before the beat never sets it.
+  always_ff @(posedge clk) begin
+    count_limit <= beat_valid && row_was_open && op_count && !current.list_null[1] && !current.list_frozen[1]
+                   && sum_count == COUNT_MAX;
+  end
+
   // row results
   logic rows_valid;
   logic rows_page;
diff -ru a/rtl/npe_reduce_local.sv b/rtl/npe_reduce_local.sv
--- a/rtl/npe_reduce_local.sv	2026-12-23 16:45:46.609601392 +0000
+++ b/rtl/npe_reduce_local.sv	2026-12-23 16:45:53.094184273 +0000
@@ -21,6 +21,7 @@
   output logic [4:1]               fresh_value,
   output logic [3:0]               fresh_count,
   output logic [7:0]               carried_row,
+  output logic                     row_was_open,
   output logic [7:0]               row_valid,
   output logic [7:0]               row_null,
   output logic [7:0][3:0]          row_value,
@@ -384,6 +385,7 @@
   assign depth = summary_info.depth;
   assign op_count = summary_info.op_count;
   assign op_all = summary_info.op_all;
+  assign row_was_open = summary_info.row_was_open;
 
   // column of the beat that reaches the carry stage next
   assign ahead_valid = upper_valid;
diff -ru a/rtl/npe_reducer.sv b/rtl/npe_reducer.sv
--- a/rtl/npe_reducer.sv	2026-12-23 16:45:46.609668909 +0000
+++ b/rtl/npe_reducer.sv	2026-12-23 16:45:53.095757454 +0000
@@ -5,7 +5,8 @@
   input  logic [7:0]               match_in,
   input  npe_pkg::page_ctx_t [1:0] page_ctx,
   output npe_pkg::row_beat_t       rows_out,
-  output logic                     busy
+  output logic                     busy,
+  output logic                     count_limit
 );
 
   import npe_pkg::*;
@@ -27,6 +28,7 @@
   logic [4:1] fresh_value;
   logic [3:0] fresh_count;
   logic [7:0] carried_row;
+  logic row_was_open;
   logic [7:0] row_valid;
   logic [7:0] row_null;
   logic [7:0][3:0] row_value;
@@ -55,6 +57,7 @@
     .fresh_value   (fresh_value),
     .fresh_count   (fresh_count),
     .carried_row   (carried_row),
+    .row_was_open  (row_was_open),
     .row_valid     (row_valid),
     .row_null      (row_null),
     .row_value     (row_value),
@@ -81,10 +84,12 @@
     .fresh_value   (fresh_value),
     .fresh_count   (fresh_count),
     .carried_row   (carried_row),
+    .row_was_open  (row_was_open),
     .row_valid     (row_valid),
     .row_null      (row_null),
     .row_value     (row_value),
-    .rows_out      (rows_out)
+    .rows_out      (rows_out),
+    .count_limit   (count_limit)
   );
 
   assign busy = local_busy | rows_out.valid;
diff -ru a/rtl/tulle_npe.sv b/rtl/tulle_npe.sv
--- a/rtl/tulle_npe.sv	2026-12-23 16:45:46.612034687 +0000
+++ b/rtl/tulle_npe.sv	2026-12-23 16:45:46.624897938 +0000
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
