module npe_result_credit_check
  import npe_pkg::*;
#(
  parameter int TERM = 0,
  parameter bit LEMMAS = 1
) (
  input logic       clk,
  input logic       reset,
  input logic       issue_request,
  input logic       issue_request_last,
  input logic [7:0] rows_mask,
  input logic [2:0] rows_column,
  input logic       rows_page,
  input logic       res_ready
);

  logic         issue;
  logic         issue_last;
  logic         credit;
  logic         retire_valid;
  logic         retire_page;
  logic         res_valid_q;
  logic [127:0] res_data;
  logic [3:0]   res_count;
  logic [2:0]   res_column;
  logic         res_last;
  logic         busy;
  row_beat_t    rows_in;

  npe_result_path u_result_path (.*);

  // credit seen by the source
  // TERM 0 takes the credit itself. TERM 1, 2 and 3 register a part of it (slot debt alone, slot debt with pages,
  // slot debt with FIFO space), which the credit implies, so that each proof holds whatever the other terms allow.
  logic term_credit;
  logic space_fits;
  logic allowed;

  assign space_fits = res_ready
    ? (u_result_path.pop_if_ready ? u_result_path.popped_fits : u_result_path.kept_fits)
    : (u_result_path.pop_if_not_ready ? u_result_path.popped_fits : u_result_path.kept_fits);

  always_ff @(posedge clk) begin
    if (reset) begin
      term_credit <= 1'b0;
    end else if (TERM == 1) begin
      term_credit <= u_result_path.slot_debt_next < u_result_path.DEBT_LIMIT;
    end else if (TERM == 2) begin
      term_credit <= u_result_path.credit_others;
    end else begin
      term_credit <= (u_result_path.slot_debt_next < u_result_path.DEBT_LIMIT) && space_fits;
    end
  end

  assign allowed = (TERM == 0) ? credit : term_credit;

  // issue source
  // A beat is decided only under credit and issue follows a cycle later, as in the value aligner. Any beat may end
  // its page.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue <= allowed && issue_request;
      issue_last <= allowed && issue_request && issue_request_last;
    end
  end

  // lanes and reducer
  // Every issued beat, flush beats included, reaches the result path eight cycles later as one row beat with its
  // last flag. The rows it closes are free, from none to eight, and so are their results.
  localparam int TRAVEL = 8;

  logic [TRAVEL-1:0] travel_valid;
  logic [TRAVEL-1:0] travel_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      travel_valid <= '0;
    end else begin
      travel_valid <= {travel_valid[TRAVEL-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    travel_last <= {travel_last[TRAVEL-2:0], issue_last};
  end

  always_comb begin
    rows_in = '0;
    rows_in.valid = travel_valid[TRAVEL-1];
    rows_in.last = travel_last[TRAVEL-1];
    rows_in.page = rows_page;
    rows_in.column = rows_column;
    rows_in.row_valid = rows_mask;
  end

  logic [8:0] fifo_words;

  assign fifo_words = u_result_path.write_pointer - u_result_path.read_pointer;

  // reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The pages and space proofs let the drain pop a word in any read turn in which the FIFO holds one, as its pops
  // are cut free in the proof script. The pages proof also lets any pop end the oldest complete page, and takes the
  // space proof as given, since the drain can not tell an overrun FIFO from an empty one.
  logic pop_possible;

  assign pop_possible = !u_result_path.phase_q && (u_result_path.write_pointer != u_result_path.read_pointer);

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (TERM >= 2) begin
      assume (!u_result_path.pop_if_ready || pop_possible);
      assume (!u_result_path.pop_if_not_ready || pop_possible);
    end
    if (TERM == 2) begin
      assume (fifo_words <= 9'd256);
      assume (!u_result_path.u_drain.word_last
              || u_result_path.u_drain.page_complete[u_result_path.u_drain.page_read_q]);
    end
  end

  // FIFO words, debt and buffers
  logic [2:0] buffers_used;

  assign buffers_used = 3'(u_result_path.u_packer.buffer_used[0]) + 3'(u_result_path.u_packer.buffer_used[1])
                      + 3'(u_result_path.u_packer.buffer_used[2]) + 3'(u_result_path.u_packer.buffer_used[3]);

  // no overflow, and the debt passes its limit by one at most, from the beat that the credit did not see
  always_comb begin
    if (started && !reset) begin
      if (TERM == 0 || TERM == 3) begin
        assert (fifo_words <= 9'd256);
      end
      if (TERM <= 1) begin
        assert (u_result_path.slot_debt_q <= u_result_path.DEBT_LIMIT + 3'd1);
      end
    end
  end

  // debt, buffers and descriptors do reach their bounds
  always_comb begin
    if (started && !reset) begin
      cover (u_result_path.slot_debt_q == u_result_path.DEBT_LIMIT + 3'd1);
      cover (buffers_used == 3'd4);
      cover (u_result_path.pages_q == 4'd8);
    end
  end

  // page count lemmas
  // The packer's buffers are taken from the buffers proof here. The pages_bmc run leaves the lemmas out, so that a
  // spoiled page count shows at the drain's own assertion.
  logic [TRAVEL-1:0] last_before;
  logic              page_last_ahead;

  always_comb begin
    for (int i = 0; i < TRAVEL; i++) begin
      last_before[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        last_before[i] = last_before[i] || (travel_valid[j] && travel_last[j]);
      end
    end
    page_last_ahead = u_result_path.page_open_q || |(travel_valid & travel_last);
  end

  logic [4:0] pages_complete;
  logic [4:0] pages_pending;
  logic [7:0] ring_expected;
  logic       fill_fresh_free;
  logic       fill_next_free;

  always_comb begin
    pages_complete = '0;
    for (int i = 0; i < 8; i++) begin
      pages_complete = pages_complete + 5'(u_result_path.u_drain.page_complete[i]);
    end
    pages_pending = 5'(u_result_path.u_packer.comp_valid_q && u_result_path.u_packer.comp_last_q)
                  + 5'(u_result_path.page_open_q) + 5'(u_result_path.u_drain.page_done);
    for (int i = 0; i < TRAVEL; i++) begin
      pages_pending = pages_pending + 5'(travel_valid[i] && travel_last[i]);
    end
    for (int i = 0; i < 4; i++) begin
      pages_pending = pages_pending + 5'(u_result_path.u_packer.buffer_closed[i]);
    end
    for (int i = 0; i < 8; i++) begin
      ring_expected[i] = 3'(i - int'(u_result_path.u_drain.page_read_q)) < 3'(pages_complete)
                         || pages_complete == 5'd8;
    end
  end

  assign fill_fresh_free = !u_result_path.u_packer.buffer_used[u_result_path.u_packer.fill_q]
    || (u_result_path.u_packer.push && u_result_path.u_packer.head_q == u_result_path.u_packer.fill_q);
  assign fill_next_free = !u_result_path.u_packer.buffer_used[u_result_path.u_packer.fill_next]
    || (u_result_path.u_packer.push && u_result_path.u_packer.head_q == u_result_path.u_packer.fill_next);

  always_comb begin
    if (TERM == 2 && started && !reset) begin
      if (u_result_path.u_packer.comp_valid_q) begin
        if (u_result_path.u_packer.starts_fresh || u_result_path.u_packer.closes_empty) begin
          assume (fill_fresh_free);
        end
        if (u_result_path.u_packer.spills) begin
          assume (fill_next_free);
        end
      end
      if (LEMMAS) begin
        assert ((u_result_path.u_packer.buffer_closed & ~u_result_path.u_packer.buffer_ready) == '0);
        assert ((u_result_path.u_packer.buffer_ready & ~u_result_path.u_packer.buffer_used) == '0);
        assert (u_result_path.u_packer.pos_q == 4'd0
                || (u_result_path.u_packer.buffer_used[u_result_path.u_packer.fill_q]
                    && !u_result_path.u_packer.buffer_ready[u_result_path.u_packer.fill_q]));
        assert (u_result_path.u_packer.pos_q != 4'd0 || u_result_path.u_packer.page_empty_q
                || (u_result_path.u_packer.buffer_used[u_result_path.u_packer.fill_before]
                    && !u_result_path.u_packer.buffer_ready[u_result_path.u_packer.fill_before]));
        assert (!u_result_path.u_packer.page_empty_q || u_result_path.u_packer.pos_q == 4'd0);
        assert ({1'b0, u_result_path.pages_q} == pages_complete + pages_pending);
        assert (u_result_path.pages_q <= 4'd8);
        assert (!term_credit || u_result_path.pages_q + 4'(!u_result_path.page_open_q) <= 4'd7);
        assert (u_result_path.u_drain.page_complete == ring_expected);
        assert (u_result_path.u_drain.page_write_q == 3'(u_result_path.u_drain.page_read_q + 3'(pages_complete)));
        assert (!issue_last || issue);
        assert (u_result_path.u_packer.fill_q
                == 2'(u_result_path.u_packer.head_q + 2'(buffers_used) - 2'(u_result_path.u_packer.pos_q != 4'd0)));
        for (int k = 0; k < 4; k++) begin
          assert (u_result_path.u_packer.buffer_used[2'(u_result_path.u_packer.head_q + 2'(k))]
                  == (k < int'(buffers_used)));
        end
        assert (buffers_used == 3'd0 || !u_result_path.u_packer.page_empty_q
                || u_result_path.u_packer.buffer_closed[2'(u_result_path.u_packer.head_q + 2'(buffers_used) - 2'd1)]);
        assert (u_result_path.u_packer.page_empty_q || page_last_ahead
                || (u_result_path.u_packer.comp_valid_q && u_result_path.u_packer.comp_last_q));
        assert (!u_result_path.u_packer.comp_valid_q || u_result_path.u_packer.comp_last_q || page_last_ahead);
        for (int i = 0; i < TRAVEL; i++) begin
          assert (!travel_valid[i] || travel_last[i] || u_result_path.page_open_q || last_before[i]);
        end
      end
    end
  end

endmodule
