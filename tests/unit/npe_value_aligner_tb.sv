`timescale 1ns/1ps

module npe_value_aligner_tb;

  import npe_pkg::*;

  localparam int PASSES = 4;
  localparam int MAX_BEATS = 4 * 256 * PASSES;
  localparam int FAILURE_LIMIT = 20;

  typedef struct packed {
    logic            slot;
    logic            first;
    logic            last;
    logic            last_level;
    logic            flush;
    logic [7:0]      slot_valid;
    logic [7:0]      present;
    logic [7:0][3:0] rep;
    logic [7:0][3:0] def;
    logic [7:0][2:0] prefix;
    logic [3:0]      total;
  } level_entry_t;

  typedef struct {
    level_entry_t level;
    bit [7:0][63:0] value;
  } expected_t;

  typedef struct {
    bit [7:0][63:0] data;
    bit [3:0] count;
    bit last;
  } value_beat_t;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // design ports
  logic val_valid = 1'b0;
  logic [511:0] val_data = '0;
  logic [3:0] val_count = '0;
  logic val_last = 1'b0;
  logic val_ready_q;
  logic head_ready = 1'b0;
  logic credit = 1'b0;
  logic pop;
  logic bm_grant;
  logic issue;
  logic issue_last;
  beat_ctl_t beat;
  logic [7:0][63:0] value;
  bitmap_access_t bm_access;
  logic err_underrun;
  logic err_overrun;
  logic err_level_range;
  logic busy;

  level_entry_t entries [MAX_BEATS];
  int entry_count = 0;
  int head_index = 0;
  level_entry_t head;
  logic head_valid;

  assign head_valid = head_ready && head_index < entry_count;
  assign head = head_index < entry_count ? entries[head_index] : '0;

  npe_value_aligner dut (
    .clk             (clk),
    .reset           (reset),
    .ready_enable    (1'b1),
    .val_valid       (val_valid),
    .val_data        (val_data),
    .val_count       (val_count),
    .val_last        (val_last),
    .val_ready_q     (val_ready_q),
    .head_valid      (head_valid),
    .head_loaded     (1'b1),
    .head_slot       (head.slot),
    .head_first      (head.first),
    .head_last       (head.last),
    .head_last_level (head.last_level),
    .head_flush      (head.flush),
    .head_range      (1'b0),
    .head_slot_valid (head.slot_valid),
    .head_present    (head.present),
    .head_rep        (head.rep),
    .head_def        (head.def),
    .head_prefix     (head.prefix),
    .head_total      (head.total),
    .pop             (pop),
    .credit          (credit),
    .bm_req          (1'b0),
    .bm_write        (1'b0),
    .bm_addr         (8'd0),
    .bm_wdata        (64'd0),
    .bm_grant        (bm_grant),
    .issue           (issue),
    .issue_last      (issue_last),
    .beat            (beat),
    .value           (value),
    .bm_access       (bm_access),
    .err_underrun    (err_underrun),
    .err_overrun     (err_overrun),
    .err_level_range (err_level_range),
    .busy            (busy)
  );

  expected_t expected[$];
  value_beat_t value_beats[$];
  int failures = 0;
  int beats_checked = 0;
  int values_checked = 0;
  int valid_mask_beats [256];
  int present_mask_beats [256];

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

  function automatic bit [63:0] random_value();
    return {$urandom(), $urandom()};
  endfunction

  // one page: its level beats with their slot masks and the values of its present slots, in level order, split
  // into value beats of random size; absent slots expect zero
  function automatic void add_page(bit slot, bit chunk_end, bit [7:0] valid_masks[$], bit [7:0] present_masks[$]);
    bit [63:0] page_values[$];
    value_beat_t value_beat;
    expected_t item;
    level_entry_t level;
    int running;
    int remaining;
    int size;
    foreach (valid_masks[b]) begin
      level = '0;
      level.slot = slot;
      level.first = b == 0;
      level.last_level = b == valid_masks.size() - 1;
      level.last = level.last_level && !chunk_end;
      level.slot_valid = valid_masks[b];
      level.present = present_masks[b];
      running = 0;
      item.value = '0;
      for (int k = 0; k < 8; k++) begin
        level.rep[k] = 4'(below(16));
        level.def[k] = 4'(below(16));
        level.prefix[k] = 3'(running);
        if (level.present[k]) begin
          item.value[k] = random_value();
          page_values.push_back(item.value[k]);
          running++;
        end
      end
      level.total = 4'(running);
      item.level = level;
      entries[entry_count++] = level;
      expected.push_back(item);
    end
    if (chunk_end) begin
      level = '0;
      level.slot = slot;
      level.last = 1'b1;
      level.flush = 1'b1;
      item.level = level;
      item.value = '0;
      entries[entry_count++] = level;
      expected.push_back(item);
    end

    remaining = page_values.size();
    do begin
      size = below(3) == 0 ? below(9) : 8;
      if (size > remaining)
        size = remaining;
      value_beat.data = '0;
      for (int j = 0; j < size; j++)
        value_beat.data[j] = page_values.pop_front();
      value_beat.count = 4'(size);
      if (size == 8 && below(4) == 0)
        value_beat.count = 4'(8 + below(8));
      remaining -= size;
      value_beat.last = remaining == 0;
      value_beats.push_back(value_beat);
    end while (remaining > 0);
  endfunction

  // level beats, offered with random gaps and taken on pop
  always @(posedge clk) begin
    if (pop)
      head_index <= head_index + 1;
    head_ready <= below(6) != 0;
    credit <= below(5) != 0;
  end

  // value beats, offered with random gaps and driven just after the edge
  logic value_taken = 1'b0;

  always @(posedge clk)
    value_taken <= val_valid && val_ready_q;

  initial begin
    value_beat_t value_beat;
    wait (!reset);
    forever begin
      @(posedge clk);
      #0.1;
      if (value_beats.size() == 0 || below(3) == 0)
        continue;
      value_beat = value_beats.pop_front();
      val_valid = 1'b1;
      val_data = value_beat.data;
      val_count = value_beat.count;
      val_last = value_beat.last;
      do begin
        @(posedge clk);
        #0.1;
      end while (!value_taken);
      val_valid = 1'b0;
    end
  end

  // issued beats against the model
  always @(posedge clk) begin
    expected_t item;
    if (!reset) begin
      if (err_underrun || err_overrun || err_level_range)
        fail($sformatf("an error pulse on a well-formed stream: underrun %0d overrun %0d range %0d", err_underrun,
                       err_overrun, err_level_range));
      if (beat.valid) begin
        if (expected.size() == 0) begin
          fail("a beat that the model did not expect");
        end else begin
          item = expected.pop_front();
          if (beat.page != item.level.slot || beat.first != item.level.first || beat.last != item.level.last
              || beat.flush != item.level.flush || beat.slot_valid != item.level.slot_valid
              || beat.slot_present != item.level.present || beat.rep != item.level.rep
              || beat.def != item.level.def)
            fail($sformatf("beat %0d: control differs, valid %02h present %02h, expected %02h %02h", beats_checked,
                           beat.slot_valid, beat.slot_present, item.level.slot_valid, item.level.present));
          for (int k = 0; k < 8; k++)
            if (value[k] != item.value[k])
              fail($sformatf("beat %0d, slot %0d (valid %02h, present %02h): value %016h, expected %016h",
                             beats_checked, k, item.level.slot_valid, item.level.present, value[k],
                             item.value[k]));
          beats_checked++;
          values_checked += $countones(item.level.present);
        end
      end
    end
  end

  // every valid mask with a random present subset, then every present mask within a random valid mask
  initial begin
    bit [7:0] order[$];
    bit [7:0] valid_list[$];
    bit [7:0] present_list[$];
    bit [7:0] mask;
    bit [7:0] other;
    int seed;
    int slot;
    int beats;
    int wait_cycles;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (valid_mask_beats[m]) begin
      valid_mask_beats[m] = 0;
      present_mask_beats[m] = 0;
    end

    slot = 0;
    for (int pass = 0; pass < 2 * PASSES; pass++) begin
      order.delete();
      for (int m = 0; m < 256; m++)
        order.push_back(8'(m));
      order.shuffle();
      while (order.size() > 0) begin
        beats = 1 + below(6);
        valid_list.delete();
        present_list.delete();
        while (beats > 0 && order.size() > 0) begin
          mask = order.pop_front();
          other = 8'($urandom());
          if (pass % 2 == 0) begin
            valid_list.push_back(mask);
            present_list.push_back(mask & other);
          end else begin
            valid_list.push_back(mask | other);
            present_list.push_back(mask);
          end
          valid_mask_beats[valid_list[$]]++;
          present_mask_beats[present_list[$]]++;
          beats--;
        end
        add_page(slot[0], below(4) == 0, valid_list, present_list);
        slot = 1 - slot;
      end
    end

    repeat (3)
      @(posedge clk);
    reset <= 1'b0;
    wait_cycles = 0;
    while ((expected.size() != 0 || busy) && wait_cycles < 100000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (4)
      @(posedge clk);

    if (expected.size() != 0)
      fail($sformatf("%0d level beats were never issued", expected.size()));
    if (value_beats.size() != 0)
      fail($sformatf("%0d value beats were never taken", value_beats.size()));
    foreach (valid_mask_beats[m])
      if (valid_mask_beats[m] == 0 || present_mask_beats[m] == 0)
        fail($sformatf("mask %02h was not driven as both a valid and a present mask", m));
    $display("UNIT aligner: %0d beats, %0d values checked, %0d failures", beats_checked, values_checked, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #500000;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
