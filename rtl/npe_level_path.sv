module npe_level_path (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     lvl_valid,
  input  logic [63:0]              lvl_data,
  input  logic [2:0]               lvl_column,
  input  logic [2:0]               lvl_count,
  input  logic                     lvl_last,
  input  logic                     lvl_end,
  output logic                     lvl_ready_q,
  input  logic                     val_valid,
  input  logic [511:0]             val_data,
  input  logic [3:0]               val_count,
  input  logic                     val_last,
  output logic                     val_ready_q,
  input  logic                     ready_enable,
  input  npe_pkg::column_cfg_t [7:0] column_cfg,
  output logic                     load_req,
  output logic                     load_page,
  output logic [2:0]               load_column,
  input  logic                     load_done,
  output logic                     issue,
  output logic                     issue_last,
  input  logic                     credit,
  input  logic                     retire_valid,
  input  logic                     retire_page,
  input  logic                     bm_req,
  input  logic                     bm_write,
  input  logic [7:0]               bm_addr,
  input  logic [63:0]              bm_wdata,
  output logic                     bm_grant,
  output npe_pkg::beat_ctl_t       beat,
  output logic [7:0][63:0]         value,
  output npe_pkg::bitmap_access_t  bm_access,
  output npe_pkg::page_ctx_t [1:0] page_ctx,
  output logic                     err_underrun,
  output logic                     err_overrun,
  output logic                     err_level_range,
  output logic                     err_column_change,
  output logic                     err_page_overflow,
  output logic                     busy
);

  import npe_pkg::*;

  logic            write_valid;
  logic            write_page;
  logic [8:0]      write_word;
  logic [63:0]     write_data;
  logic            read_valid;
  logic            read_page;
  logic [8:0]      read_word;
  logic [63:0]     read_data;

  logic [1:0]      page_started;
  logic [1:0]      page_complete;
  logic [1:0][2:0] page_column;
  logic [1:0]      page_end;
  logic [1:0][8:0] page_last_word;
  logic [1:0][2:0] page_last_count;
  logic [1:0]      page_release;

  logic            head_valid;
  logic            head_loaded;
  logic            head_slot;
  logic            head_first;
  logic            head_last;
  logic            head_last_level;
  logic            head_flush;
  logic            head_range;
  logic [7:0]      head_slot_valid;
  logic [7:0]      head_present;
  logic [7:0][3:0] head_rep;
  logic [7:0][3:0] head_def;
  logic [7:0][2:0] head_prefix;
  logic [3:0]      head_total;
  logic            pop;

  logic            ingress_busy;
  logic            reader_busy;
  logic            aligner_busy;

  npe_level_ingress u_ingress (
    .clk               (clk),
    .reset             (reset),
    .ready_enable      (ready_enable),
    .lvl_valid         (lvl_valid),
    .lvl_data          (lvl_data),
    .lvl_column        (lvl_column),
    .lvl_count         (lvl_count),
    .lvl_last          (lvl_last),
    .lvl_end           (lvl_end),
    .lvl_ready_q       (lvl_ready_q),
    .write_valid       (write_valid),
    .write_page        (write_page),
    .write_word        (write_word),
    .write_data        (write_data),
    .page_started      (page_started),
    .page_complete     (page_complete),
    .page_column       (page_column),
    .page_end          (page_end),
    .page_last_word    (page_last_word),
    .page_last_count   (page_last_count),
    .page_release      (page_release),
    .err_column_change (err_column_change),
    .err_page_overflow (err_page_overflow),
    .busy              (ingress_busy)
  );

  npe_level_buffer u_level_buffer (
    .clk         (clk),
    .reset       (reset),
    .write_valid (write_valid),
    .write_page  (write_page),
    .write_word  (write_word),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_page   (read_page),
    .read_word   (read_word),
    .read_data   (read_data)
  );

  npe_level_reader u_reader (
    .clk             (clk),
    .reset           (reset),
    .column_cfg      (column_cfg),
    .page_started    (page_started),
    .page_complete   (page_complete),
    .page_column     (page_column),
    .page_end        (page_end),
    .page_last_word  (page_last_word),
    .page_last_count (page_last_count),
    .page_release    (page_release),
    .read_valid      (read_valid),
    .read_page       (read_page),
    .read_word       (read_word),
    .read_data       (read_data),
    .load_req        (load_req),
    .load_page       (load_page),
    .load_column     (load_column),
    .load_done       (load_done),
    .retire_valid    (retire_valid),
    .retire_page     (retire_page),
    .page_ctx        (page_ctx),
    .head_valid      (head_valid),
    .head_loaded     (head_loaded),
    .head_slot       (head_slot),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_last_level (head_last_level),
    .head_flush      (head_flush),
    .head_range      (head_range),
    .head_slot_valid (head_slot_valid),
    .head_present    (head_present),
    .head_rep        (head_rep),
    .head_def        (head_def),
    .head_prefix     (head_prefix),
    .head_total      (head_total),
    .pop             (pop),
    .busy            (reader_busy)
  );

  npe_value_aligner u_aligner (
    .clk             (clk),
    .reset           (reset),
    .ready_enable    (ready_enable),
    .val_valid       (val_valid),
    .val_data        (val_data),
    .val_count       (val_count),
    .val_last        (val_last),
    .val_ready_q     (val_ready_q),
    .head_valid      (head_valid),
    .head_loaded     (head_loaded),
    .head_slot       (head_slot),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_last_level (head_last_level),
    .head_flush      (head_flush),
    .head_range      (head_range),
    .head_slot_valid (head_slot_valid),
    .head_present    (head_present),
    .head_rep        (head_rep),
    .head_def        (head_def),
    .head_prefix     (head_prefix),
    .head_total      (head_total),
    .pop             (pop),
    .credit          (credit),
    .bm_req          (bm_req),
    .bm_write        (bm_write),
    .bm_addr         (bm_addr),
    .bm_wdata        (bm_wdata),
    .bm_grant        (bm_grant),
    .issue           (issue),
    .issue_last      (issue_last),
    .beat            (beat),
    .value           (value),
    .bm_access       (bm_access),
    .err_underrun    (err_underrun),
    .err_overrun     (err_overrun),
    .err_level_range (err_level_range),
    .busy            (aligner_busy)
  );

  assign busy = ingress_busy || reader_busy || aligner_busy;

endmodule
