module npe_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  input  logic lvl_valid,
  input  logic val_valid,
  input  logic busy,
  input  logic config_pending,
  output logic clk_core,
  output logic core_reset,
  output logic core_rst_n,
  output logic core_reset_ending,
  output logic fabric_up_core,
  output logic fabric_reset,
  output logic fabric_reset_ending,
  output logic fabric_early_reset_n,
  output logic fabric_sync_reset_n,
  output logic core_up_fabric
);

  logic core_released;
  logic fabric_released;
  logic reset_tail;
  logic wake;

  // core reset
  npe_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .early_reset_n (),
    .sync_reset_n  (core_rst_n)
  );

  npe_reset_stretch #(
    .CYCLES (12)
  ) u_core_stretch (
    .clk      (clk),
    .reset_n  (core_rst_n),
    .released (core_released),
    .ending   (core_reset_ending)
  );

  assign core_reset = ~core_released;

  // fabric reset
  npe_reset_sync u_fabric_reset_sync (
    .clk           (hclk),
    .async_reset_n (hresetn),
    .early_reset_n (fabric_early_reset_n),
    .sync_reset_n  (fabric_sync_reset_n)
  );

  npe_reset_stretch #(
    .CYCLES (4)
  ) u_fabric_stretch (
    .clk      (hclk),
    .reset_n  (fabric_sync_reset_n),
    .released (fabric_released),
    .ending   (fabric_reset_ending)
  );

  assign fabric_reset = ~fabric_released;

  // each domain's view of the other one leaving reset
  npe_sync u_fabric_up_sync (
    .clk      (clk),
    .reset_n  (core_rst_n),
    .clear    (1'b0),
    .data_in  (fabric_released),
    .data_out (fabric_up_core)
  );

  npe_sync u_core_up_sync (
    .clk      (hclk),
    .reset_n  (fabric_sync_reset_n),
    .clear    (1'b0),
    .data_in  (core_released),
    .data_out (core_up_fabric)
  );

  // wake flag
  // core_reset asserts asynchronously and is sampled here like any synchronous reset; the tail flop keeps
  // the gate open for two edges after its release.
  always_ff @(posedge clk) begin
    reset_tail <= core_reset;
    wake <= lvl_valid | val_valid | busy | config_pending | ~fabric_up_core | core_reset | reset_tail;
  end

  // root gate
  npe_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (wake),
    .test_enable (test_mode),
    .gated_clk   (clk_core)
  );

endmodule
