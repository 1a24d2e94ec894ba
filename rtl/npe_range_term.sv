module npe_range_term
  import npe_pkg::*;
(
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] value,
  input  term_t       term,
  output logic        enabled,
  output logic        hit
);

  logic [63:0] key;
  logic [3:0]  lo_above;
  logic [3:0]  lo_equal;
  logic [3:0]  hi_below;
  logic [3:0]  hi_equal;

  logic        enabled_q;
  logic [3:0]  lo_above_q;
  logic [3:1]  lo_equal_q;
  logic [3:0]  hi_below_q;
  logic [3:1]  hi_equal_q;
  logic        lo_holds;
  logic        hi_holds;

  // chunk compares
  assign key = order_key(value, term.order);

  for (genvar c = 0; c < 4; c++) begin : g_chunk
    assign lo_above[c] = key[16*c +: 16] > term.lo_key[16*c +: 16];
    assign lo_equal[c] = key[16*c +: 16] == term.lo_key[16*c +: 16];
    assign hi_below[c] = key[16*c +: 16] < term.hi_key[16*c +: 16];
    assign hi_equal[c] = key[16*c +: 16] == term.hi_key[16*c +: 16];
  end

  // the bound flags fold into the chunk results, so a disabled bound always holds
  // and the lowest chunk already carries the inclusive case
  always_ff @(posedge clk) begin
    if (load) begin
      enabled_q <= term.enable;
      lo_above_q[3] <= lo_above[3] || !term.lo_en;
      lo_above_q[2:1] <= lo_above[2:1];
      lo_above_q[0] <= lo_above[0] || (term.lo_incl && lo_equal[0]);
      lo_equal_q <= lo_equal[3:1];
      hi_below_q[3] <= hi_below[3] || !term.hi_en;
      hi_below_q[2:1] <= hi_below[2:1];
      hi_below_q[0] <= hi_below[0] || (term.hi_incl && hi_equal[0]);
      hi_equal_q <= hi_equal[3:1];
    end
  end

  // chunk merge
  assign lo_holds = lo_above_q[3]
                 || (lo_equal_q[3] && (lo_above_q[2]
                 || (lo_equal_q[2] && (lo_above_q[1]
                 || (lo_equal_q[1] && lo_above_q[0])))));
  assign hi_holds = hi_below_q[3]
                 || (hi_equal_q[3] && (hi_below_q[2]
                 || (hi_equal_q[2] && (hi_below_q[1]
                 || (hi_equal_q[1] && hi_below_q[0])))));

  assign enabled = enabled_q;
  assign hit = lo_holds && hi_holds;

endmodule
