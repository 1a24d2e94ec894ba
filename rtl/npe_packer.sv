module npe_packer #(
  parameter int BUFFERS = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  npe_pkg::row_beat_t rows_in,
  input  logic               write_turn,
  output logic               push,
  output logic [255:0]       push_data,
  output logic [2:0]         push_column,
  output logic               push_last,
  output logic [4:0]         push_count,
  output logic               absorb,
  output logic [3:0]         absorb_count,
  output logic               retire_valid,
  output logic               retire_page
);

  import npe_pkg::*;

  localparam int INDEX = $clog2(BUFFERS);

  // compaction of the closed rows
  logic [7:0][3:0]  rank;
  logic [3:0]       beat_count;
  logic [7:0][15:0] packed_result;

  function automatic logic [3:0] ones_below(input logic [7:0] mask, input int slot);
    logic [3:0] sum;
    sum = 4'd0;
    for (int i = 0; i < slot; i++) begin
      sum = sum + {3'd0, mask[i]};
    end
    return sum;
  endfunction

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      rank[s] = ones_below(rows_in.row_valid, s);
    end
    beat_count = ones_below(rows_in.row_valid, 8);
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      packed_result[j] = 16'd0;
      for (int s = 0; s < 8; s++) begin
        if (rows_in.row_valid[s] && rank[s] == 4'(j)) begin
          packed_result[j] = packed_result[j] | rows_in.row_result[s];
        end
      end
    end
  end

  logic             comp_valid_q;
  logic             comp_last_q;
  logic [2:0]       comp_column_q;
  logic [3:0]       comp_count_q;
  logic [7:0][15:0] comp_result_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      comp_valid_q <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      comp_valid_q <= rows_in.valid;
      retire_valid <= rows_in.valid && rows_in.last;
    end
  end

  always_ff @(posedge clk) begin
    comp_last_q <= rows_in.last;
    comp_column_q <= rows_in.column;
    comp_count_q <= beat_count;
    comp_result_q <= packed_result;
    retire_page <= rows_in.page;
  end

  // word buffers
  logic [BUFFERS-1:0][15:0][15:0] buffer_data;
  logic [BUFFERS-1:0][2:0]        buffer_column;
  logic [BUFFERS-1:0][4:0]        buffer_count;
  logic [BUFFERS-1:0]             buffer_used;
  logic [BUFFERS-1:0]             buffer_ready;
  logic [BUFFERS-1:0]             buffer_closed;

  logic [INDEX-1:0] fill_q;
  logic [3:0]       pos_q;
  logic             page_empty_q;
  logic [INDEX-1:0] head_q;

  logic [INDEX-1:0] fill_next;
  logic [INDEX-1:0] fill_after;
  logic [INDEX-1:0] fill_before;
  logic [4:0]       total;
  logic             starts_fresh;
  logic             spills;
  logic             closes_empty;
  logic             closes_full;

  assign fill_next = fill_q + 1'b1;
  assign fill_after = fill_q + 2'd2;
  assign fill_before = fill_q - 1'b1;
  assign total = {1'b0, pos_q} + {1'b0, comp_count_q};
  assign starts_fresh = (pos_q == 4'd0) && (comp_count_q != 4'd0);
  assign spills = total > 5'd16;
  assign closes_empty = comp_last_q && (total == 5'd0) && page_empty_q;
  assign closes_full = comp_last_q && (total == 5'd0) && !page_empty_q;

  assign absorb = comp_valid_q;
  assign absorb_count = comp_count_q;

  // write slot
  assign push = write_turn && buffer_ready[head_q];
  assign push_data = buffer_data[head_q];
  assign push_column = buffer_column[head_q];
  assign push_last = buffer_closed[head_q];
  assign push_count = buffer_closed[head_q] ? buffer_count[head_q] : 5'd16;

  // insertion at the fill position
  logic [15:0][3:0]         insert_offset;
  logic [BUFFERS-1:0][15:0] insert_enable;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      insert_offset[e] = 4'(e) - pos_q;
    end
    for (int b = 0; b < BUFFERS; b++) begin
      for (int e = 0; e < 16; e++) begin
        insert_enable[b][e] = comp_valid_q && (insert_offset[e] < comp_count_q)
          && (((INDEX'(b) == fill_q) && (4'(e) >= pos_q)) || ((INDEX'(b) == fill_next) && (4'(e) < pos_q)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int e = 0; e < 16; e++) begin
        if (insert_enable[b][e]) begin
          buffer_data[b][e] <= comp_result_q[insert_offset[e][2:0]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (comp_valid_q) begin
      if (starts_fresh || closes_empty) begin
        buffer_column[fill_q] <= comp_column_q;
      end
      if (spills) begin
        buffer_column[fill_next] <= comp_column_q;
      end
      if (comp_last_q) begin
        if (total == 5'd0) begin
          buffer_count[page_empty_q ? fill_q : fill_before] <= page_empty_q ? 5'd0 : 5'd16;
        end else if (!spills) begin
          buffer_count[fill_q] <= total;
        end else begin
          buffer_count[fill_next] <= total - 5'd16;
        end
      end
    end
  end

  // buffer states
  logic [BUFFERS-1:0] used_next;
  logic [BUFFERS-1:0] ready_next;
  logic [BUFFERS-1:0] closed_next;

  always_comb begin
    used_next = buffer_used;
    ready_next = buffer_ready;
    closed_next = buffer_closed;
    if (push) begin
      used_next[head_q] = 1'b0;
      ready_next[head_q] = 1'b0;
      closed_next[head_q] = 1'b0;
    end
    if (comp_valid_q) begin
      // a full word waits until its page goes on or ends, so that its last flag is known when it is written
      if (starts_fresh && !page_empty_q) begin
        ready_next[fill_before] = 1'b1;
      end
      if (starts_fresh || closes_empty) begin
        used_next[fill_q] = 1'b1;
      end
      if (spills) begin
        used_next[fill_next] = 1'b1;
        ready_next[fill_q] = 1'b1;
      end
      if (comp_last_q) begin
        if (closes_full) begin
          ready_next[fill_before] = 1'b1;
          closed_next[fill_before] = 1'b1;
        end else if (spills) begin
          ready_next[fill_next] = 1'b1;
          closed_next[fill_next] = 1'b1;
        end else begin
          ready_next[fill_q] = 1'b1;
          closed_next[fill_q] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_used <= '0;
      buffer_ready <= '0;
      buffer_closed <= '0;
    end else begin
      buffer_used <= used_next;
      buffer_ready <= ready_next;
      buffer_closed <= closed_next;
    end
  end

  // fill position and page counts
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= '0;
      pos_q <= 4'd0;
      page_empty_q <= 1'b1;
      head_q <= '0;
    end else begin
      if (push) begin
        head_q <= head_q + 1'b1;
      end
      if (comp_valid_q) begin
        if (comp_last_q) begin
          if (spills) begin
            fill_q <= fill_after;
          end else if (!closes_full) begin
            fill_q <= fill_next;
          end
          pos_q <= 4'd0;
          page_empty_q <= 1'b1;
        end else begin
          if (total >= 5'd16) begin
            fill_q <= fill_next;
          end
          pos_q <= total[3:0];
          page_empty_q <= page_empty_q && (comp_count_q == 4'd0);
        end
      end
    end
  end

  // the credit keeps every buffer free before it is filled again
  always_ff @(posedge clk) begin
    if (!reset && comp_valid_q) begin
      if (starts_fresh || closes_empty) begin
        assert (!buffer_used[fill_q] || (push && head_q == fill_q));
      end
      if (spills) begin
        assert (!buffer_used[fill_next] || (push && head_q == fill_next));
      end
    end
  end

endmodule
