module npe_reset_stretch_check #(
  parameter int CYCLES = 12
) (
  input logic clk,
  input logic reset_n
);

  localparam int WIDTH = CYCLES < 8 ? 3 : 4;

  logic released;
  logic ending;

  npe_reset_stretch #(
    .CYCLES (CYCLES)
  ) u_stretch (.*);

  // reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // ending with the released term taken as 0, as the mutant has it
  logic ending_without_released;

  assign ending_without_released = u_stretch.count == WIDTH'(CYCLES - 1);

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end else begin
      assert (!released || u_stretch.count != WIDTH'(CYCLES - 1));
      assert (ending == ending_without_released);
    end
  end

  // the stretch ends and stays released
  logic released_before = 1'b0;

  always_ff @(posedge clk) begin
    released_before <= released;
  end

  always_comb begin
    if (started) begin
      cover (ending);
      cover (released_before && released && reset_n);
    end
  end

endmodule
