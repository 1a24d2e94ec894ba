module npe_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic clear,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // clear acts on the second stage only, so nothing sits ahead of the first flop
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1 & ~clear;
    end
  end

  assign data_out = stage2;

endmodule
