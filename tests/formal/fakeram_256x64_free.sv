module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // rd_out is left undriven, and the proof script makes it a free input in every cycle, so that any memory
  // contents and read timing are covered
endmodule
