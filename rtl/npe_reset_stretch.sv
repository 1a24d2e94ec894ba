module npe_reset_stretch #(
  parameter int CYCLES = 12
) (
  input  logic clk,
  input  logic reset_n,
  output logic released,
  output logic ending
);

  localparam int WIDTH = CYCLES < 8 ? 3 : 4;

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      released <= 1'b0;
    end else if (!released) begin
      count <= count + 1'b1;
      released <= ending;
    end
  end

  // last cycle of the stretch
  assign ending = !released && count == WIDTH'(CYCLES - 1);

endmodule
