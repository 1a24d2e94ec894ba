module npe_result_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         pop,
  output logic [8:0]   write_pointer,
  output logic [8:0]   read_pointer,
  output logic [255:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [255:0] data_q;

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // macro pins, one access a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= push || pop;
      write_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= push ? write_pointer[7:0] : read_pointer[7:0];
    if (push) begin
      data_q <= push_data;
    end
  end

  // the credit keeps a free word for every write
  always_ff @(posedge clk) begin
    if (!reset && push) begin
      assert (write_pointer != {!read_pointer[8], read_pointer[7:0]});
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_ram
    npe_sram_256x64 u_ram (
      .clk   (clk),
      .enable(enable_q),
      .write (write_q),
      .addr  (address_q),
      .wdata (data_q[64*i+63:64*i]),
      .rdata (read_data[64*i+63:64*i])
    );
  end

endmodule
