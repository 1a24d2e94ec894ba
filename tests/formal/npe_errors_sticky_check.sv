module npe_errors_sticky_check
  import npe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_ending,
  input  logic        fabric_up,
  input  logic        request,
  input  logic [13:0] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic        busy,
  input  logic        err_underrun,
  input  logic        err_overrun,
  input  logic        err_level_range,
  input  logic        err_column_change,
  input  logic        err_page_overflow,
  input  logic        err_count_limit,
  input  logic        pt_done,
  input  term_entry_t pt_rdata,
  input  logic        bm_grant,
  input  logic        bm_done,
  input  logic [63:0] bm_rdata
);

  logic              acknowledge;
  logic [31:0]       response_rdata;
  logic              pending;
  column_cfg_t [7:0] column_cfg;
  logic              pt_req;
  logic              pt_write;
  logic [4:0]        pt_index;
  term_entry_t       pt_wdata;
  logic              bm_req;
  logic              bm_write;
  logic [7:0]        bm_addr;
  logic [63:0]       bm_wdata;

  npe_config_regs u_regs (.*);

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

  // bits, sets and clears
  // The clear is taken from the write as it executes (a write to 0x00C), not from the decode under test.
  logic [5:0] errors;
  logic [5:0] set;
  logic       errors_write;
  logic [5:0] clear;

  assign errors = u_regs.errors;
  assign set = {err_count_limit, err_page_overflow, err_column_change, err_level_range, err_overrun, err_underrun};
  assign errors_write = u_regs.state == 3'd1 && u_regs.access_write && u_regs.access_addr == 14'd3;
  assign clear = errors_write ? u_regs.access_wdata[5:0] : 6'd0;

  logic       checked = 1'b0;
  logic       reset_before;
  logic [5:0] errors_before;
  logic [5:0] set_before;
  logic [5:0] clear_before;

  always_ff @(posedge clk) begin
    checked <= started;
    reset_before <= reset;
    errors_before <= errors;
    set_before <= set;
    clear_before <= clear;
  end

  // The cleared, held and raised asserts pin down the rest of the bit's behaviour, so that the sticky assert
  // can't be met by a bit that never clears.
  for (genvar b = 0; b < 6; b++) begin : g_bit
    always_comb begin
      if (checked && !reset_before) begin
        sticky: assert (!set_before[b] || errors[b]);
        cleared: assert (!(clear_before[b] && !set_before[b]) || !errors[b]);
        held: assert (!(errors_before[b] && !clear_before[b]) || errors[b]);
        raised: assert (errors_before[b] || set_before[b] || !errors[b]);
        kept: cover (errors_before[b] && set_before[b] && clear_before[b] && errors[b]);
      end
      if (checked && reset_before) begin
        reset_clears: assert (!errors[b]);
      end
      if (started && !reset) begin
        coincide: cover (set[b] && clear[b]);
      end
    end
  end

endmodule
