module npe_level_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_valid,
  input  logic        write_page,
  input  logic [8:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic        read_page,
  input  logic [8:0]  read_word,
  output logic [63:0] read_data
);

  import npe_pkg::*;

  logic [3:0]       write_hit;
  logic [3:0]       read_hit;
  logic [3:0]       ram_enable;
  logic [3:0]       ram_write;
  logic [3:0][7:0]  ram_addr;
  logic [63:0]      ram_wdata;
  logic [3:0][63:0] ram_rdata;
  logic             read_valid_a;
  logic             read_valid_b;
  logic [1:0]       read_select_a;
  logic [1:0]       read_select_b;

  // macro 2p+b holds words 256b to 256b+255 of page p
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_hit[i] = write_valid && {write_page, write_word[8]} == i[1:0];
      read_hit[i] = read_valid && {read_page, read_word[8]} == i[1:0];
    end
  end

  // macro pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= '0;
      ram_write <= '0;
    end else begin
      ram_enable <= write_hit | read_hit;
      ram_write <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (write_hit[i]) begin
        ram_addr[i] <= write_word[7:0];
      end else if (read_hit[i]) begin
        ram_addr[i] <= read_word[7:0];
      end
    end
    if (write_valid) begin
      ram_wdata <= write_data;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_ram
    npe_sram_256x64 u_ram (
      .clk    (clk),
      .enable (ram_enable[i]),
      .write  (ram_write[i]),
      .addr   (ram_addr[i]),
      .wdata  (ram_wdata),
      .rdata  (ram_rdata[i])
    );
  end

  // read data, registered through a page and bank select
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_a <= 1'b0;
      read_valid_b <= 1'b0;
    end else begin
      read_valid_a <= read_valid;
      read_valid_b <= read_valid_a;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_select_a <= {read_page, read_word[8]};
    end
    read_select_b <= read_select_a;
    if (read_valid_b) begin
      read_data <= ram_rdata[read_select_b];
    end
  end

endmodule
