module npe_value_window_change_check (
  input logic         clk,
  input logic         reset,
  input logic         ready_enable,
  input logic         val_valid,
  input logic [511:0] val_data,
  input logic [3:0]   val_count,
  input logic         val_last,
  input logic         consume,
  input logic [4:0]   consume_count,
  input logic         room_after,
  input logic         page_done
);

  logic              val_ready_q;
  logic [4:0]        occupancy;
  logic              ended;
  logic              draining;
  logic [3:0]        head;
  logic [15:0][63:0] entries;
  logic              err_overrun;
  logic              busy;

  npe_value_window u_changed (.*);

  logic              released_val_ready_q;
  logic [4:0]        released_occupancy;
  logic              released_ended;
  logic              released_draining;
  logic [3:0]        released_head;
  logic [15:0][63:0] released_entries;
  logic              released_err_overrun;
  logic              released_busy;

  npe_value_window_released u_released (
    .clk          (clk),
    .reset        (reset),
    .ready_enable (ready_enable),
    .val_valid    (val_valid),
    .val_data     (val_data),
    .val_count    (val_count),
    .val_last     (val_last),
    .val_ready_q  (released_val_ready_q),
    .consume      (consume),
    .consume_count(consume_count),
    .room_after   (room_after),
    .page_done    (page_done),
    .occupancy    (released_occupancy),
    .ended        (released_ended),
    .draining     (released_draining),
    .head         (released_head),
    .entries      (released_entries),
    .err_overrun  (released_err_overrun),
    .busy         (released_busy)
  );

  // reset in the first cycle, every input free after it
  logic started = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  // registers without a reset hold the same contents in both copies once the first reset has ended
  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (started && !settled) begin
      assume (u_changed.input_data == u_released.input_data);
      assume (u_changed.input_count == u_released.input_count);
      assume (u_changed.input_last == u_released.input_last);
      assume (u_changed.spare_data == u_released.spare_data);
      assume (u_changed.spare_count == u_released.spare_count);
      assume (u_changed.spare_last == u_released.spare_last);
      assume (u_changed.entries == u_released.entries);
    end
  end

  // register correspondence, which makes the proof inductive; a beat register is compared while its valid bit is
  // set, and the spare is empty whenever val_ready_q is set
  always_comb begin
    if (started) begin
      assert (u_changed.input_valid == u_released.input_valid);
      assert (u_changed.spare_valid == u_released.spare_valid);
      assert (u_changed.tail == u_released.tail);
      assert (u_changed.overrun_seen == u_released.overrun_seen);
      assert (!(u_changed.val_ready_q && u_changed.spare_valid));
      if (u_changed.input_valid) begin
        assert (u_changed.input_data == u_released.input_data);
        assert (u_changed.input_count == u_released.input_count);
        assert (u_changed.input_last == u_released.input_last);
      end
      if (u_changed.spare_valid) begin
        assert (u_changed.spare_data == u_released.spare_data);
        assert (u_changed.spare_count == u_released.spare_count);
        assert (u_changed.spare_last == u_released.spare_last);
      end
    end
  end

  // every output equal in every cycle after the first reset
  always_comb begin
    if (started) begin
      assert (val_ready_q == released_val_ready_q);
      assert (occupancy == released_occupancy);
      assert (ended == released_ended);
      assert (draining == released_draining);
      assert (head == released_head);
      assert (entries == released_entries);
      assert (err_overrun == released_err_overrun);
      assert (busy == released_busy);
    end
  end

endmodule
