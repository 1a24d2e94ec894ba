module npe_term_table
  import npe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             load_req,
  input  logic             load_page,
  input  logic [2:0]       load_column,
  output logic             load_done,
  output term_t [1:0][3:0] terms,
  input  logic             pt_req,
  input  logic             pt_write,
  input  logic [4:0]       pt_index,
  input  term_entry_t      pt_wdata,
  output logic             pt_done,
  output term_entry_t      pt_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_WAIT
  } port_state_t;

  port_state_t       state_q;
  logic              last_was_load_q;
  logic              load_set_q;
  logic [2:0]        load_column_q;
  logic [1:0]        issue_term_q;

  logic              table_enable_q;
  logic              table_write_q;
  logic [4:0]        table_addr_q;
  logic [137:0]      table_wdata_q;
  logic [2:0][45:0]  table_rdata;
  term_entry_t       read_entry;

  logic              access_load_q;
  logic              access_read_q;
  logic [1:0]        access_term_q;
  logic              return_valid_q;
  logic              return_load_q;
  logic              return_read_q;
  logic [1:0]        return_term_q;

  term_t [1:0][3:0]  terms_q;
  logic              load_done_q;
  logic              pt_done_q;
  term_entry_t       pt_rdata_q;

  logic              start_load;
  logic              start_access;

  // port arbitration
  // a load and a register access that are both waiting take turns, so a run of short pages cannot hold off the host
  always_comb begin
    start_load = 1'b0;
    start_access = 1'b0;
    if (state_q == PORT_IDLE) begin
      if (load_req && (!pt_req || !last_was_load_q)) begin
        start_load = 1'b1;
      end else if (pt_req) begin
        start_access = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= PORT_IDLE;
      last_was_load_q <= 1'b0;
      issue_term_q <= 2'd0;
    end else begin
      case (state_q)
        PORT_IDLE: begin
          if (start_load) begin
            state_q <= PORT_LOAD;
            last_was_load_q <= 1'b1;
            issue_term_q <= 2'd1;
          end else if (start_access) begin
            state_q <= PORT_WAIT;
            last_was_load_q <= 1'b0;
          end
        end
        PORT_LOAD: begin
          issue_term_q <= issue_term_q + 2'd1;
          if (issue_term_q == 2'd3) begin
            state_q <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (load_done_q || pt_done_q) begin
            state_q <= PORT_IDLE;
          end
        end
        default: begin
          state_q <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      load_set_q <= load_page;
      load_column_q <= load_column;
    end
  end

  // macro request
  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable_q <= 1'b0;
      table_write_q <= 1'b0;
      access_load_q <= 1'b0;
      access_read_q <= 1'b0;
    end else begin
      table_enable_q <= start_load || start_access || (state_q == PORT_LOAD);
      table_write_q <= start_access && pt_write;
      access_load_q <= start_load || (state_q == PORT_LOAD);
      access_read_q <= start_access && !pt_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start_load) begin
      table_addr_q <= {load_column, 2'd0};
      access_term_q <= 2'd0;
    end else if (state_q == PORT_LOAD) begin
      table_addr_q <= {load_column_q, issue_term_q};
      access_term_q <= issue_term_q;
    end else if (start_access) begin
      table_addr_q <= pt_index;
    end
  end

  always_ff @(posedge clk) begin
    if (start_access && pt_write) begin
      table_wdata_q <= pt_wdata;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_table
    npe_sram_32x46 u_sram (
      .clk   (clk),
      .enable(table_enable_q),
      .write (table_write_q),
      .addr  (table_addr_q),
      .wdata (table_wdata_q[46*m +: 46]),
      .rdata (table_rdata[m])
    );
  end

  assign read_entry = term_entry_t'(table_rdata);

  // read return
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid_q <= 1'b0;
      return_load_q <= 1'b0;
      return_read_q <= 1'b0;
    end else begin
      return_valid_q <= table_enable_q;
      return_load_q <= access_load_q;
      return_read_q <= access_read_q;
    end
  end

  always_ff @(posedge clk) begin
    return_term_q <= access_term_q;
  end

  // term sets
  function automatic term_t term_from_entry(input term_entry_t entry);
    term_t term;
    term.enable = entry.enable;
    term.order = entry.order;
    term.lo_en = entry.lo_en;
    term.lo_incl = entry.lo_incl;
    term.hi_en = entry.hi_en;
    term.hi_incl = entry.hi_incl;
    term.lo_key = order_key(entry.lo, entry.order);
    term.hi_key = order_key(entry.hi, entry.order);
    return term;
  endfunction

  always_ff @(posedge clk) begin
    if (return_load_q) begin
      terms_q[load_set_q][return_term_q] <= term_from_entry(read_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (return_read_q) begin
      pt_rdata_q <= read_entry;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (reset) begin
      load_done_q <= 1'b0;
      pt_done_q <= 1'b0;
    end else begin
      load_done_q <= return_load_q && (return_term_q == 2'd3);
      pt_done_q <= return_valid_q && !return_load_q;
    end
  end

  assign terms = terms_q;
  assign load_done = load_done_q;
  assign pt_done = pt_done_q;
  assign pt_rdata = pt_rdata_q;

endmodule
