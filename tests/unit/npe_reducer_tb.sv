`timescale 1ns/1ps

module npe_reducer_tb;

  import npe_pkg::*;
  import npe_model_pkg::*;

  localparam int PASSES = 16;
  localparam int FAILURE_LIMIT = 20;

  logic clk = 1'b0;
  logic reset = 1'b1;
  beat_ctl_t beat_in = '0;
  logic [7:0] match_in = '0;
  page_ctx_t [1:0] page_ctx = '0;
  row_beat_t rows_out;
  logic busy;

  always #0.5 clk = ~clk;

  npe_reducer dut (
    .clk      (clk),
    .reset    (reset),
    .beat_in  (beat_in),
    .match_in (match_in),
    .page_ctx (page_ctx),
    .rows_out (rows_out),
    .busy     (busy)
  );

  typedef struct {
    int column;
    bit [15:0] results[$];
  } page_rows_t;

  npe_model model = new();
  column_cfg_t cfg [8];
  page_rows_t expected[$];
  bit [15:0] seen[$];
  int failures = 0;
  int pages_checked = 0;
  int rows_checked = 0;
  int beats_sent = 0;
  int mask_beats [256];

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  // a random schema for each column, written to the model's registers and decoded for the reducer
  task automatic configure_columns();
    int depth;
    int definition;
    int op1;
    bit [2:0] op_upper;
    bit [31:0] shape;
    bit [31:0] levels;
    for (int c = 0; c < 8; c++) begin
      depth = below(5);
      definition = 0;
      levels = '0;
      for (int d = 1; d <= depth; d++) begin
        if (below(2) == 1)
          definition++;
        levels[4*(d-1) +: 4] = 4'(definition);
        definition++;
        levels[4*(d-1) + 16 +: 4] = 4'(definition);
      end
      if (below(3) != 0)
        definition++;
      op1 = below(4);
      op_upper = 3'(below(8));
      shape = {14'd0, 5'd0, op_upper, 2'(op1), 1'b0, 3'(depth), 4'(definition)};
      model.write_reg(ADDR_SHAPE + 16'(16 * c), shape);
      model.write_reg(ADDR_LEVELS + 16'(16 * c), levels);
      cfg[c] = '0;
      cfg[c].max_def = 4'(definition);
      cfg[c].depth = 3'(depth);
      cfg[c].op_count = op1 >= 2;
      cfg[c].op_all = {op_upper, op1 % 2 == 1};
      cfg[c].present = levels[15:0];
      cfg[c].element = levels[31:16];
    end
  endtask

  // a page context changes with the first beat of its page
  task automatic send(beat_ctl_t beat, bit [7:0] match, page_ctx_t page_context);
    @(posedge clk);
    if (beat.first)
      page_ctx[beat.page] <= page_context;
    beat_in <= beat;
    match_in <= match;
    beats_sent++;
    if (below(8) == 0) begin
      @(posedge clk);
      beat_in <= '0;
      match_in <= '0;
    end
  endtask

  // one page of level beats with the given slot masks, then a flush beat when the page ends its chunk
  task automatic send_page(bit slot, int column, bit chunk_end, bit [7:0] masks[$]);
    page_rows_t page;
    beat_ctl_t beat;
    bit [7:0] match;
    int depth;
    int max_def;
    int rep;
    int def;
    page_ctx_t page_context;
    page.column = column;
    depth = model.depth(column);
    max_def = model.max_def(column);
    page_context = '{column: 3'(column), chunk_end: chunk_end, cfg: cfg[column]};
    foreach (masks[b]) begin
      beat = '0;
      match = '0;
      beat.valid = 1'b1;
      beat.page = slot;
      beat.first = b == 0;
      beat.last = b == masks.size() - 1 && !chunk_end;
      beat.slot_valid = masks[b];
      for (int k = 0; k < 8; k++) begin
        if (!masks[b][k])
          continue;
        rep = below(3) == 0 ? 0 : below(depth + 1);
        def = below(2) == 0 ? max_def : below(max_def + 1);
        beat.rep[k] = 4'(rep);
        beat.def[k] = 4'(def);
        beat.slot_present[k] = def == max_def;
        match[k] = beat.slot_present[k] && below(2) == 1;
        model.process_level(column, rep, def, match[k], page.results);
      end
      mask_beats[masks[b]]++;
      send(beat, match, page_context);
    end
    if (chunk_end) begin
      beat = '0;
      beat.valid = 1'b1;
      beat.page = slot;
      beat.last = 1'b1;
      beat.flush = 1'b1;
      model.end_chunk(column, page.results);
      send(beat, '0, page_context);
    end
    expected.push_back(page);
  endtask

  // rows in slot order, compared page by page
  always @(posedge clk) begin
    page_rows_t page;
    if (!reset && rows_out.valid) begin
      for (int k = 0; k < 8; k++)
        if (rows_out.row_valid[k])
          seen.push_back(rows_out.row_result[k]);
      if (rows_out.last) begin
        if (expected.size() == 0) begin
          fail("a page of rows that the model did not expect");
        end else begin
          page = expected.pop_front();
          if (int'(rows_out.column) != page.column)
            fail($sformatf("page %0d: column %0d, expected %0d", pages_checked, rows_out.column, page.column));
          if (seen.size() != page.results.size())
            fail($sformatf("page %0d of column %0d: %0d rows, expected %0d", pages_checked, page.column,
                           seen.size(), page.results.size()));
          else
            foreach (seen[i])
              if (seen[i] != page.results[i])
                fail($sformatf("page %0d of column %0d, row %0d: %04h, expected %04h", pages_checked,
                               page.column, i, seen[i], page.results[i]));
          rows_checked += seen.size();
        end
        seen.delete();
        pages_checked++;
      end
    end
  end

  task automatic drain();
    int wait_cycles;
    @(posedge clk);
    beat_in <= '0;
    match_in <= '0;
    wait_cycles = 0;
    repeat (4)
      @(posedge clk);
    while (busy && wait_cycles < 100) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (2)
      @(posedge clk);
    if (busy)
      fail("the reducer stays busy after its last beat");
  endtask

  // every one of the 256 slot masks in each pass, in a shuffled order, over pages of one to six beats
  initial begin
    bit [7:0] order[$];
    bit [7:0] masks[$];
    int seed;
    int slot;
    int beats;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (mask_beats[m])
      mask_beats[m] = 0;
    slot = 0;

    for (int pass = 0; pass < PASSES; pass++) begin
      reset <= 1'b1;
      repeat (3)
        @(posedge clk);
      reset <= 1'b0;
      model.core_reset();
      configure_columns();
      seen.delete();

      order.delete();
      for (int m = 0; m < 256; m++)
        order.push_back(8'(m));
      order.shuffle();
      while (order.size() > 0) begin
        beats = 1 + below(6);
        masks.delete();
        while (beats > 0 && order.size() > 0) begin
          masks.push_back(order.pop_front());
          beats--;
        end
        send_page(slot[0], below(8), below(4) == 0, masks);
        slot = 1 - slot;
      end
      drain();
      if (expected.size() != 0)
        fail($sformatf("pass %0d: %0d pages gave no rows", pass, expected.size()));
      expected.delete();
    end

    foreach (mask_beats[m])
      if (mask_beats[m] != PASSES)
        fail($sformatf("mask %02h was sent in %0d beats", m, mask_beats[m]));
    $display("UNIT reducer: %0d beats, %0d pages, %0d rows checked, %0d failures", beats_sent, pages_checked,
             rows_checked, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
