module npe_result_path (
  input  logic               clk,
  input  logic               reset,
  input  npe_pkg::row_beat_t rows_in,
  input  logic               issue,
  input  logic               issue_last,
  output logic               credit,
  output logic               retire_valid,
  output logic               retire_page,
  output logic               res_valid_q,
  input  logic               res_ready,
  output logic [127:0]       res_data,
  output logic [3:0]         res_count,
  output logic [2:0]         res_column,
  output logic               res_last,
  output logic               busy
);

  import npe_pkg::*;

  localparam int PAGES = 8;
  localparam int SPACE = 16 * RESULT_WORDS;
  localparam logic [2:0] DEBT_LIMIT = 3'd2;

  // write and read phases
  logic phase_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  logic         push;
  logic [255:0] push_data;
  logic [2:0]   push_column;
  logic         push_last;
  logic [4:0]   push_count;
  logic         absorb;
  logic [3:0]   absorb_count;
  logic         pop;
  logic         pop_if_ready;
  logic         pop_if_not_ready;
  logic         page_done;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [255:0] read_data;
  logic         drain_busy;

  npe_packer u_packer (
    .clk         (clk),
    .reset       (reset),
    .rows_in     (rows_in),
    .write_turn  (phase_q),
    .push        (push),
    .push_data   (push_data),
    .push_column (push_column),
    .push_last   (push_last),
    .push_count  (push_count),
    .absorb      (absorb),
    .absorb_count(absorb_count),
    .retire_valid(retire_valid),
    .retire_page (retire_page)
  );

  npe_result_fifo u_result_fifo (
    .clk          (clk),
    .reset        (reset),
    .push         (push),
    .push_data    (push_data),
    .pop          (pop),
    .write_pointer(write_pointer),
    .read_pointer (read_pointer),
    .read_data    (read_data)
  );

  npe_result_drain #(
    .PAGES(PAGES)
  ) u_drain (
    .clk             (clk),
    .reset           (reset),
    .read_turn       (!phase_q),
    .push            (push),
    .push_column     (push_column),
    .push_last       (push_last),
    .push_count      (push_count),
    .write_pointer   (write_pointer),
    .read_pointer    (read_pointer),
    .read_data       (read_data),
    .pop             (pop),
    .pop_if_ready    (pop_if_ready),
    .pop_if_not_ready(pop_if_not_ready),
    .page_done       (page_done),
    .res_valid_q     (res_valid_q),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_count       (res_count),
    .res_column      (res_column),
    .res_last        (res_last),
    .busy            (drain_busy)
  );

  // credit
  // FIFO space is counted in results: eight for every beat in flight, returned as it arrives with fewer, and one
  // word for every page until its last word is written. Write slots are counted in half words against one a
  // cycle, charged a beat each plus the rounding of an odd page. Slots that a page leaves unused are not returned,
  // because the packer knows them only when the debt they were charged to may have run down.
  // issue comes a cycle after the aligner's decision, so the credit formed in a cycle counts neither the beat that
  // issues in that cycle nor the one that it lets issue next. The page term keeps a descriptor for each, the space
  // margin of 24 results leaves two words for them, and the debt can pass its limit by one half word, which the
  // packer's four buffers hold.
  logic        page_open_q;
  logic        page_odd_q;
  logic [12:0] space_used_q;
  logic [2:0]  slot_debt_q;
  logic [3:0]  pages_q;

  logic        page_first;
  logic [4:0]  space_cost;
  logic [3:0]  space_return;
  logic [4:0]  space_trim;
  logic [12:0] space_kept;
  logic [12:0] space_popped;
  logic        kept_fits;
  logic        popped_fits;
  logic [1:0]  slot_cost;
  logic        page_open_next;
  logic [12:0] space_used_if_ready;
  logic [12:0] space_used_if_not_ready;
  logic [12:0] space_used_next;
  logic [2:0]  debt_sum;
  logic [2:0]  slot_debt_next;
  logic [3:0]  pages_next;
  logic [3:0]  pages_needed;
  logic        credit_others;
  logic        credit_if_ready;
  logic        credit_if_not_ready;

  assign page_first = issue && !page_open_q;
  assign space_cost = !issue ? 5'd0 : page_first ? 5'd24 : 5'd8;
  assign space_return = absorb ? 4'd8 - absorb_count : 4'd0;
  assign space_trim = (push && push_last) ? push_count : 5'd0;
  assign space_kept = space_used_q + {8'd0, space_cost} - {9'd0, space_return} - {8'd0, space_trim};
  assign space_popped = space_kept - 13'd16;
  assign kept_fits = space_kept <= 13'(SPACE - 24);
  assign popped_fits = space_popped <= 13'(SPACE - 24);

  assign slot_cost = !issue ? 2'd0 : (issue_last && !page_odd_q) ? 2'd2 : 2'd1;
  assign debt_sum = slot_debt_q + {1'b0, slot_cost};
  assign slot_debt_next = (debt_sum != 3'd0) ? debt_sum - 3'd1 : 3'd0;

  assign page_open_next = issue ? !issue_last : page_open_q;
  assign pages_next = pages_q + {3'd0, page_first} - {3'd0, page_done};
  assign pages_needed = pages_next + {3'd0, !page_open_next};

  // The pop frees a word in the cycle of res_ready, which comes late from the port, so the next space and credit
  // are formed for both values of res_ready and it selects between them at the registers.
  assign credit_others = (slot_debt_next < DEBT_LIMIT) && (pages_needed < 4'(PAGES));
  assign space_used_if_ready = pop_if_ready ? space_popped : space_kept;
  assign space_used_if_not_ready = pop_if_not_ready ? space_popped : space_kept;
  assign credit_if_ready = credit_others && (pop_if_ready ? popped_fits : kept_fits);
  assign credit_if_not_ready = credit_others && (pop_if_not_ready ? popped_fits : kept_fits);
  assign space_used_next = res_ready ? space_used_if_ready : space_used_if_not_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_open_q <= 1'b0;
      page_odd_q <= 1'b0;
      space_used_q <= 13'd0;
      slot_debt_q <= 3'd0;
      pages_q <= 4'd0;
      credit <= 1'b0;
      busy <= 1'b0;
    end else begin
      page_open_q <= page_open_next;
      if (issue) begin
        page_odd_q <= !issue_last && !page_odd_q;
      end
      space_used_q <= space_used_next;
      slot_debt_q <= slot_debt_next;
      pages_q <= pages_next;
      credit <= res_ready ? credit_if_ready : credit_if_not_ready;
      busy <= (pages_next != 4'd0) || drain_busy;
    end
  end

endmodule
