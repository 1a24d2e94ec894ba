module npe_reduce_carry (
  input  logic               clk,
  input  logic               reset,
  input  logic               ahead_valid,
  input  logic [2:0]         ahead_column,
  input  logic               beat_valid,
  input  logic               beat_page,
  input  logic               beat_last,
  input  logic [2:0]         beat_column,
  input  logic [2:0]         depth,
  input  logic               op_count,
  input  logic [4:1]         op_all,
  input  logic [4:1]         closes,
  input  logic [4:1]         partial,
  input  logic [3:0]         partial_count,
  input  logic [4:1]         fresh_null,
  input  logic [4:1]         fresh_frozen,
  input  logic [4:1]         fresh_value,
  input  logic [3:0]         fresh_count,
  input  logic [7:0]         carried_row,
  input  logic               row_was_open,
  input  logic [7:0]         row_valid,
  input  logic [7:0]         row_null,
  input  logic [7:0][3:0]    row_value,
  output npe_pkg::row_beat_t rows_out,
  output logic               count_limit
);

  import npe_pkg::*;

  // open lists of one column
  // A frozen list was opened null or empty and keeps the value it was given then.
  typedef struct packed {
    logic [4:1]  list_null;
    logic [4:1]  list_frozen;
    logic [4:1]  list_value;
    logic [15:0] list_count;
  } context_t;

  context_t [7:0] store;
  context_t live;
  context_t prefetch;
  context_t current;
  context_t next;
  logic use_live;

  // context of the next beat
  // The store is read one cycle ahead. When the next beat has the same column, the live carry is used instead.
  always_ff @(posedge clk) begin
    if (reset)
      use_live <= 1'b0;
    else
      use_live <= beat_valid && beat_column == ahead_column;
  end

  always_ff @(posedge clk) begin
    if (ahead_valid)
      prefetch <= store[ahead_column];
  end

  // carry cascade, deepest list first
  logic [4:1] closed_value;
  logic [4:1] sum_value;
  logic child_closes;
  logic child_value;
  logic has_child;
  logic count_step;
  logic [16:0] count_plain;
  logic [16:0] count_more;
  logic [15:0] count_plain_limited;
  logic [15:0] count_more_limited;
  logic [15:0] sum_count;
  logic [15:0] carried_result;

  always_comb begin
    current = use_live ? live : prefetch;

    child_closes = 1'b0;
    child_value = 1'b0;
    for (int d = 4; d >= 1; d--) begin
      has_child = d < int'(depth) && child_closes;
      if (current.list_frozen[d])
        sum_value[d] = current.list_value[d];
      else if (op_all[d])
        sum_value[d] = current.list_value[d] & partial[d] & (!has_child | child_value);
      else
        sum_value[d] = current.list_value[d] | partial[d] | (has_child & child_value);
      closed_value[d] = !current.list_null[d] && sum_value[d];
      child_closes = closes[d];
      child_value = closed_value[d];
    end

    // both sums are formed beside the cascade, which then picks one
    count_plain = {1'b0, current.list_count} + {13'd0, partial_count};
    count_more = {1'b0, current.list_count} + {13'd0, partial_count} + 17'd1;
    count_plain_limited = count_plain >= {1'b0, COUNT_MAX} ? COUNT_MAX : count_plain[15:0];
    count_more_limited = count_more >= {1'b0, COUNT_MAX} ? COUNT_MAX : count_more[15:0];
    count_step = depth > 3'd1 && closes[2] && closed_value[2];
    if (current.list_frozen[1])
      sum_count = current.list_count;
    else if (count_step)
      sum_count = count_more_limited;
    else
      sum_count = count_plain_limited;

    if (current.list_null[1])
      carried_result = RESULT_NULL;
    else if (op_count)
      carried_result = sum_count;
    else
      carried_result = {15'd0, sum_value[1]};

    for (int d = 1; d <= 4; d++) begin
      next.list_null[d] = closes[d] ? fresh_null[d] : current.list_null[d];
      next.list_frozen[d] = closes[d] ? fresh_frozen[d] : current.list_frozen[d];
      next.list_value[d] = closes[d] ? fresh_value[d] : sum_value[d];
    end
    next.list_count = closes[1] ? {12'd0, fresh_count} : sum_count;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      live <= next;
      store[beat_column] <= next;
    end
  end

  // count limit
  // An open depth-1 list of a count column has reached the saturated count. The set is registered once, since the
  // row's result takes longer to reach the result FIFO. The context store has no reset and keeps the last row of a
  // column across a core reset, so a row that was not open before the beat never sets it.
  always_ff @(posedge clk) begin
    count_limit <= beat_valid && row_was_open && op_count && !current.list_null[1] && !current.list_frozen[1]
                   && sum_count == COUNT_MAX;
  end

  // row results
  logic rows_valid;
  logic rows_page;
  logic rows_last;
  logic [2:0] rows_column;
  logic [7:0] rows_row_valid;
  logic [7:0][15:0] rows_result;

  always_ff @(posedge clk) begin
    if (reset)
      rows_valid <= 1'b0;
    else
      rows_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    rows_page <= beat_page;
    rows_last <= beat_last;
    rows_column <= beat_column;
    for (int i = 0; i < 8; i++) begin
      rows_row_valid[i] <= row_valid[i] | carried_row[i];
      if (carried_row[i])
        rows_result[i] <= carried_result;
      else if (row_null[i])
        rows_result[i] <= RESULT_NULL;
      else
        rows_result[i] <= {12'd0, row_value[i]};
    end
  end

  always_comb begin
    rows_out.valid = rows_valid;
    rows_out.page = rows_page;
    rows_out.last = rows_last;
    rows_out.column = rows_column;
    rows_out.row_valid = rows_row_valid;
    rows_out.row_result = rows_result;
  end

endmodule
