module npe_value_aligner (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   ready_enable,
  input  logic                   val_valid,
  input  logic [511:0]           val_data,
  input  logic [3:0]             val_count,
  input  logic                   val_last,
  output logic                   val_ready_q,
  input  logic                   head_valid,
  input  logic                   head_loaded,
  input  logic                   head_slot,
  input  logic                   head_first,
  input  logic                   head_last,
  input  logic                   head_last_level,
  input  logic                   head_flush,
  input  logic                   head_range,
  input  logic [7:0]             head_slot_valid,
  input  logic [7:0]             head_present,
  input  logic [7:0][3:0]        head_rep,
  input  logic [7:0][3:0]        head_def,
  input  logic [7:0][2:0]        head_prefix,
  input  logic [3:0]             head_total,
  output logic                   pop,
  input  logic                   credit,
  input  logic                   bm_req,
  input  logic                   bm_write,
  input  logic [7:0]             bm_addr,
  input  logic [63:0]            bm_wdata,
  output logic                   bm_grant,
  output logic                   issue,
  output logic                   issue_last,
  output npe_pkg::beat_ctl_t     beat,
  output logic [7:0][63:0]       value,
  output npe_pkg::bitmap_access_t bm_access,
  output logic                   err_underrun,
  output logic                   err_overrun,
  output logic                   err_level_range,
  output logic                   busy
);

  import npe_pkg::*;

  logic              bitmap_take;
  logic              enough;
  logic              shortfall;
  logic              issue_now;
  logic              consume;
  logic [4:0]        consume_count;
  logic              page_done;
  logic              underrun_seen;

  logic [4:0]        occupancy;
  logic              ended;
  logic              draining;
  logic [3:0]        window_head;
  logic [15:0][63:0] entries;
  logic              window_busy;

  beat_ctl_t         stage_beat;
  logic [7:0][3:0]   stage_select;
  logic [7:0]        stage_enable;
  bitmap_access_t    stage_bitmap;

  // issue decision
  assign bitmap_take = bm_req && !bm_grant;
  assign enough = {1'b0, head_total} <= occupancy;
  assign shortfall = ended && !enough;
  assign issue_now = head_valid && head_loaded && credit && !bitmap_take
                     && (head_flush || (!draining && (enough || ended)));
  assign pop = issue_now;
  assign consume = issue_now && !head_flush;
  assign consume_count = shortfall ? occupancy : {1'b0, head_total};
  assign page_done = issue_now && head_last_level;

  npe_value_window u_window (
    .clk           (clk),
    .reset         (reset),
    .ready_enable  (ready_enable),
    .val_valid     (val_valid),
    .val_data      (val_data),
    .val_count     (val_count),
    .val_last      (val_last),
    .val_ready_q   (val_ready_q),
    .consume       (consume),
    .consume_count (consume_count),
    .page_done     (page_done),
    .occupancy     (occupancy),
    .ended         (ended),
    .draining      (draining),
    .head          (window_head),
    .entries       (entries),
    .err_overrun   (err_overrun),
    .busy          (window_busy)
  );

  // issue stage
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_beat.valid <= 1'b0;
      stage_bitmap.valid <= 1'b0;
      issue <= 1'b0;
      issue_last <= 1'b0;
      bm_grant <= 1'b0;
      err_level_range <= 1'b0;
    end else begin
      stage_beat.valid <= issue_now;
      stage_bitmap.valid <= bitmap_take;
      issue <= issue_now;
      issue_last <= issue_now && head_last;
      bm_grant <= bitmap_take;
      err_level_range <= issue_now && head_range;
    end
  end

  always_ff @(posedge clk) begin
    stage_beat.page <= head_slot;
    stage_beat.first <= head_first;
    stage_beat.last <= head_last;
    stage_beat.flush <= head_flush;
    stage_beat.slot_valid <= head_slot_valid;
    stage_beat.slot_present <= head_present;
    stage_beat.rep <= head_rep;
    stage_beat.def <= head_def;
    for (int k = 0; k < 8; k++) begin
      stage_select[k] <= window_head + {1'b0, head_prefix[k]};
      stage_enable[k] <= head_present[k] && {2'b0, head_prefix[k]} < occupancy;
    end
    if (bitmap_take) begin
      stage_bitmap.write <= bm_write;
      stage_bitmap.addr <= bm_addr;
      stage_bitmap.data <= bm_wdata;
    end
  end

  // missing values, one pulse for the page
  always_ff @(posedge clk) begin
    if (reset) begin
      underrun_seen <= 1'b0;
      err_underrun <= 1'b0;
    end else begin
      err_underrun <= consume && shortfall && !underrun_seen;
      if (page_done) begin
        underrun_seen <= 1'b0;
      end else if (consume && shortfall) begin
        underrun_seen <= 1'b1;
      end
    end
  end

  // output stage
  npe_expand_crossbar u_crossbar (
    .clk     (clk),
    .entries (entries),
    .select  (stage_select),
    .enable  (stage_enable),
    .value   (value)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat.valid <= 1'b0;
      bm_access.valid <= 1'b0;
    end else begin
      beat.valid <= stage_beat.valid;
      bm_access.valid <= stage_bitmap.valid;
    end
  end

  always_ff @(posedge clk) begin
    beat.page <= stage_beat.page;
    beat.first <= stage_beat.first;
    beat.last <= stage_beat.last;
    beat.flush <= stage_beat.flush;
    beat.slot_valid <= stage_beat.slot_valid;
    beat.slot_present <= stage_beat.slot_present;
    beat.rep <= stage_beat.rep;
    beat.def <= stage_beat.def;
    bm_access.write <= stage_bitmap.write;
    bm_access.addr <= stage_bitmap.addr;
    bm_access.data <= stage_bitmap.data;
  end

  assign busy = window_busy || stage_beat.valid || beat.valid || stage_bitmap.valid || bm_access.valid;

endmodule
