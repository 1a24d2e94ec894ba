module npe_result_source_check
  import npe_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              ready_enable,
  input  logic              lvl_valid,
  input  logic [63:0]       lvl_data,
  input  logic [2:0]        lvl_column,
  input  logic [2:0]        lvl_count,
  input  logic              lvl_last,
  input  logic              lvl_end,
  input  logic              val_valid,
  input  logic [511:0]      val_data,
  input  logic [3:0]        val_count,
  input  logic              val_last,
  input  column_cfg_t [7:0] column_cfg,
  input  logic              load_done,
  input  logic              credit,
  input  logic              retire_valid,
  input  logic              retire_page,
  input  logic              bm_req,
  input  logic              bm_write,
  input  logic [7:0]        bm_addr,
  input  logic [63:0]       bm_wdata,
  input  term_t [1:0][3:0]  terms
);

  logic             lvl_ready_q;
  logic             val_ready_q;
  logic             load_req;
  logic             load_page;
  logic [2:0]       load_column;
  logic             issue;
  logic             issue_last;
  logic             bm_grant;
  beat_ctl_t        beat;
  logic [7:0][63:0] value;
  bitmap_access_t   bm_access;
  page_ctx_t [1:0]  page_ctx;
  logic             err_underrun;
  logic             err_overrun;
  logic             err_level_range;
  logic             err_column_change;
  logic             err_page_overflow;
  logic             busy;
  beat_ctl_t        lane_beat;
  logic [7:0]       lane_match;
  logic             bm_done;
  logic [63:0]      bm_rdata;
  row_beat_t        rows;
  logic             reducer_busy;
  logic             count_limit;

  npe_level_path u_level_path (.*);

  npe_lane_array #(
    .TERMS (2)
  ) u_lanes (
    .clk       (clk),
    .reset     (reset),
    .beat_in   (beat),
    .value_in  (value),
    .bm_access (bm_access),
    .terms     (terms),
    .page_ctx  (page_ctx),
    .beat_out  (lane_beat),
    .match_out (lane_match),
    .bm_done   (bm_done),
    .bm_rdata  (bm_rdata)
  );

  npe_reducer u_reducer (
    .clk         (clk),
    .reset       (reset),
    .beat_in     (lane_beat),
    .match_in    (lane_match),
    .page_ctx    (page_ctx),
    .rows_out    (rows),
    .busy        (reducer_busy),
    .count_limit (count_limit)
  );

  // credit of the cycle before
  logic credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit;
    end
  end

  // issued beats in flight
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

  // reset in the first cycle, every input free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // issue and row beats
  always_comb begin
    if (started && !reset) begin
      issue_under_credit: assert (!issue || credit_q);
      last_with_issue: assert (!issue_last || issue);
      rows_on_time: assert (rows.valid == travel_valid[TRAVEL-1]);
      rows_last_carried: assert (!rows.valid || rows.last == travel_last[TRAVEL-1]);
    end
  end

  // full, empty and back-to-back row beats
  always_comb begin
    if (started && !reset) begin
      cover (rows.valid && rows.last && rows.row_valid == 8'hFF);
      cover (rows.valid && rows.row_valid == 8'h00);
      cover (rows.valid && travel_valid[TRAVEL-2]);
    end
  end

endmodule
