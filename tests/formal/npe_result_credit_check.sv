module npe_result_credit_check
  import npe_pkg::*;
#(
  parameter int TERM = 0,
  parameter bit LEMMAS = 1,
  parameter bit FILL = 0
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
  // The space_bmc run fills the FIFO at its quickest, a single-beat page requested in every cycle and no word
  // popped, so that a bounded run reaches an overrun without a search for the schedule.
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
    if (FILL) begin
      assume (issue_request && issue_request_last && rows_mask == 8'hff);
      assume (!u_result_path.pop_if_ready && !u_result_path.pop_if_not_ready);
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

  // packer and page count lemmas
  // The packer's buffers are taken from the buffers proof here, whose credit term both the pages and the space
  // credit contain. The pages_bmc and space_bmc runs leave the lemmas out, so that a spoiled term shows at the
  // assertion it guards.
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
    if (TERM >= 2 && started && !reset) begin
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
        if (TERM == 2) begin
          assert ({1'b0, u_result_path.pages_q} == pages_complete + pages_pending);
          assert (u_result_path.pages_q <= 4'd8);
          assert (!term_credit || u_result_path.pages_q + 4'(!u_result_path.page_open_q) <= 4'd7);
          assert (u_result_path.u_drain.page_complete == ring_expected);
          assert (u_result_path.u_drain.page_write_q == 3'(u_result_path.u_drain.page_read_q + 3'(pages_complete)));
        end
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

  // space count lemmas
  // The space count is exact. It holds sixteen results for every FIFO word and for every page whose last word is not
  // yet written, eight for every beat on its way to the packer, and the results in the packer's buffers. The
  // counters below change as the count does, and the lemmas hold each one to the state that it stands for.
  logic [3:0] beats_in_flight;
  logic [4:0] pages_unwritten;
  logic [6:0] room_closed;
  logic [3:0] room_filling;
  logic [3:0] beats_counted;
  logic [4:0] pages_counted;
  logic [6:0] room_counted;
  logic [6:0] results_counted;
  logic [4:0] close_count;

  always_comb begin
    beats_in_flight = 4'(u_result_path.u_packer.comp_valid_q);
    pages_unwritten = 5'(u_result_path.page_open_q)
                    + 5'(u_result_path.u_packer.comp_valid_q && u_result_path.u_packer.comp_last_q);
    for (int i = 0; i < TRAVEL; i++) begin
      beats_in_flight = beats_in_flight + 4'(travel_valid[i]);
      pages_unwritten = pages_unwritten + 5'(travel_valid[i] && travel_last[i]);
    end
    room_closed = '0;
    for (int b = 0; b < 4; b++) begin
      pages_unwritten = pages_unwritten + 5'(u_result_path.u_packer.buffer_closed[b]);
      if (u_result_path.u_packer.buffer_closed[b]) begin
        room_closed = room_closed + 7'(5'd16 - u_result_path.u_packer.buffer_count[b]);
      end
    end
    room_filling = (u_result_path.u_packer.pos_q != 4'd0) ? 4'd0 - u_result_path.u_packer.pos_q : 4'd0;
  end

  assign close_count = u_result_path.u_packer.closes_full ? 5'd16
    : u_result_path.u_packer.spills ? u_result_path.u_packer.total - 5'd16 : u_result_path.u_packer.total;

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_counted <= '0;
      pages_counted <= '0;
      room_counted <= '0;
      results_counted <= '0;
    end else begin
      beats_counted <= beats_counted + 4'(issue) - 4'(u_result_path.absorb);
      pages_counted <= pages_counted + 5'(u_result_path.page_first) - 5'(u_result_path.push && u_result_path.push_last);
      room_counted <= room_counted
        + ((u_result_path.u_packer.comp_valid_q && u_result_path.u_packer.comp_last_q) ? 7'(5'd16 - close_count) : 7'd0)
        - ((u_result_path.push && u_result_path.push_last) ? 7'(5'd16 - u_result_path.push_count) : 7'd0);
      results_counted <= results_counted + (u_result_path.absorb ? 7'(u_result_path.absorb_count) : 7'd0)
                       - (u_result_path.push ? 7'(u_result_path.push_count) : 7'd0);
    end
  end

  // words bound
  // A beat of eight results opens a new word at every second beat of its page, from the first one if the fill
  // position is zero or past eight, which bounds the words still to come. Sixteen times that bound stays within the
  // space count, so it is at most 254 words while the count fits, and each beat issued since then adds one at most.
  logic       opens_word;
  logic [4:0] words_coming;
  logic [9:0] words_most;
  logic [1:0] beats_unseen;

  always_comb begin
    opens_word = u_result_path.u_packer.pos_q == 4'd0 || u_result_path.u_packer.pos_q > 4'd8;
    words_coming = '0;
    for (int i = TRAVEL; i >= 0; i--) begin
      logic beat_valid;
      logic beat_last;

      beat_valid = (i == TRAVEL) ? u_result_path.u_packer.comp_valid_q : travel_valid[i];
      beat_last = (i == TRAVEL) ? u_result_path.u_packer.comp_last_q : travel_last[i];
      if (beat_valid) begin
        words_coming = words_coming + 5'(opens_word);
        opens_word = beat_last || !opens_word;
      end
    end
    words_most = 10'(fifo_words) + 10'(buffers_used) + 10'(words_coming);
  end

  always_ff @(posedge clk) begin
    if (reset || space_fits) begin
      beats_unseen <= 2'd0;
    end else begin
      beats_unseen <= beats_unseen + 2'(issue);
    end
  end

  always_comb begin
    if (TERM == 3 && LEMMAS && started && !reset) begin
      assert (!u_result_path.u_packer.comp_valid_q || u_result_path.u_packer.comp_count_q <= 4'd8);
      for (int b = 0; b < 4; b++) begin
        assert (!u_result_path.u_packer.buffer_closed[b] || u_result_path.u_packer.buffer_count[b] <= 5'd16);
      end
      assert (beats_counted == beats_in_flight);
      assert (pages_counted == pages_unwritten);
      assert (room_counted == room_closed);
      assert (results_counted + 7'(room_filling) + room_counted == {buffers_used, 4'd0});
      assert ({1'b0, u_result_path.space_used_q} == {1'b0, fifo_words, 4'd0} + {3'd0, pages_counted, 4'd0}
                                                   + {7'd0, beats_counted, 3'd0} + 14'(results_counted));
      assert (beats_unseen <= 2'd2);
      assert (beats_unseen == 2'd0 || !term_credit);
      assert (beats_unseen != 2'd2 || !issue);
      assert (words_most <= 10'((u_result_path.SPACE - 24) / 16) + 10'(beats_unseen));
    end
  end

endmodule
