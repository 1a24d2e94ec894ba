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
  logic              fits_after;
  logic              issue_now;
  logic              consume;
  logic [4:0]        consume_count;
  logic              room_after;
  logic              page_done;
  logic              underrun_seen;

  logic [4:0]        occupancy;
  logic              ended;
  logic              draining;
  logic [3:0]        window_head;
  logic [15:0][63:0] entries;
  logic              window_busy;

  logic [7:0][3:0]   select;
  logic [7:0]        enable;

  // issue decision
  assign bitmap_take = bm_req && !bm_grant;
  assign enough = {1'b0, head_total} <= occupancy;
  assign shortfall = ended && !enough;
  assign fits_after = occupancy <= {1'b0, head_total} + 5'd8;
  assign issue_now = head_valid && head_loaded && credit && !bitmap_take
                     && (head_flush || (!draining && (enough || ended)));
  assign pop = issue_now;
  assign consume = issue_now && !head_flush;
  assign consume_count = shortfall ? occupancy : {1'b0, head_total};
  assign room_after = consume && fits_after;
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
    .room_after    (room_after),
    .page_done     (page_done),
    .occupancy     (occupancy),
    .ended         (ended),
    .draining      (draining),
    .head          (window_head),
    .entries       (entries),
    .err_overrun   (err_overrun),
    .busy          (window_busy)
  );

  // slot selection from the head beat; the crossbar samples the window at the issue
  // edge, which lets the window refill the consumed entries at that same edge
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      select[k] = window_head + {1'b0, head_prefix[k]};
      enable[k] = head_present[k] && {2'b0, head_prefix[k]} < occupancy;
    end
  end

  npe_expand_crossbar u_crossbar (
    .clk     (clk),
    .entries (entries),
    .select  (select),
    .enable  (enable),
    .value   (value)
  );

  // issue stage
  always_ff @(posedge clk) begin
    if (reset) begin
      beat.valid <= 1'b0;
      bm_access.valid <= 1'b0;
      issue <= 1'b0;
      issue_last <= 1'b0;
      bm_grant <= 1'b0;
      err_level_range <= 1'b0;
    end else begin
      beat.valid <= issue_now;
      bm_access.valid <= bitmap_take;
      issue <= issue_now;
      issue_last <= issue_now && head_last;
      bm_grant <= bitmap_take;
      err_level_range <= issue_now && head_range;
    end
  end

  always_ff @(posedge clk) begin
    beat.page <= head_slot;
    beat.first <= head_first;
    beat.last <= head_last;
    beat.flush <= head_flush;
    beat.slot_valid <= head_slot_valid;
    beat.slot_present <= head_present;
    beat.rep <= head_rep;
    beat.def <= head_def;
    if (bitmap_take) begin
      bm_access.write <= bm_write;
      bm_access.addr <= bm_addr;
      bm_access.data <= bm_wdata;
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

  assign busy = window_busy || beat.valid || bm_access.valid;

endmodule
