module npe_expand_crossbar (
  input  logic              clk,
  input  logic [15:0][63:0] entries,
  input  logic [7:0][3:0]   select,
  input  logic [7:0]        enable,
  output logic [7:0][63:0]  value
);

  import npe_pkg::*;

  // each slot picks its value straight from the window, zero when absent
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      value[k] <= enable[k] ? entries[select[k]] : 64'd0;
    end
  end

endmodule
