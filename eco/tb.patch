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
@@ -2240,6 +2266,424 @@
     value_gap_percent = 0;
   endtask
 
+  // COUNT_LIMIT
+
+  // the flag as it stands in the register file; a file without the bit reads 0
+  function automatic bit limit_flag();
+    return 1'((32'(dut.u_control.u_config_regs.errors) >> ERR_COUNT_LIMIT) & 32'h1);
+  endfunction
+
+  function automatic bit level_range_flag();
+    return 1'((32'(dut.u_control.u_config_regs.errors) >> ERR_LEVEL_RANGE) & 32'h1);
+  endfunction
+
+  // A result of 0xFFFE can only be a count row that reached the limit. The flag must be set by the end of the
+  // cycle in which the word holding that result is pushed into the result FIFO: it is 1 after that edge, or it
+  // rose after the previous such push and was cleared before this one. Sampling is on the falling edge, so
+  // every register stands as the rising edge before left it.
+  longint limit_edge = 0;
+  bit limit_previous = 1'b0;
+  bit limit_rise_seen = 1'b0;
+  bit limit_check_due = 1'b0;
+  bit limit_forbidden = 1'b0;
+  int limit_pushes = 0;
+  longint limit_rise_edge = -1;
+  longint limit_clear_edge = -1;
+  longint limit_value_edge = -1;
+  bit range_previous = 1'b0;
+
+  always @(negedge clk) begin
+    bit flag;
+    limit_edge++;
+    flag = limit_flag();
+    if (!rst_n) begin
+      limit_rise_seen = 1'b0;
+      limit_check_due = 1'b0;
+    end
+    else begin
+      if (flag && !limit_previous) begin
+        limit_rise_seen = 1'b1;
+        limit_rise_edge = limit_edge;
+      end
+      if (limit_check_due) begin
+        if (!flag && !limit_rise_seen)
+          fail("a count result of 0xFFFE entered the result FIFO with COUNT_LIMIT not set");
+        limit_check_due = 1'b0;
+        limit_rise_seen = 1'b0;
+      end
+      if (dut.u_result_path.push) begin
+        for (int k = 0; k < 16; k++)
+          if (k < int'(dut.u_result_path.push_count) && dut.u_result_path.push_data[16*k +: 16] == 16'hFFFE)
+            limit_check_due = 1'b1;
+        if (limit_check_due)
+          limit_pushes++;
+      end
+      if (limit_forbidden && flag)
+        fail($sformatf("COUNT_LIMIT set at %0t where no row may set it", $time));
+    end
+    if (range_previous && !level_range_flag())
+      limit_clear_edge = limit_edge;
+    if (val_valid && val_ready)
+      limit_value_edge = limit_edge;
+    limit_previous = flag;
+    range_previous = level_range_flag();
+  end
+
+  // count column with term 0 x = 5, so value 5 is a true element and 6 a false one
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
+                            int runs[$], int first_def = -1);
+    limit_row rows[$];
+    $display("count limit case %s", name);
+    configure_limit_column(column, shape, levels);
+    add_row(rows, max_def, runs, first_def);
+    send_limit_rows('{column}, rows);
+    drain_and_check();
+  endtask
+
+  // rows that reach the limit and rows that end one short, at depth 1 and 2
+  task automatic test_count_limit();
+    start_up();
+    limit_case("depth 1, 65,534 true", 1, SHAPE_COUNT1, LEVELS_DEPTH1, 2, '{65534});
+    limit_case("depth 1, 65,535 true", 1, SHAPE_COUNT1, LEVELS_DEPTH1, 2, '{65535});
+    limit_case("depth 1, 65,533 true among 67,533", 2, SHAPE_COUNT1, LEVELS_DEPTH1, 2, '{-1000, 65533, -1000});
+    // the last true inner list is carried over a beat and closes in slot 0 with nothing else true
+    limit_case("depth 2, plus-one step", 3, SHAPE_COUNT2, LEVELS_DEPTH2, 3, '{-2, 65534, -3});
+    // the carried inner list closes false and one true list in the beat brings the count to the limit
+    limit_case("depth 2, plain sum", 3, SHAPE_COUNT2, LEVELS_DEPTH2, 3, '{-2, 65533, -1, 1, -5});
+    // as above one list short: the plain sum ends at 0xFFFD, the sum with the step would give 0xFFFE
+    limit_case("depth 2, ends at 0xFFFD", 4, SHAPE_COUNT2, LEVELS_DEPTH2, 3, '{-3, 65532, -1, 1, -200});
+    // every beat closes a carried true list and holds six more
+    limit_case("depth 2, 65,534 true", 4, SHAPE_COUNT2, LEVELS_DEPTH2, 3, '{65534});
+    if (limit_pushes != 5)
+      fail($sformatf("%0d results of 0xFFFE entered the result FIFO, expected 5", limit_pushes));
+  endtask
+
+  // rows that must never set the flag, interleaved, then two that do
+  task automatic test_count_never();
+    limit_row rows[$];
+    start_up();
+    configure_limit_column(1, SHAPE_COUNT1, LEVELS_DEPTH1);
+    configure_limit_column(2, SHAPE_ALL1, LEVELS_DEPTH1);
+    configure_limit_column(3, SHAPE_ANY1, LEVELS_DEPTH1);
+    configure_limit_column(4, SHAPE_COUNT1, LEVELS_DEPTH1);
+    configure_limit_column(5, SHAPE_COUNT1, LEVELS_DEPTH1);
+    configure_limit_column(6, SHAPE_COUNT2, LEVELS_DEPTH2);
+    add_row(rows, 2, '{65533, -2000});
+    add_row(rows, 2, '{70000});
+    add_row(rows, 2, '{70000});
+    add_row(rows, 2, '{70000}, 0);
+    add_row(rows, 2, '{70000}, 1);
+    add_row(rows, 3, '{-3, 65532, -1, 1, -200});
+    limit_forbidden = 1'b1;
+    send_limit_rows('{1, 2, 3, 4, 5, 6}, rows);
+    drain_and_check();
+    limit_forbidden = 1'b0;
+
+    rows.delete();
+    add_row(rows, 2, '{65534, -7});
+    add_row(rows, 3, '{-2, 65534, -3});
+    send_limit_rows('{1, 6}, rows);
+    drain_and_check();
+    if (limit_pushes != 2)
+      fail($sformatf("%0d results of 0xFFFE entered the result FIFO, expected 2", limit_pushes));
+  endtask
+
+  // One flat level above MAX_DEF on column 0 sets LEVEL_RANGE, whose fall then marks the cycle of a clear.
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
+  // The value goes out on the core edge after edge_number, counted as the monitor counts.
+  task automatic release_value(value_beat_t held[$], longint edge_number);
+    while (limit_edge < edge_number)
+      @(negedge clk);
+    foreach (held[i])
+      value_queue.push_back(held[i]);
+  endtask
+
+  // an ERRORS write whose address phase starts at an hclk edge at a fixed offset from the core clock
+  real clear_phase_ns = -1.0;
+  real core_edge_ns = 0.0;
+
+  always @(posedge clk)
+    core_edge_ns = $realtime;
+
+  // the next hclk edge at the phase of the first one taken, as an edge count of the monitor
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
+    edge_number = limit_edge;
+  endtask
+
+  task automatic timed_clear(bit [31:0] mask, longint not_before, output longint launch_edge);
+    bit [31:0] data;
+    int outcome;
+    ahb_acquire();
+    while (limit_edge < not_before)
+      @(negedge clk);
+    clear_phase_edge(launch_edge);
+    #(DRIVE_DELAY_NS - 0.01);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = ADDR_ERRORS;
+    ahb_hwrite = 1'b1;
+    ahb_hsize = 3'd2;
+    ahb_complete(1'b1, mask, data, outcome);
+    ahb_lock = 1'b0;
+    if (outcome != AHB_OKAY)
+      fail($sformatf("timed ERRORS write ended with outcome %0d", outcome));
+  endtask
+
+  // a set and a clear in one cycle, a clear of the flag alone, a core reset, and idle cycles after it
+  task automatic test_count_clear();
+    limit_row rows[$];
+    value_beat_t held[$];
+    bit [31:0] data;
+    longint launch_edge;
+    longint reference;
+    longint release_at;
+    longint release_lag;
+    longint clear_delay;
+    longint set_delay;
+    longint planned;
+    longint predicted_set;
+    bit aligned;
+    int shots;
+    start_up();
+    configure_limit_column(0, 32'h0000_0001, 32'h0);
+    for (int c = 1; c <= bound(5); c++) begin
+      configure_limit_column(c, SHAPE_COUNT1, LEVELS_DEPTH1);
+      add_row(rows, 2, '{65533});
+    end
+    send_limit_rows('{1, 2, 3, 4, 5}, rows, 1'b0);
+    wait_drain();
+    check_errors();
+
+    // delays of the clear and of the set, measured apart on column 1
+    mark_level_range();
+    hold_last_element(1, 1'b1, held);
+    limit_clear_edge = -1;
+    timed_clear(32'(1 << ERR_LEVEL_RANGE), 0, launch_edge);
+    model.write_reg(ADDR_ERRORS, 32'(1 << ERR_LEVEL_RANGE));
+    wait_cycles(10);
+    clear_delay = limit_clear_edge - launch_edge;
+    limit_rise_edge = -1;
+    release_at = limit_edge + 2;
+    release_value(held, release_at);
+    wait_drain();
+    release_lag = limit_value_edge - release_at;
+    set_delay = limit_rise_edge - limit_value_edge;
+    $display("count limit: clear %0d edges after its launch, set %0d edges after the value", clear_delay,
+             set_delay);
+    if (limit_clear_edge < 0 || limit_rise_edge < 0)
+      fail("count limit: the clear or the set was not seen");
+    check_errors();
+
+    // The value is released so that the set falls on the edge of the clear. A try that misses is judged by
+    // the order of the two, and the next column is tried with both delays corrected.
+    aligned = 1'b0;
+    shots = 0;
+    for (int c = 2; c <= bound(4) && !aligned && limit_clear_edge >= 0 && limit_rise_edge >= 0; c++) begin
+      shots++;
+      mark_level_range();
+      hold_last_element(c, 1'b1, held);
+      limit_clear_edge = -1;
+      clear_phase_edge(reference);
+      planned = reference + 5;
+      while (planned + clear_delay - set_delay - release_lag <= reference + 3)
+        planned += 5;
+      release_at = planned + clear_delay - set_delay - release_lag;
+      fork
+        release_value(held, release_at);
+        timed_clear(ERRORS_MASK, planned - 2, launch_edge);
+      join
+      wait_drain();
+      predicted_set = limit_value_edge + set_delay;
+      reg_read(ADDR_ERRORS, data);
+      $display("count limit: try on column %0d, clear at edge %0d, set due at edge %0d, ERRORS %08h", c,
+               limit_clear_edge, predicted_set, data);
+      model.errors = '0;
+      if (limit_clear_edge < 0) begin
+        fail("count limit: the timed clear was not seen");
+        break;
+      end
+      if (limit_clear_edge <= predicted_set)
+        model.errors[ERR_COUNT_LIMIT] = 1'b1;
+      if (data !== 32'(model.errors))
+        fail($sformatf("ERRORS reads %08h after a clear %0d edges from the set, expected %08h", data,
+                       limit_clear_edge - predicted_set, 32'(model.errors)));
+      aligned = limit_clear_edge == predicted_set;
+      clear_delay = limit_clear_edge - launch_edge;
+      release_lag = limit_value_edge - release_at;
+      check_errors();
+    end
+    if (!aligned)
+      fail($sformatf("count limit: no clear fell in the cycle of a set in %0d tries", shots));
+
+    // the flag cleared alone, and the other bits cleared without it
+    mark_level_range();
+    hold_last_element(5, 1'b0, held);
+    foreach (held[i])
+      value_queue.push_back(held[i]);
+    wait_drain();
+    reg_check(ADDR_ERRORS);
+    reg_write(ADDR_ERRORS, 32'h1F);
+    reg_check(ADDR_ERRORS);
+    mark_level_range();
+    reg_write(ADDR_ERRORS, 32'(1 << ERR_COUNT_LIMIT));
+    reg_check(ADDR_ERRORS);
+    reg_write(ADDR_ERRORS, 32'(1 << ERR_LEVEL_RANGE));
+    reg_check(ADDR_ERRORS);
+
+    // set again, then a core reset with the row of column 5 open at the limit
+    hold_last_element(5, 1'b0, held);
+    foreach (held[i])
+      value_queue.push_back(held[i]);
+    wait_drain();
+    reg_check(ADDR_ERRORS);
+    core_reset_assert();
+    #(20.0);
+    rst_n = 1'b1;
+    limit_forbidden = 1'b1;
+    wait_cycles(30);
+    reg_check(ADDR_ERRORS);
+    wait_cycles(500);
+    reg_check(ADDR_ERRORS);
+    configure_limit_column(5, SHAPE_COUNT1, LEVELS_DEPTH1);
+    send_levels(5, '{level(1, 2), level(1, 2), level(1, 2)}, '{64'd5, 64'd5, 64'd6}, 1'b0);
+    wait_cycles(200);
+    send_levels(5, '{level(1, 2)}, '{64'd5}, 1'b1);
+    drain_and_check();
+    limit_forbidden = 1'b0;
+  endtask
+
+  // ID gives revision 2 and ignores writes; ERRORS is 0 after reset
+  task automatic test_identity();
+    bit [31:0] data;
+    start_up();
+    reg_read(ADDR_ID, data);
+    if (data !== 32'h4E50_4502)
+      fail($sformatf("ID reads %08h, expected 4E504502", data));
+    if (data[7:0] !== 8'd2)
+      fail($sformatf("ID gives revision %0d, expected 2", data[7:0]));
+    reg_write(ADDR_ID, 32'h0000_00FF);
+    reg_check(ADDR_ID);
+    reg_check(ADDR_ERRORS);
+    reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
+    reg_check(ADDR_ERRORS);
+    reg_check(ADDR_ID);
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2263,6 +2707,10 @@
       "config": test_config();
       "malformed": test_malformed();
       "random": test_random();
+      "count_limit": test_count_limit();
+      "count_never": test_count_never();
+      "count_clear": test_count_clear();
+      "identity": test_identity();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
