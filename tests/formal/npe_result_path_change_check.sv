module npe_result_path_change_check
  import npe_pkg::*;
(
  input logic      clk,
  input logic      reset,
  input row_beat_t rows_in,
  input logic      issue,
  input logic      issue_last,
  input logic      res_ready
);

  logic         credit;
  logic         retire_valid;
  logic         retire_page;
  logic         res_valid_q;
  logic [127:0] res_data;
  logic [3:0]   res_count;
  logic [2:0]   res_column;
  logic         res_last;
  logic         busy;

  npe_result_path u_changed (.*);

  logic         released_credit;
  logic         released_retire_valid;
  logic         released_retire_page;
  logic         released_res_valid_q;
  logic [127:0] released_res_data;
  logic [3:0]   released_res_count;
  logic [2:0]   released_res_column;
  logic         released_res_last;
  logic         released_busy;

  npe_result_path_released u_released (
    .clk         (clk),
    .reset       (reset),
    .rows_in     (rows_in),
    .issue       (issue),
    .issue_last  (issue_last),
    .credit      (released_credit),
    .retire_valid(released_retire_valid),
    .retire_page (released_retire_page),
    .res_valid_q (released_res_valid_q),
    .res_ready   (res_ready),
    .res_data    (released_res_data),
    .res_count   (released_res_count),
    .res_column  (released_res_column),
    .res_last    (released_res_last),
    .busy        (released_busy)
  );

  // reset in the first cycle, every input free after it
  logic started = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  // The macros of both copies return the same read data, which holds while their pins agree, as asserted below.
  always_comb begin
    assume (u_changed.u_result_fifo.read_data == u_released.u_result_fifo.read_data);
  end

  // registers without a reset hold the same contents in both copies once the first reset has ended
  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (started && !settled) begin
      assume (u_changed.u_packer.comp_last_q == u_released.u_packer.comp_last_q);
      assume (u_changed.u_packer.comp_column_q == u_released.u_packer.comp_column_q);
      assume (u_changed.u_packer.comp_count_q == u_released.u_packer.comp_count_q);
      assume (u_changed.u_packer.comp_result_q == u_released.u_packer.comp_result_q);
      assume (u_changed.u_packer.retire_page == u_released.u_packer.retire_page);
      assume (u_changed.u_packer.buffer_data == u_released.u_packer.buffer_data);
      assume (u_changed.u_packer.buffer_column == u_released.u_packer.buffer_column);
      assume (u_changed.u_packer.buffer_count == u_released.u_packer.buffer_count);
      assume (u_changed.u_result_fifo.address_q == u_released.u_result_fifo.address_q);
      assume (u_changed.u_result_fifo.data_q == u_released.u_result_fifo.data_q);
      assume (u_changed.u_drain.page_column == u_released.u_drain.page_column);
      assume (u_changed.u_drain.page_end == u_released.u_drain.page_end);
      assume (u_changed.u_drain.page_count == u_released.u_drain.page_count);
      assume (u_changed.u_drain.slot_data == u_released.u_drain.slot_data);
      assume (u_changed.u_drain.slot_column == u_released.u_drain.slot_column);
      assume (u_changed.u_drain.slot_count == u_released.u_drain.slot_count);
      assume (u_changed.u_drain.slot_last == u_released.u_drain.slot_last);
      assume (u_changed.u_drain.read_slot_q == u_released.u_drain.read_slot_q);
      assume (u_changed.u_drain.return_slot_q == u_released.u_drain.return_slot_q);
      assume (u_changed.u_drain.res_data == u_released.u_drain.res_data);
    end
  end

  // register correspondence, which makes the proof inductive
  always_comb begin
    if (started) begin
      assert (u_changed.phase_q == u_released.phase_q);
      assert (u_changed.page_open_q == u_released.page_open_q);
      assert (u_changed.page_odd_q == u_released.page_odd_q);
      assert (u_changed.space_used_q == u_released.space_used_q);
      assert (u_changed.slot_debt_q == u_released.slot_debt_q);
      assert (u_changed.pages_q == u_released.pages_q);
      assert (u_changed.u_packer.comp_valid_q == u_released.u_packer.comp_valid_q);
      assert (u_changed.u_packer.retire_valid == u_released.u_packer.retire_valid);
      assert (u_changed.u_packer.comp_last_q == u_released.u_packer.comp_last_q);
      assert (u_changed.u_packer.comp_column_q == u_released.u_packer.comp_column_q);
      assert (u_changed.u_packer.comp_count_q == u_released.u_packer.comp_count_q);
      assert (u_changed.u_packer.comp_result_q == u_released.u_packer.comp_result_q);
      assert (u_changed.u_packer.retire_page == u_released.u_packer.retire_page);
      assert (u_changed.u_packer.buffer_data == u_released.u_packer.buffer_data);
      assert (u_changed.u_packer.buffer_column == u_released.u_packer.buffer_column);
      assert (u_changed.u_packer.buffer_count == u_released.u_packer.buffer_count);
      assert (u_changed.u_packer.buffer_used == u_released.u_packer.buffer_used);
      assert (u_changed.u_packer.buffer_ready == u_released.u_packer.buffer_ready);
      assert (u_changed.u_packer.buffer_closed == u_released.u_packer.buffer_closed);
      assert (u_changed.u_packer.fill_q == u_released.u_packer.fill_q);
      assert (u_changed.u_packer.pos_q == u_released.u_packer.pos_q);
      assert (u_changed.u_packer.page_empty_q == u_released.u_packer.page_empty_q);
      assert (u_changed.u_packer.head_q == u_released.u_packer.head_q);
      assert (u_changed.u_result_fifo.write_pointer == u_released.u_result_fifo.write_pointer);
      assert (u_changed.u_result_fifo.read_pointer == u_released.u_result_fifo.read_pointer);
      assert (u_changed.u_drain.page_column == u_released.u_drain.page_column);
      assert (u_changed.u_drain.page_end == u_released.u_drain.page_end);
      assert (u_changed.u_drain.page_count == u_released.u_drain.page_count);
      assert (u_changed.u_drain.page_complete == u_released.u_drain.page_complete);
      assert (u_changed.u_drain.page_write_q == u_released.u_drain.page_write_q);
      assert (u_changed.u_drain.page_read_q == u_released.u_drain.page_read_q);
      assert (u_changed.u_drain.page_done == u_released.u_drain.page_done);
      assert (u_changed.u_drain.slot_data == u_released.u_drain.slot_data);
      assert (u_changed.u_drain.slot_column == u_released.u_drain.slot_column);
      assert (u_changed.u_drain.slot_count == u_released.u_drain.slot_count);
      assert (u_changed.u_drain.slot_last == u_released.u_drain.slot_last);
      assert (u_changed.u_drain.slot_full == u_released.u_drain.slot_full);
      assert (u_changed.u_drain.slots_q == u_released.u_drain.slots_q);
      assert (u_changed.u_drain.slot_head_q == u_released.u_drain.slot_head_q);
      assert (u_changed.u_drain.slot_tail_q == u_released.u_drain.slot_tail_q);
      assert (u_changed.u_drain.second_half_q == u_released.u_drain.second_half_q);
      assert (u_changed.u_drain.read_q == u_released.u_drain.read_q);
      assert (u_changed.u_drain.read_slot_q == u_released.u_drain.read_slot_q);
      assert (u_changed.u_drain.return_q == u_released.u_drain.return_q);
      assert (u_changed.u_drain.return_slot_q == u_released.u_drain.return_slot_q);
    end
  end

  // every output and every macro pin equal in every cycle after the first reset
  always_comb begin
    if (started) begin
      assert (credit == released_credit);
      assert (retire_valid == released_retire_valid);
      assert (retire_page == released_retire_page);
      assert (res_valid_q == released_res_valid_q);
      assert (res_data == released_res_data);
      assert (res_count == released_res_count);
      assert (res_column == released_res_column);
      assert (res_last == released_res_last);
      assert (busy == released_busy);
      assert (u_changed.u_result_fifo.enable_q == u_released.u_result_fifo.enable_q);
      assert (u_changed.u_result_fifo.write_q == u_released.u_result_fifo.write_q);
      assert (u_changed.u_result_fifo.address_q == u_released.u_result_fifo.address_q);
      assert (u_changed.u_result_fifo.data_q == u_released.u_result_fifo.data_q);
    end
  end

endmodule
