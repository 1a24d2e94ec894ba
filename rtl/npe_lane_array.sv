module npe_lane_array
  import npe_pkg::*;
#(
  parameter int TERMS = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  beat_ctl_t        beat_in,
  input  logic [7:0][63:0] value_in,
  input  bitmap_access_t   bm_access,
  input  term_t [1:0][3:0] terms,
  input  page_ctx_t [1:0]  page_ctx,
  output beat_ctl_t        beat_out,
  output logic [7:0]       match_out,
  output logic             bm_done,
  output logic [63:0]      bm_rdata
);

  localparam int LATENCY = 4;

  term_t [TERMS-1:0]       beat_terms;
  logic                    beat_membership;
  logic                    beat_combine_or;
  logic [13:0]             beat_bitmap_base;
  logic [14:0]             beat_bitmap_size;
  logic [7:0]              slot_active;
  logic [7:0][63:0]        bitmap_word;

  beat_ctl_t [LATENCY-1:0] beat_q;
  logic [LATENCY-1:0]      beat_valid_q;

  logic                    access_valid_q;
  logic                    access_read_q;
  logic                    return_valid_q;
  logic                    return_read_q;
  logic                    bm_done_q;
  logic [63:0]             bm_rdata_q;

  // page selection, shared by all lanes
  assign beat_terms = terms[beat_in.page][TERMS-1:0];
  assign beat_membership = page_ctx[beat_in.page].cfg.membership;
  assign beat_combine_or = page_ctx[beat_in.page].cfg.combine_or;
  assign beat_bitmap_base = page_ctx[beat_in.page].cfg.bitmap_base;
  assign beat_bitmap_size = page_ctx[beat_in.page].cfg.bitmap_size;
  assign slot_active = {8{beat_in.valid}} & beat_in.slot_valid & beat_in.slot_present;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    npe_lane #(
      .TERMS(TERMS)
    ) u_lane (
      .clk        (clk),
      .reset      (reset),
      .active     (slot_active[i]),
      .value      (value_in[i]),
      .terms      (beat_terms),
      .membership (beat_membership),
      .combine_or (beat_combine_or),
      .bitmap_base(beat_bitmap_base),
      .bitmap_size(beat_bitmap_size),
      .bm_access  (bm_access),
      .match      (match_out[i]),
      .bitmap_word(bitmap_word[i])
    );
  end

  // beat delay
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q <= {beat_valid_q[LATENCY-2:0], beat_in.valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= {beat_q[LATENCY-2:0], beat_in};
  end

  always_comb begin
    beat_out = beat_q[LATENCY-1];
    beat_out.valid = beat_valid_q[LATENCY-1];
  end

  // bitmap access return
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid_q <= 1'b0;
      access_read_q <= 1'b0;
      return_valid_q <= 1'b0;
      return_read_q <= 1'b0;
      bm_done_q <= 1'b0;
    end else begin
      access_valid_q <= bm_access.valid;
      access_read_q <= bm_access.valid && !bm_access.write;
      return_valid_q <= access_valid_q;
      return_read_q <= access_read_q;
      bm_done_q <= return_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (return_read_q) begin
      bm_rdata_q <= bitmap_word[0];
    end
  end

  assign bm_done = bm_done_q;
  assign bm_rdata = bm_rdata_q;

endmodule
