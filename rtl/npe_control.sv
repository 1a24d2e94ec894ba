module npe_control
  import npe_pkg::*;
#(
  parameter int TERMS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              test_mode,
  input  logic              ahb_hsel,
  input  logic [15:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,
  input  logic              lvl_valid,
  input  logic              val_valid,
  input  logic              busy,
  output logic              clk_core,
  output logic              core_reset,
  output logic              core_rst_n,
  output logic              ready_enable,
  input  logic              err_underrun,
  input  logic              err_overrun,
  input  logic              err_level_range,
  input  logic              err_column_change,
  input  logic              err_page_overflow,
  input  logic              err_count_limit,
  output column_cfg_t [7:0] column_cfg,
  output logic              pt_req,
  output logic              pt_write,
  output logic [4:0]        pt_index,
  output term_entry_t       pt_wdata,
  input  logic              pt_done,
  input  term_entry_t       pt_rdata,
  output logic              bm_req,
  output logic              bm_write,
  output logic [7:0]        bm_addr,
  output logic [63:0]       bm_wdata,
  input  logic              bm_grant,
  input  logic              bm_done,
  input  logic [63:0]       bm_rdata
);

  logic        core_reset_ending;
  logic        fabric_up_core;
  logic        fabric_reset;
  logic        fabric_reset_ending;
  logic        fabric_early_reset_n;
  logic        fabric_sync_reset_n;
  logic        core_up_fabric;
  logic        config_pending;
  logic        request;
  logic        request_sync;
  logic [13:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;

  // every term that lets a ready flop rise also wakes the core
  assign ready_enable = lvl_valid | val_valid | busy;

  npe_clock_reset u_clock_reset (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_mode            (test_mode),
    .lvl_valid            (lvl_valid),
    .val_valid            (val_valid),
    .busy                 (busy),
    .config_pending       (config_pending),
    .clk_core             (clk_core),
    .core_reset           (core_reset),
    .core_rst_n           (core_rst_n),
    .core_reset_ending    (core_reset_ending),
    .fabric_up_core       (fabric_up_core),
    .fabric_reset         (fabric_reset),
    .fabric_reset_ending  (fabric_reset_ending),
    .fabric_early_reset_n (fabric_early_reset_n),
    .fabric_sync_reset_n  (fabric_sync_reset_n),
    .core_up_fabric       (core_up_fabric)
  );

  npe_ahb_subordinate u_subordinate (
    .hclk                (hclk),
    .early_reset_n       (fabric_early_reset_n),
    .sync_reset_n        (fabric_sync_reset_n),
    .fabric_reset        (fabric_reset),
    .fabric_reset_ending (fabric_reset_ending),
    .core_up             (core_up_fabric),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .request             (request),
    .request_addr        (request_addr),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .response_rdata      (response_rdata)
  );

  // request synchronizer on the ungated branch, so that a request wakes the core
  npe_sync u_request_sync (
    .clk      (clk),
    .reset_n  (core_rst_n),
    .clear    (core_reset | ~fabric_up_core),
    .data_in  (request),
    .data_out (request_sync)
  );

  npe_config_regs #(
    .TERMS (TERMS)
  ) u_config_regs (
    .clk               (clk_core),
    .reset             (core_reset),
    .reset_ending      (core_reset_ending),
    .fabric_up         (fabric_up_core),
    .request           (request_sync),
    .request_addr      (request_addr),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .pending           (config_pending),
    .busy              (busy),
    .err_underrun      (err_underrun),
    .err_overrun       (err_overrun),
    .err_level_range   (err_level_range),
    .err_column_change (err_column_change),
    .err_page_overflow (err_page_overflow),
    .err_count_limit   (err_count_limit),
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

endmodule
