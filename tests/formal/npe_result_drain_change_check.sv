module npe_result_drain_change_check (
  input logic         clk,
  input logic         reset,
  input logic         read_turn,
  input logic         push,
  input logic [2:0]   push_column,
  input logic         push_last,
  input logic [4:0]   push_count,
  input logic [8:0]   write_pointer,
  input logic [8:0]   read_pointer,
  input logic [255:0] read_data,
  input logic         res_ready
);

  logic         pop;
  logic         pop_if_ready;
  logic         pop_if_not_ready;
  logic         page_done;
  logic         res_valid_q;
  logic [127:0] res_data;
  logic [3:0]   res_count;
  logic [2:0]   res_column;
  logic         res_last;
  logic         busy;

  npe_result_drain u_changed (.*);

  logic         released_pop;
  logic         released_page_done;
  logic         released_res_valid_q;
  logic [127:0] released_res_data;
  logic [3:0]   released_res_count;
  logic [2:0]   released_res_column;
  logic         released_res_last;
  logic         released_busy;

  npe_result_drain_released u_released (
    .clk          (clk),
    .reset        (reset),
    .read_turn    (read_turn),
    .push         (push),
    .push_column  (push_column),
    .push_last    (push_last),
    .push_count   (push_count),
    .write_pointer(write_pointer),
    .read_pointer (read_pointer),
    .read_data    (read_data),
    .pop          (released_pop),
    .page_done    (released_page_done),
    .res_valid_q  (released_res_valid_q),
    .res_ready    (res_ready),
    .res_data     (released_res_data),
    .res_count    (released_res_count),
    .res_column   (released_res_column),
    .res_last     (released_res_last),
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
      assume (u_changed.page_column == u_released.page_column);
      assume (u_changed.page_end == u_released.page_end);
      assume (u_changed.page_count == u_released.page_count);
      assume (u_changed.slot_data == u_released.slot_data);
      assume (u_changed.slot_column == u_released.slot_column);
      assume (u_changed.slot_count == u_released.slot_count);
      assume (u_changed.slot_last == u_released.slot_last);
      assume (u_changed.read_slot_q == u_released.read_slot_q);
      assume (u_changed.return_slot_q == u_released.return_slot_q);
      assume (u_changed.res_data == u_released.res_data);
    end
  end

  // register correspondence, which makes the proof inductive
  always_comb begin
    if (started) begin
      assert (u_changed.page_column == u_released.page_column);
      assert (u_changed.page_end == u_released.page_end);
      assert (u_changed.page_count == u_released.page_count);
      assert (u_changed.page_complete == u_released.page_complete);
      assert (u_changed.page_write_q == u_released.page_write_q);
      assert (u_changed.page_read_q == u_released.page_read_q);
      assert (u_changed.slot_data == u_released.slot_data);
      assert (u_changed.slot_column == u_released.slot_column);
      assert (u_changed.slot_count == u_released.slot_count);
      assert (u_changed.slot_last == u_released.slot_last);
      assert (u_changed.slot_full == u_released.slot_full);
      assert (u_changed.slots_q == u_released.slots_q);
      assert (u_changed.slot_head_q == u_released.slot_head_q);
      assert (u_changed.slot_tail_q == u_released.slot_tail_q);
      assert (u_changed.second_half_q == u_released.second_half_q);
      assert (u_changed.read_q == u_released.read_q);
      assert (u_changed.read_slot_q == u_released.read_slot_q);
      assert (u_changed.return_q == u_released.return_q);
      assert (u_changed.return_slot_q == u_released.return_slot_q);
    end
  end

  // every output equal in every cycle after the first reset, and the pop for the present res_ready equal to the
  // released pop
  always_comb begin
    if (started) begin
      assert (pop == released_pop);
      assert ((res_ready ? pop_if_ready : pop_if_not_ready) == released_pop);
      assert (page_done == released_page_done);
      assert (res_valid_q == released_res_valid_q);
      assert (res_data == released_res_data);
      assert (res_count == released_res_count);
      assert (res_column == released_res_column);
      assert (res_last == released_res_last);
      assert (busy == released_busy);
    end
  end

endmodule
