module npe_lane
  import npe_pkg::*;
#(
  parameter int TERMS = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              active,
  input  logic [63:0]       value,
  input  term_t [TERMS-1:0] terms,
  input  logic              membership,
  input  logic              combine_or,
  input  logic [13:0]       bitmap_base,
  input  logic [14:0]       bitmap_size,
  input  bitmap_access_t    bm_access,
  output logic              match,
  output logic [63:0]       bitmap_word
);

  logic              range_load;
  logic [TERMS-1:0]  term_enabled;
  logic [TERMS-1:0]  term_hit;
  logic              combine_or_q;
  logic              range_use_q;
  logic              range_result;
  logic              range_q;
  logic              range_late_q;

  logic [13:0]       bit_index;
  logic              in_range;
  logic              bitmap_need;
  logic              bitmap_use_q;
  logic              bitmap_use_late_q;
  logic [5:0]        select_q;
  logic [5:0]        select_late_q;
  logic              bit_q;

  logic              macro_enable_d;
  logic              macro_enable_q;
  logic              macro_write_q;
  logic [7:0]        macro_addr_q;
  logic [63:0]       macro_wdata_q;

  logic              match_q;

  // range terms
  assign range_load = active && !membership;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    npe_range_term u_term (
      .clk    (clk),
      .load   (range_load),
      .value  (value),
      .term   (terms[t]),
      .enabled(term_enabled[t]),
      .hit    (term_hit[t])
    );
  end

  always_ff @(posedge clk) begin
    if (range_load) begin
      combine_or_q <= combine_or;
    end
  end

  always_comb begin
    if (combine_or_q) begin
      range_result = |(term_enabled & term_hit);
    end else begin
      range_result = &(~term_enabled | term_hit);
    end
  end

  // membership address
  assign bit_index = bitmap_base + value[13:0];
  assign in_range = (value[63:14] == 50'd0) && ({1'b0, value[13:0]} < bitmap_size);
  assign bitmap_need = active && membership && in_range;

  // bitmap copy
  // a host access and a beat never share a cycle, so the host access simply takes the port
  assign macro_enable_d = bm_access.valid || bitmap_need;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable_q <= 1'b0;
      macro_write_q <= 1'b0;
    end else begin
      macro_enable_q <= macro_enable_d;
      macro_write_q <= bm_access.valid && bm_access.write;
    end
  end

  always_ff @(posedge clk) begin
    if (bm_access.valid) begin
      macro_addr_q <= bm_access.addr;
    end else if (bitmap_need) begin
      macro_addr_q <= bit_index[13:6];
    end
  end

  always_ff @(posedge clk) begin
    if (bm_access.valid && bm_access.write) begin
      macro_wdata_q <= bm_access.data;
    end
  end

  always_ff @(posedge clk) begin
    if (bitmap_need) begin
      select_q <= bit_index[5:0];
    end
  end

  npe_sram_256x64 u_bitmap (
    .clk   (clk),
    .enable(macro_enable_q),
    .write (macro_write_q),
    .addr  (macro_addr_q),
    .wdata (macro_wdata_q),
    .rdata (bitmap_word)
  );

  // stage flags
  always_ff @(posedge clk) begin
    if (reset) begin
      range_use_q <= 1'b0;
      bitmap_use_q <= 1'b0;
      range_q <= 1'b0;
      bitmap_use_late_q <= 1'b0;
      range_late_q <= 1'b0;
      bit_q <= 1'b0;
      match_q <= 1'b0;
    end else begin
      range_use_q <= range_load;
      bitmap_use_q <= bitmap_need;
      range_q <= range_use_q && range_result;
      bitmap_use_late_q <= bitmap_use_q;
      range_late_q <= range_q;
      bit_q <= bitmap_use_late_q && bitmap_word[select_late_q];
      match_q <= range_late_q || bit_q;
    end
  end

  always_ff @(posedge clk) begin
    select_late_q <= select_q;
  end

  assign match = match_q;

endmodule
