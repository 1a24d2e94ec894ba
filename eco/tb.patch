diff -ru a/tb/npe_model_pkg.sv b/tb/npe_model_pkg.sv
--- a/tb/npe_model_pkg.sv
+++ b/tb/npe_model_pkg.sv
@@ -21,7 +21,7 @@
     bit         last;
   } result_beat_t;
 
-  localparam bit [31:0] ID_VALUE = 32'h4E50_4501;
+  localparam bit [31:0] ID_VALUE = 32'h4E50_4502;
 
   localparam bit [15:0] ADDR_ID = 16'h000;
   localparam bit [15:0] ADDR_CAPABILITY = 16'h004;
@@ -45,6 +45,8 @@
   localparam int ERR_LEVEL_RANGE = 2;
   localparam int ERR_COLUMN_CHANGE = 3;
   localparam int ERR_PAGE_OVERFLOW = 4;
+  localparam int ERR_COUNT_LIMIT = 5;
+  localparam bit [31:0] ERRORS_MASK = 32'h3F;
 
   localparam int OP_ANY = 0;
   localparam int OP_ALL = 1;
@@ -131,7 +133,7 @@
     bit [31:0] bitmap_command;
     bit [63:0] bitmap_stage;
     bit        bitmap_stage_known;
-    bit [4:0]  errors;
+    bit [5:0]  errors;
 
     // memories, kept over resets and unknown until written
     bit [63:0]  bitmap_word [256];
@@ -230,7 +232,7 @@
         return;
       end
       case (address)
-        ADDR_ERRORS: errors = errors & ~data[4:0];
+        ADDR_ERRORS: errors = errors & ~data[5:0];
         ADDR_TABLE_COMMAND: begin
           table_command = data & 32'h11F;
           index = int'(data[4:0]);
@@ -379,9 +381,12 @@
       case (op(column, d))
         OP_ANY: acc[column][d] = (acc[column][d] != 0 || value) ? 1 : 0;
         OP_ALL: acc[column][d] = (acc[column][d] != 0 && value) ? 1 : 0;
-        default:
+        default: begin
           if (value && acc[column][d] < COUNT_MAX)
             acc[column][d] = acc[column][d] + 1;
+          if (value && d == 1 && acc[column][d] == COUNT_MAX && status[column][d] == LIST_PRESENT)
+            errors[ERR_COUNT_LIMIT] = 1'b1;
+        end
       endcase
     endfunction
 
diff -ru a/tb/npe_xcheck_tb.sv b/tb/npe_xcheck_tb.sv
--- a/tb/npe_xcheck_tb.sv
+++ b/tb/npe_xcheck_tb.sv
@@ -230,6 +230,13 @@
     join
     repeat (30) @(posedge clk);
 
+    // sticky errors known and clear after reset
+    ahb_read(16'h00C, data);
+    if (data !== 32'h0) begin
+      failures++;
+      $error("ERRORS reads 0x%08h after reset", data);
+    end
+
     // column 0 with every term disabled, so each non-null value matches
     ahb_write(16'h024, 32'h0);
     for (int term = 0; term < 4; term++)
@@ -246,11 +253,16 @@
     end
 
     ahb_read(16'h000, data);
-    if (data !== 32'h4E504501) begin
+    if (data !== 32'h4E504502) begin
       failures++;
       $error("ID reads 0x%08h", data);
     end
     ahb_read(16'h008, data);
+    ahb_read(16'h00C, data);
+    if (data !== 32'h0) begin
+      failures++;
+      $error("ERRORS reads 0x%08h after a clean page", data);
+    end
 
     repeat (20) @(posedge clk);
     if (unknowns == 0 && failures == 0)
diff -ru a/tb/tulle_npe_tb.sv b/tb/tulle_npe_tb.sv
--- a/tb/tulle_npe_tb.sv
+++ b/tb/tulle_npe_tb.sv
@@ -708,7 +708,7 @@
     if (data !== 32'(model.errors))
       fail($sformatf("ERRORS reads %08h, expected %08h", data, 32'(model.errors)));
     if (data != 0) begin
-      reg_write(ADDR_ERRORS, 32'h1F);
+      reg_write(ADDR_ERRORS, ERRORS_MASK);
       reg_read(ADDR_ERRORS, data);
       if (data !== 32'h0)
         fail($sformatf("ERRORS reads %08h after clearing", data));
@@ -944,12 +944,38 @@
       check.process_level(1, i == 0 ? 0 : 1, 1, 1'b1, results);
     check.end_chunk(1, results);
     self_expect("count saturation", results, '{16'hFFFE});
+    if (!check.errors[ERR_COUNT_LIMIT])
+      fail("model check: a count reaching 0xFFFE must set COUNT_LIMIT");
+    check.write_reg(ADDR_ERRORS, ERRORS_MASK);
     check.process_level(1, 0, 1, 1'b1, results);
     check.acc[1][1] = 16'hFFFC;
     check.process_level(1, 1, 1, 1'b1, results);
     check.process_level(1, 1, 0, 1'b1, results);
     check.end_chunk(1, results);
     self_expect("count from a forced start", results, '{16'hFFFE, 16'hFFFD});
+    if (check.errors[ERR_COUNT_LIMIT])
+      fail("model check: a count ending at 0xFFFD must leave COUNT_LIMIT clear");
+
+    // a null or empty depth-1 list and an all column never set COUNT_LIMIT
+    check.write_reg(ADDR_SHAPE + 16'h10, 32'h0000_0212);
+    check.write_reg(ADDR_LEVELS + 16'h10, 32'h0002_0001);
+    for (int start = 0; start < bound(2); start++) begin
+      check.process_level(1, 0, start, 1'b0, results);
+      check.acc[1][1] = 16'hFFFC;
+      for (int i = 0; i < bound(4); i++)
+        check.process_level(1, 1, 2, 1'b1, results);
+      check.end_chunk(1, results);
+    end
+    check.write_reg(ADDR_SHAPE + 16'h10, 32'h0000_0112);
+    check.process_level(1, 0, 2, 1'b1, results);
+    for (int i = 0; i < 65540; i++)
+      check.process_level(1, 1, 2, 1'b1, results);
+    check.end_chunk(1, results);
+    self_expect("null, empty and all rows", results, '{16'hFFFE, 16'hFFFD, 16'hFFFF, 16'd0, 16'd1});
+    if (check.errors[ERR_COUNT_LIMIT])
+      fail("model check: null or empty lists and all columns must leave COUNT_LIMIT clear");
+    check.write_reg(ADDR_SHAPE + 16'h10, 32'h0000_0211);
+    check.write_reg(ADDR_LEVELS + 16'h10, 32'h0001_0000);
 
     // status is set only at open: elements added to an empty list are ignored
     check.write_reg(ADDR_SHAPE + 16'h10, 32'h0000_0013);
@@ -2240,6 +2266,369 @@
     value_gap_percent = 0;
   endtask
 
+  // COUNT_LIMIT
+
+  // The flag is judged over AHB only. A result of 0xFFFE can only come from a count row that reached the limit,
+  // and the flag is set by the time that result enters the result FIFO, so a read of ERRORS launched when the
+  // result first shows at the result port must find it set. With limit_never set, a read launched at every
+  // other result must find it clear.
+  bit limit_watch = 1'b0;
+  bit limit_never = 1'b0;
+  int limit_results = 0;
+  bit limit_beat_new = 1'b1;
+  longint limit_cycle = 0;
+  longint limit_value_cycle = -1;
+
+  function automatic bit beat_has_limit(bit [127:0] data, bit [3:0] count);
+    for (int k = 0; k < 8; k++)
+      if (k < int'(count) && data[16*k +: 16] == 16'hFFFE)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic limit_read(bit expected, int column);
+    bit [31:0] data;
+    reg_read(ADDR_ERRORS, data);
+    if (data[ERR_COUNT_LIMIT] !== expected)
+      fail($sformatf("ERRORS reads %08h when a result of column %0d shows at the result port, COUNT_LIMIT must be %0b",
+                     data, column, expected));
+  endtask
+
+  always @(posedge clk) begin
+    limit_cycle++;
+    if (val_valid && val_ready)
+      limit_value_cycle = limit_cycle;
+    if (rst_n && res_valid && limit_beat_new && res_count != 0) begin
+      if (limit_watch && beat_has_limit(res_data, res_count)) begin
+        limit_results++;
+        fork
+          limit_read(1'b1, int'(res_column));
+        join_none
+      end
+      else if (limit_never) begin
+        fork
+          limit_read(1'b0, int'(res_column));
+        join_none
+      end
+    end
+    limit_beat_new = !res_valid || res_ready;
+  end
+
+  // count column with term 0 x = 5, so value 5 is a true element and 6 a false one
+  localparam bit [31:0] SHAPE_FLAT = 32'h0000_0001;
+  localparam bit [31:0] SHAPE_COUNT1 = 32'h0000_0212;
+  localparam bit [31:0] SHAPE_ANY1 = 32'h0000_0012;
+  localparam bit [31:0] SHAPE_ALL1 = 32'h0000_0112;
+  localparam bit [31:0] LEVELS_DEPTH1 = 32'h0002_0001;
+  localparam bit [31:0] SHAPE_COUNT2 = 32'h0000_0223;
+  localparam bit [31:0] LEVELS_DEPTH2 = 32'h0032_0021;
+
+  task automatic configure_limit_column(int column, bit [31:0] shape, bit [31:0] levels);
+    write_entry(4 * column, {10'h01F, 64'd5, 64'd5});
+    for (int t = 1; t < bound(4); t++)
+      write_entry(4 * column + t, {10'h000, 64'd0, 64'd0});
+    reg_write(ADDR_SHAPE + 16'(16 * column), shape);
+    reg_write(ADDR_LEVELS + 16'(16 * column), levels);
+    reg_write(ADDR_BITMAP + 16'(16 * column), 32'h0);
+  endtask
+
+  // A row of one-level elements: a positive run is that many true elements, a negative one false elements.
+  // At depth 2 every level is an inner list of one element, so the depth-1 count counts true inner lists.
+  // The first level opens the row with definition level first_def.
+  class limit_row;
+    bit [7:0] levels[$];
+    bit [63:0] values[$];
+    int max_def;
+
+    function new(int max_def, int runs[$], int first_def = -1);
+      int total;
+      this.max_def = max_def;
+      foreach (runs[i])
+        for (int n = 0; n < (runs[i] < 0 ? -runs[i] : runs[i]); n++) begin
+          total = levels.size();
+          if (total == 0 && first_def >= 0 && first_def != max_def) begin
+            levels.push_back(level(0, first_def));
+            continue;
+          end
+          levels.push_back(level(total == 0 ? 0 : 1, max_def));
+          values.push_back(runs[i] < 0 ? 64'd6 : 64'd5);
+        end
+    endfunction
+  endclass
+
+  function automatic void add_row(ref limit_row rows[$], input int max_def, input int runs[$],
+                                  input int first_def = -1);
+    limit_row row;
+    row = new(max_def, runs, first_def);
+    rows.push_back(row);
+  endfunction
+
+  // A chunk sent as pages of 4,096 levels, so that level i of the row is in slot i mod 8. Pages of the
+  // given columns interleave; the last page of each row carries lvl_end unless the row is to stay open.
+  task automatic send_limit_rows(int columns[$], limit_row rows[$], bit close_rows = 1'b1);
+    int offset[$];
+    bit busy;
+    bit [7:0] page_levels[$];
+    bit [63:0] page_values[$];
+    int value_offset[$];
+    int size;
+    int take;
+    foreach (rows[i]) begin
+      offset.push_back(0);
+      value_offset.push_back(0);
+    end
+    do begin
+      busy = 1'b0;
+      foreach (rows[i]) begin
+        size = rows[i].levels.size();
+        if (offset[i] >= size)
+          continue;
+        busy = 1'b1;
+        while (level_queue.size() > 1100)
+          @(posedge clk);
+        take = size - offset[i] < 4096 ? size - offset[i] : 4096;
+        page_levels.delete();
+        page_values.delete();
+        for (int k = 0; k < take; k++) begin
+          page_levels.push_back(rows[i].levels[offset[i] + k]);
+          if (int'(rows[i].levels[offset[i] + k][3:0]) == rows[i].max_def)
+            page_values.push_back(rows[i].values[value_offset[i] + page_values.size()]);
+        end
+        offset[i] += take;
+        value_offset[i] += page_values.size();
+        send_levels(columns[i], page_levels, page_values, close_rows && offset[i] >= size);
+      end
+    end while (busy);
+  endtask
+
+  task automatic limit_case(string name, int column, bit [31:0] shape, bit [31:0] levels, int max_def,
+                            int runs[$]);
+    limit_row rows[$];
+    $display("count limit case %s", name);
+    configure_limit_column(column, shape, levels);
+    add_row(rows, max_def, runs);
+    send_limit_rows('{column}, rows);
+    drain_and_check();
+  endtask
+
+  function automatic void expect_limit_results(string name, int expected);
+    if (limit_results != expected)
+      fail($sformatf("%s: %0d results of 0xFFFE left the block, expected %0d", name, limit_results, expected));
+    limit_results = 0;
+  endfunction
+
+  // One flat level above MAX_DEF on column 0 sets LEVEL_RANGE.
+  task automatic mark_level_range();
+    send_levels(0, '{level(0, 3)}, '{64'd1}, 1'b1);
+    wait_drain();
+  endtask
+
+  // The last element of an open row at 0xFFFD, its levels in and its value held back.
+  task automatic hold_last_element(int column, bit chunk_end, output value_beat_t held[$]);
+    level_beat_t level_beats[$];
+    expected_page page;
+    build_page(column, '{level(1, 2)}, '{64'd5}, chunk_end, PACK_FULL, level_beats, held);
+    page = new();
+    model.run_page(level_beats, held, page.beats);
+    page.has_alternate = 1'b0;
+    expected_pages.push_back(page);
+    foreach (level_beats[i])
+      level_queue.push_back(level_beats[i]);
+    while (level_queue.size() > 0)
+      @(posedge clk);
+    wait_cycles(40);
+  endtask
+
+  // hclk edges at one phase of the core clock, which recurs every two hclk cycles
+  real clear_phase_ns = -1.0;
+  real core_edge_ns = 0.0;
+
+  always @(posedge clk)
+    core_edge_ns = $realtime;
+
+  task automatic clear_phase_edge(output longint edge_number);
+    real phase;
+    forever begin
+      @(posedge hclk);
+      #0.01;
+      phase = $realtime - core_edge_ns;
+      if (clear_phase_ns < 0.0)
+        clear_phase_ns = phase;
+      if (phase > clear_phase_ns - 0.005 && phase < clear_phase_ns + 0.005)
+        break;
+    end
+    edge_number = limit_cycle;
+  endtask
+
+  // An ERRORS write of the whole mask launched at an hclk edge of the fixed phase, and the held value released so
+  // that it is taken about offset core cycles from that edge. The offset actually reached is measured at the
+  // value port.
+  task automatic timed_clear(value_beat_t held[$], int offset, output longint launch);
+    longint first;
+    longint unused;
+    bit [31:0] data;
+    int outcome;
+    ahb_acquire();
+    clear_phase_edge(first);
+    fork
+      begin
+        while (limit_cycle < first + 8 + offset)
+          @(negedge clk);
+        foreach (held[i])
+          value_queue.push_back(held[i]);
+      end
+      begin
+        clear_phase_edge(unused);
+        clear_phase_edge(launch);
+        #(DRIVE_DELAY_NS - 0.01);
+        ahb_hsel = 1'b1;
+        ahb_htrans = 2'b10;
+        ahb_haddr = ADDR_ERRORS;
+        ahb_hwrite = 1'b1;
+        ahb_hsize = 3'd2;
+        ahb_complete(1'b1, ERRORS_MASK, data, outcome);
+        if (outcome != AHB_OKAY)
+          fail($sformatf("timed ERRORS write ended with outcome %0d", outcome));
+      end
+    join
+    ahb_lock = 1'b0;
+  endtask
+
+  // The last element of a row is released at a range of offsets from a clear. A clear that comes before the set
+  // leaves the flag set and one that comes after clears it, so the flag must read 0 up to some offset and 1 from
+  // there on, with both seen. The port does not show which of the two offsets at the change put the set in the
+  // cycle of the clear.
+  task automatic set_clear_sweep(int column);
+    limit_row rows[$];
+    value_beat_t held[$];
+    bit [31:0] data;
+    longint launch;
+    longint offsets[$];
+    bit outcomes[$];
+    bit seen_clear;
+    bit seen_set;
+    for (int offset = -7; offset <= bound(-2); offset++) begin
+      rows.delete();
+      add_row(rows, 2, '{65533});
+      send_limit_rows('{column}, rows, 1'b0);
+      wait_drain();
+      hold_last_element(column, 1'b1, held);
+      timed_clear(held, offset, launch);
+      wait_drain();
+      offsets.push_back(limit_value_cycle - launch);
+      reg_read(ADDR_ERRORS, data);
+      $display("count limit: value taken %0d core cycles after the clear's launch edge, ERRORS %08h",
+               limit_value_cycle - launch, data);
+      if (data !== 32'h0 && data !== 32'(1 << ERR_COUNT_LIMIT))
+        fail($sformatf("ERRORS reads %08h after a clear near a set, expected 0 or %08h", data,
+                       32'(1 << ERR_COUNT_LIMIT)));
+      outcomes.push_back(data[ERR_COUNT_LIMIT]);
+      model.errors = '0;
+      model.errors[ERR_COUNT_LIMIT] = data[ERR_COUNT_LIMIT];
+      if (offset < -2)
+        check_errors();
+    end
+    seen_clear = 1'b0;
+    seen_set = 1'b0;
+    foreach (outcomes[i]) begin
+      seen_clear |= !outcomes[i];
+      seen_set |= outcomes[i];
+      foreach (outcomes[j])
+        if (offsets[j] > offsets[i] && outcomes[i] && !outcomes[j])
+          fail($sformatf("COUNT_LIMIT kept at offset %0d but lost at offset %0d", offsets[i], offsets[j]));
+    end
+    if (!seen_clear || !seen_set)
+      fail("no offset of the sweep brought the set and the clear into one cycle");
+  endtask
+
+  // every new case, in sequence
+  task automatic test_count_limit();
+    limit_row rows[$];
+    bit [31:0] data;
+    start_up();
+
+    // ID revision 2 and writes to it ignored
+    reg_read(ADDR_ID, data);
+    if (data !== 32'h4E50_4502)
+      fail($sformatf("ID reads %08h, expected 4E504502", data));
+    reg_write(ADDR_ID, 32'h0000_00FF);
+    reg_check(ADDR_ID);
+    reg_check(ADDR_ERRORS);
+    reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
+    reg_check(ADDR_ERRORS);
+    configure_limit_column(0, SHAPE_FLAT, 32'h0);
+
+    // rows that reach the limit, one at a time
+    limit_watch = 1'b1;
+    limit_case("depth 1, 65,534 true", 1, SHAPE_COUNT1, LEVELS_DEPTH1, 2, '{65534});
+    limit_case("depth 1, 65,535 true", 1, SHAPE_COUNT1, LEVELS_DEPTH1, 2, '{65535});
+    // the last true inner list is carried over a beat and closes in slot 0 with nothing else true
+    limit_case("depth 2, plus-one step", 3, SHAPE_COUNT2, LEVELS_DEPTH2, 3, '{-2, 65534, -3});
+    // the carried inner list closes false and one true list in the beat brings the count to the limit
+    limit_case("depth 2, plain sum", 3, SHAPE_COUNT2, LEVELS_DEPTH2, 3, '{-2, 65533, -1, 1, -5});
+    expect_limit_results("rows at the limit", 4);
+
+    // Rows that never set the flag, interleaved, and last a row on column 7 that does. It is one page longer than
+    // the others, so its limit falls after every other result.
+    $display("count limit case interleaved rows");
+    configure_limit_column(1, SHAPE_COUNT1, LEVELS_DEPTH1);
+    configure_limit_column(2, SHAPE_ALL1, LEVELS_DEPTH1);
+    configure_limit_column(3, SHAPE_ANY1, LEVELS_DEPTH1);
+    configure_limit_column(4, SHAPE_COUNT1, LEVELS_DEPTH1);
+    configure_limit_column(5, SHAPE_COUNT1, LEVELS_DEPTH1);
+    configure_limit_column(6, SHAPE_COUNT2, LEVELS_DEPTH2);
+    configure_limit_column(7, SHAPE_COUNT1, LEVELS_DEPTH1);
+    add_row(rows, 2, '{-2, 65533, -2});
+    add_row(rows, 2, '{65540});
+    add_row(rows, 2, '{65540});
+    add_row(rows, 2, '{65540}, 0);
+    add_row(rows, 2, '{65540}, 1);
+    // as the plain sum above one list short: the plain sum ends at 0xFFFD, the sum with the step would give 0xFFFE
+    add_row(rows, 3, '{-3, 65532, -1, 1, -5});
+    add_row(rows, 2, '{-5000, 65534, -2});
+    limit_never = 1'b1;
+    send_limit_rows('{1, 2, 3, 4, 5, 6, 7}, rows);
+    drain_and_check();
+    limit_never = 1'b0;
+    expect_limit_results("interleaved rows", 1);
+    limit_watch = 1'b0;
+
+    // a set and a clear in one cycle
+    $display("count limit case set and clear");
+    set_clear_sweep(1);
+
+    // the flag cleared alone, and the other bits cleared without it
+    $display("count limit case clear");
+    mark_level_range();
+    reg_check(ADDR_ERRORS);
+    reg_write(ADDR_ERRORS, 32'h1F);
+    reg_check(ADDR_ERRORS);
+    mark_level_range();
+    reg_write(ADDR_ERRORS, 32'(1 << ERR_COUNT_LIMIT));
+    reg_check(ADDR_ERRORS);
+    reg_write(ADDR_ERRORS, 32'(1 << ERR_LEVEL_RANGE));
+    reg_check(ADDR_ERRORS);
+
+    // a core reset with a row of column 5 open at the limit, then a short row on that column
+    $display("count limit case core reset");
+    rows.delete();
+    add_row(rows, 2, '{65534});
+    send_limit_rows('{5}, rows, 1'b0);
+    wait_drain();
+    reg_check(ADDR_ERRORS);
+    core_reset_assert();
+    #(20.0);
+    rst_n = 1'b1;
+    wait_cycles(30);
+    reg_check(ADDR_ERRORS);
+    configure_limit_column(5, SHAPE_COUNT1, LEVELS_DEPTH1);
+    send_levels(5, '{level(1, 2), level(1, 2), level(1, 2)}, '{64'd5, 64'd5, 64'd6}, 1'b0);
+    wait_cycles(200);
+    reg_check(ADDR_ERRORS);
+    send_levels(5, '{level(1, 2)}, '{64'd5}, 1'b1);
+    drain_and_check();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2263,6 +2652,7 @@
       "config": test_config();
       "malformed": test_malformed();
       "random": test_random();
+      "count_limit": test_count_limit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
