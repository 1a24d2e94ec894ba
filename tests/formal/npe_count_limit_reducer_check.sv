module npe_count_limit_reducer_check
  import npe_pkg::*;
(
  input logic            clk,
  input logic            reset,
  input beat_ctl_t       beat_in,
  input logic [7:0]      match_in,
  input page_ctx_t [1:0] page_ctx
);

  row_beat_t rows_out;
  logic      busy;
  logic      count_limit;

  npe_reducer u_reducer (.*);

  // reset in the first cycle, every input free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // a row result at the limit leaves the reducer
  logic limit_result;

  always_comb begin
    limit_result = 1'b0;
    for (int i = 0; i < 8; i++) begin
      limit_result |= rows_out.row_valid[i] && rows_out.row_result[i] == COUNT_MAX;
    end
  end

  // how the closing beat found its row
  logic plus_one_before = 1'b0;
  logic held_before = 1'b0;

  always_ff @(posedge clk) begin
    plus_one_before <= u_reducer.u_carry.count_step && !u_reducer.u_carry.current.list_frozen[1];
    held_before <= u_reducer.u_carry.current.list_count == COUNT_MAX;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      set_with_result: assert (!(rows_out.valid && limit_result) || count_limit);
      limit: cover (rows_out.valid && limit_result);
      limit_plus_one: cover (rows_out.valid && limit_result && plus_one_before && !held_before);
      limit_held: cover (rows_out.valid && limit_result && held_before);
    end
  end

endmodule
