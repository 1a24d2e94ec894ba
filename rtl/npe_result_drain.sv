module npe_result_drain #(
  parameter int PAGES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         read_turn,
  input  logic         push,
  input  logic [2:0]   push_column,
  input  logic         push_last,
  input  logic [4:0]   push_count,
  input  logic [8:0]   write_pointer,
  input  logic [8:0]   read_pointer,
  input  logic [255:0] read_data,
  output logic         pop,
  (* keep *)
  output logic         pop_if_ready,
  (* keep *)
  output logic         pop_if_not_ready,
  output logic         page_done,
  output logic         res_valid_q,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [3:0]   res_count,
  output logic [2:0]   res_column,
  output logic         res_last,
  output logic         busy
);

  localparam int PAGE_INDEX = $clog2(PAGES);

  // page descriptors
  logic [PAGES-1:0][2:0] page_column;
  logic [PAGES-1:0][7:0] page_end;
  logic [PAGES-1:0][4:0] page_count;
  logic [PAGES-1:0]      page_complete;
  logic [PAGE_INDEX-1:0] page_write_q;
  logic [PAGE_INDEX-1:0] page_read_q;

  logic       word_last;
  logic [4:0] word_count;

  assign word_last = page_complete[page_read_q] && (page_end[page_read_q] == read_pointer[7:0]);
  assign word_count = word_last ? page_count[page_read_q] : 5'd16;

  always_ff @(posedge clk) begin
    if (push) begin
      page_column[page_write_q] <= push_column;
      if (push_last) begin
        page_end[page_write_q] <= write_pointer[7:0];
        page_count[page_write_q] <= push_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_complete <= '0;
      page_write_q <= '0;
      page_read_q <= '0;
      page_done <= 1'b0;
    end else begin
      if (push && push_last) begin
        page_complete[page_write_q] <= 1'b1;
        page_write_q <= page_write_q + 1'b1;
      end
      if (pop && word_last) begin
        page_complete[page_read_q] <= 1'b0;
        page_read_q <= page_read_q + 1'b1;
      end
      page_done <= pop && word_last;
    end
  end

  // the credit keeps a free descriptor for every page
  always_ff @(posedge clk) begin
    if (!reset && push) begin
      assert (!page_complete[page_write_q]);
    end
  end

  // word slots, reserved at the read and filled two cycles later
  logic [1:0][255:0] slot_data;
  logic [1:0][2:0]   slot_column;
  logic [1:0][4:0]   slot_count;
  logic [1:0]        slot_last;
  logic [1:0]        slot_full;
  logic [1:0]        slots_q;
  logic              slot_head_q;
  logic              slot_tail_q;
  logic              second_half_q;
  logic              read_q;
  logic              read_slot_q;
  logic              return_q;
  logic              return_slot_q;

  logic       take;
  logic       take_if_ready;
  logic       take_if_not_ready;
  logic       beat_final;
  logic       frees;
  logic       available;
  logic       pop_allowed;
  logic [4:0] head_count;

  // res_ready arrives late in the cycle, so both outcomes are decided from registers and res_ready only selects.
  // The two pops are kept as nets, or synthesis folds res_ready back into the middle of the pop decision.
  assign head_count = slot_count[slot_head_q];
  assign take_if_ready = slot_full[slot_head_q];
  assign take_if_not_ready = !res_valid_q && slot_full[slot_head_q];
  assign take = res_ready ? take_if_ready : take_if_not_ready;
  assign beat_final = second_half_q || (head_count <= 5'd8);
  assign frees = take && beat_final;
  assign available = read_pointer != write_pointer;
  assign pop_allowed = read_turn && available;
  assign pop_if_ready = pop_allowed && ((slots_q != 2'd2) || (take_if_ready && beat_final));
  assign pop_if_not_ready = pop_allowed && ((slots_q != 2'd2) || (take_if_not_ready && beat_final));
  assign pop = res_ready ? pop_if_ready : pop_if_not_ready;

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_column[slot_tail_q] <= page_column[page_read_q];
      slot_count[slot_tail_q] <= word_count;
      slot_last[slot_tail_q] <= word_last;
    end
    if (return_q) begin
      slot_data[return_slot_q] <= read_data;
    end
    read_slot_q <= slot_tail_q;
    return_slot_q <= read_slot_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full <= '0;
      slots_q <= 2'd0;
      slot_head_q <= 1'b0;
      slot_tail_q <= 1'b0;
      second_half_q <= 1'b0;
      read_q <= 1'b0;
      return_q <= 1'b0;
    end else begin
      read_q <= pop;
      return_q <= read_q;
      if (pop) begin
        slot_tail_q <= !slot_tail_q;
      end
      slots_q <= slots_q + {1'b0, pop} - {1'b0, frees};
      if (return_q) begin
        slot_full[return_slot_q] <= 1'b1;
      end
      if (take) begin
        if (beat_final) begin
          slot_full[slot_head_q] <= 1'b0;
          slot_head_q <= !slot_head_q;
          second_half_q <= 1'b0;
        end else begin
          second_half_q <= 1'b1;
        end
      end
    end
  end

  // result beat, held until taken
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid_q <= 1'b0;
    end else if (!res_valid_q || res_ready) begin
      res_valid_q <= slot_full[slot_head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      res_data <= second_half_q ? slot_data[slot_head_q][255:128] : slot_data[slot_head_q][127:0];
    end
  end

  // sideband resets to zero, so that no control output is unknown before the first beat
  always_ff @(posedge clk) begin
    if (reset) begin
      res_count <= 4'd0;
      res_column <= 3'd0;
      res_last <= 1'b0;
    end else if (take) begin
      res_count <= second_half_q ? 4'(head_count - 5'd8) : ((head_count > 5'd8) ? 4'd8 : head_count[3:0]);
      res_column <= slot_column[slot_head_q];
      res_last <= slot_last[slot_head_q] && beat_final;
    end
  end

  assign busy = (slots_q != 2'd0) || res_valid_q;

endmodule
