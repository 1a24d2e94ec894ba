module npe_slot_order_check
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

  // reset in the first cycle, every input free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // live slots of a beat at the reducer input, as the reducer forms them
  logic [7:0] live;

  assign live = lane_beat.slot_valid & {8{lane_beat.valid && !lane_beat.flush}};

  // no live slot after a dead one
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      for (int k = 1; k < 8; k++) begin
        assert (!live[k] || live[k-1]);
      end
    end
  end

  // full and partial beats do reach the reducer
  always_comb begin
    if (started) begin
      cover (live == 8'hFF);
      cover (live == 8'h07);
      cover (lane_beat.valid && lane_beat.flush);
    end
  end

endmodule
