module tulle_npe
  import npe_pkg::*;
#(
  parameter int TERMS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         lvl_valid,
  output logic         lvl_ready,
  input  logic [63:0]  lvl_data,
  input  logic [2:0]   lvl_column,
  input  logic [2:0]   lvl_count,
  input  logic         lvl_last,
  input  logic         lvl_end,

  input  logic         val_valid,
  output logic         val_ready,
  input  logic [511:0] val_data,
  input  logic [3:0]   val_count,
  input  logic         val_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [3:0]   res_count,
  output logic [2:0]   res_column,
  output logic         res_last,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic clk_core;
  logic core_reset;
  logic core_rst_n;
  logic ready_enable;

  logic lvl_ready_q;
  logic val_ready_q;
  logic res_valid_q;

  column_cfg_t [7:0] column_cfg;
  page_ctx_t [1:0]   page_ctx;

  // term loading
  logic       load_req;
  logic       load_page;
  logic [2:0] load_column;
  logic       load_done;
  term_t [1:0][3:0] terms;

  // issue credit and page retire
  logic issue;
  logic issue_last;
  logic credit;
  logic retire_valid;
  logic retire_page;

  // issued beats
  beat_ctl_t        beat;
  logic [7:0][63:0] value;
  bitmap_access_t   bm_access;
  beat_ctl_t        lane_beat;
  logic [7:0]       lane_match;
  row_beat_t        rows;

  // configuration accesses
  logic        pt_req;
  logic        pt_write;
  logic [4:0]  pt_index;
  term_entry_t pt_wdata;
  logic        pt_done;
  term_entry_t pt_rdata;
  logic        bm_req;
  logic        bm_write;
  logic [7:0]  bm_addr;
  logic [63:0] bm_wdata;
  logic        bm_grant;
  logic        bm_done;
  logic [63:0] bm_rdata;

  // errors and activity
  logic err_underrun;
  logic err_overrun;
  logic err_level_range;
  logic err_column_change;
  logic err_page_overflow;
  logic err_count_limit;
  logic level_busy;
  logic reducer_busy;
  logic result_busy;
  logic busy;

  assign busy = level_busy | reducer_busy | result_busy;

  npe_control #(
    .TERMS (TERMS)
  ) u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .lvl_valid         (lvl_valid),
    .val_valid         (val_valid),
    .busy              (busy),
    .err_underrun      (err_underrun),
    .err_overrun       (err_overrun),
    .err_level_range   (err_level_range),
    .err_column_change (err_column_change),
    .err_page_overflow (err_page_overflow),
    .err_count_limit   (err_count_limit),
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .core_rst_n        (core_rst_n),
    .ready_enable      (ready_enable),
    .column_cfg        (column_cfg),
    .pt_req            (pt_req),
    .pt_write          (pt_write),
    .pt_index          (pt_index),
    .pt_wdata          (pt_wdata),
    .pt_done           (pt_done),
    .pt_rdata          (pt_rdata),
    .bm_req            (bm_req),
    .bm_write          (bm_write),
    .bm_addr           (bm_addr),
    .bm_wdata          (bm_wdata),
    .bm_grant          (bm_grant),
    .bm_done           (bm_done),
    .bm_rdata          (bm_rdata)
  );

  npe_level_path u_level_path (
    .clk               (clk_core),
    .reset             (core_reset),
    .ready_enable      (ready_enable),
    .lvl_valid         (lvl_valid),
    .lvl_ready_q       (lvl_ready_q),
    .lvl_data          (lvl_data),
    .lvl_column        (lvl_column),
    .lvl_count         (lvl_count),
    .lvl_last          (lvl_last),
    .lvl_end           (lvl_end),
    .val_valid         (val_valid),
    .val_ready_q       (val_ready_q),
    .val_data          (val_data),
    .val_count         (val_count),
    .val_last          (val_last),
    .column_cfg        (column_cfg),
    .load_req          (load_req),
    .load_page         (load_page),
    .load_column       (load_column),
    .load_done         (load_done),
    .issue             (issue),
    .issue_last        (issue_last),
    .credit            (credit),
    .retire_valid      (retire_valid),
    .retire_page       (retire_page),
    .bm_req            (bm_req),
    .bm_write          (bm_write),
    .bm_addr           (bm_addr),
    .bm_wdata          (bm_wdata),
    .bm_grant          (bm_grant),
    .beat              (beat),
    .value             (value),
    .bm_access         (bm_access),
    .page_ctx          (page_ctx),
    .err_underrun      (err_underrun),
    .err_overrun       (err_overrun),
    .err_level_range   (err_level_range),
    .err_column_change (err_column_change),
    .err_page_overflow (err_page_overflow),
    .busy              (level_busy)
  );

  npe_term_table u_term_table (
    .clk         (clk_core),
    .reset       (core_reset),
    .load_req    (load_req),
    .load_page   (load_page),
    .load_column (load_column),
    .load_done   (load_done),
    .terms       (terms),
    .pt_req      (pt_req),
    .pt_write    (pt_write),
    .pt_index    (pt_index),
    .pt_wdata    (pt_wdata),
    .pt_done     (pt_done),
    .pt_rdata    (pt_rdata)
  );

  npe_lane_array #(
    .TERMS (TERMS)
  ) u_lanes (
    .clk       (clk_core),
    .reset     (core_reset),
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
    .clk      (clk_core),
    .reset    (core_reset),
    .beat_in  (lane_beat),
    .match_in (lane_match),
    .page_ctx (page_ctx),
    .rows_out    (rows),
    .busy        (reducer_busy),
    .count_limit (err_count_limit)
  );

  npe_result_path u_result_path (
    .clk          (clk_core),
    .reset        (core_reset),
    .rows_in      (rows),
    .issue        (issue),
    .issue_last   (issue_last),
    .credit       (credit),
    .retire_valid (retire_valid),
    .retire_page  (retire_page),
    .res_valid_q  (res_valid_q),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_count    (res_count),
    .res_column   (res_column),
    .res_last     (res_last),
    .busy         (result_busy)
  );

  // handshake outputs fall with the asynchronous reset
  assign lvl_ready = lvl_ready_q & core_rst_n;
  assign val_ready = val_ready_q & core_rst_n;
  assign res_valid = res_valid_q & core_rst_n;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
