module npe_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic early_reset_n,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // first stage, low from the reset until the first edge after release
  assign early_reset_n = stage1;
  assign sync_reset_n = stage2;

endmodule
