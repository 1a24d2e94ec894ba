module npe_reducer (
  input  logic                     clk,
  input  logic                     reset,
  input  npe_pkg::beat_ctl_t       beat_in,
  input  logic [7:0]               match_in,
  input  npe_pkg::page_ctx_t [1:0] page_ctx,
  output npe_pkg::row_beat_t       rows_out,
  output logic                     busy,
  output logic                     count_limit
);

  import npe_pkg::*;

  logic ahead_valid;
  logic [2:0] ahead_column;
  logic beat_valid;
  logic beat_page;
  logic beat_last;
  logic [2:0] beat_column;
  logic [2:0] depth;
  logic op_count;
  logic [4:1] op_all;
  logic [4:1] closes;
  logic [4:1] partial;
  logic [3:0] partial_count;
  logic [4:1] fresh_null;
  logic [4:1] fresh_frozen;
  logic [4:1] fresh_value;
  logic [3:0] fresh_count;
  logic [7:0] carried_row;
  logic row_was_open;
  logic [7:0] row_valid;
  logic [7:0] row_null;
  logic [7:0][3:0] row_value;
  logic local_busy;

  npe_reduce_local u_local (
    .clk           (clk),
    .reset         (reset),
    .beat_in       (beat_in),
    .match_in      (match_in),
    .page_ctx      (page_ctx),
    .ahead_valid   (ahead_valid),
    .ahead_column  (ahead_column),
    .beat_valid    (beat_valid),
    .beat_page     (beat_page),
    .beat_last     (beat_last),
    .beat_column   (beat_column),
    .depth         (depth),
    .op_count      (op_count),
    .op_all        (op_all),
    .closes        (closes),
    .partial       (partial),
    .partial_count (partial_count),
    .fresh_null    (fresh_null),
    .fresh_frozen  (fresh_frozen),
    .fresh_value   (fresh_value),
    .fresh_count   (fresh_count),
    .carried_row   (carried_row),
    .row_was_open  (row_was_open),
    .row_valid     (row_valid),
    .row_null      (row_null),
    .row_value     (row_value),
    .busy          (local_busy)
  );

  npe_reduce_carry u_carry (
    .clk           (clk),
    .reset         (reset),
    .ahead_valid   (ahead_valid),
    .ahead_column  (ahead_column),
    .beat_valid    (beat_valid),
    .beat_page     (beat_page),
    .beat_last     (beat_last),
    .beat_column   (beat_column),
    .depth         (depth),
    .op_count      (op_count),
    .op_all        (op_all),
    .closes        (closes),
    .partial       (partial),
    .partial_count (partial_count),
    .fresh_null    (fresh_null),
    .fresh_frozen  (fresh_frozen),
    .fresh_value   (fresh_value),
    .fresh_count   (fresh_count),
    .carried_row   (carried_row),
    .row_was_open  (row_was_open),
    .row_valid     (row_valid),
    .row_null      (row_null),
    .row_value     (row_value),
    .rows_out      (rows_out),
    .count_limit   (count_limit)
  );

  assign busy = local_busy | rows_out.valid;

endmodule
