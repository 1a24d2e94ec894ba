module npe_level_ingress (
  input  logic            clk,
  input  logic            reset,
  input  logic            ready_enable,
  input  logic            lvl_valid,
  input  logic [63:0]     lvl_data,
  input  logic [2:0]      lvl_column,
  input  logic [2:0]      lvl_count,
  input  logic            lvl_last,
  input  logic            lvl_end,
  output logic            lvl_ready_q,
  output logic            write_valid,
  output logic            write_page,
  output logic [8:0]      write_word,
  output logic [63:0]     write_data,
  output logic [1:0]      page_started,
  output logic [1:0]      page_complete,
  output logic [1:0][2:0] page_column,
  output logic [1:0]      page_end,
  output logic [1:0][8:0] page_last_word,
  output logic [1:0][2:0] page_last_count,
  input  logic [1:0]      page_release,
  output logic            err_column_change,
  output logic            err_page_overflow,
  output logic            busy
);

  import npe_pkg::*;

  logic       accept;
  logic       accept_last;
  logic       fill_page;
  logic [9:0] fill_beat;
  logic [1:0] page_closed;
  logic [1:0] closed_next;
  logic       fill_page_next;

  logic        beat_valid;
  logic        beat_page;
  logic [9:0]  beat_word;
  logic [63:0] beat_data;
  logic [2:0]  beat_column;
  logic [2:0]  beat_count;
  logic        beat_last;
  logic        beat_end;
  logic        beat_first;
  logic        beat_dropped;
  logic        change_seen;
  logic        overflow_seen;
  logic        column_differs;

  // acceptance and page closing
  assign accept = lvl_valid && lvl_ready_q;
  assign accept_last = accept && lvl_last;
  assign fill_page_next = fill_page ^ accept_last;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      closed_next[p] = (page_closed[p] && !page_release[p]) || (accept_last && fill_page == p[0]);
    end
  end

  // a beat taken now is written two cycles later, so the page it lands in must already be open
  always_ff @(posedge clk) begin
    if (reset) begin
      lvl_ready_q <= 1'b0;
      fill_page <= 1'b0;
      fill_beat <= '0;
      page_closed <= '0;
    end else begin
      lvl_ready_q <= ready_enable && !closed_next[fill_page_next];
      fill_page <= fill_page_next;
      page_closed <= closed_next;
      if (accept_last) begin
        fill_beat <= '0;
      end else if (accept && !fill_beat[9]) begin
        fill_beat <= fill_beat + 10'd1;
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_page <= fill_page;
      beat_word <= fill_beat;
      beat_data <= lvl_data;
      beat_column <= lvl_column;
      beat_count <= lvl_count;
      beat_last <= lvl_last;
      beat_end <= lvl_end;
    end
  end

  // buffer write
  assign beat_first = beat_word == 10'd0;
  assign beat_dropped = beat_word[9];
  assign write_valid = beat_valid && !beat_dropped;
  assign write_page = beat_page;
  assign write_word = beat_word[8:0];
  assign write_data = beat_data;

  // page descriptors
  always_ff @(posedge clk) begin
    if (reset) begin
      page_started <= '0;
      page_complete <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (page_release[p]) begin
          page_started[p] <= 1'b0;
          page_complete[p] <= 1'b0;
        end else if (beat_valid && beat_page == p[0]) begin
          if (beat_first) begin
            page_started[p] <= 1'b1;
          end
          if (beat_last) begin
            page_complete[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (beat_valid && beat_page == p[0]) begin
        if (beat_first) begin
          page_column[p] <= beat_column;
        end
        if (beat_last) begin
          page_end[p] <= beat_end;
          page_last_word[p] <= beat_dropped ? 9'd511 : beat_word[8:0];
          page_last_count[p] <= beat_dropped ? 3'd7 : beat_count;
        end
      end
    end
  end

  // malformed pages, one pulse each
  assign column_differs = beat_column != page_column[beat_page];

  always_ff @(posedge clk) begin
    if (reset) begin
      change_seen <= 1'b0;
      overflow_seen <= 1'b0;
      err_column_change <= 1'b0;
      err_page_overflow <= 1'b0;
    end else begin
      err_column_change <= beat_valid && !beat_first && column_differs && !change_seen;
      err_page_overflow <= beat_valid && beat_dropped && !overflow_seen;
      if (beat_valid && beat_last) begin
        change_seen <= 1'b0;
        overflow_seen <= 1'b0;
      end else if (beat_valid) begin
        change_seen <= change_seen || (!beat_first && column_differs);
        overflow_seen <= overflow_seen || beat_dropped;
      end
    end
  end

  assign busy = beat_valid || (|page_started) || (|page_closed);

endmodule
