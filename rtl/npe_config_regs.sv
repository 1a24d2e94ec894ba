module npe_config_regs
  import npe_pkg::*;
#(
  parameter int TERMS = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_ending,
  input  logic                    fabric_up,
  input  logic                    request,
  input  logic [13:0]             request_addr,
  input  logic                    request_write,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic [31:0]             response_rdata,
  output logic                    pending,
  input  logic                    busy,
  input  logic                    err_underrun,
  input  logic                    err_overrun,
  input  logic                    err_level_range,
  input  logic                    err_column_change,
  input  logic                    err_page_overflow,
  input  logic                    err_count_limit,
  output column_cfg_t [7:0]       column_cfg,
  output logic                    pt_req,
  output logic                    pt_write,
  output logic [4:0]              pt_index,
  output term_entry_t             pt_wdata,
  input  logic                    pt_done,
  input  term_entry_t             pt_rdata,
  output logic                    bm_req,
  output logic                    bm_write,
  output logic [7:0]              bm_addr,
  output logic [63:0]             bm_wdata,
  input  logic                    bm_grant,
  input  logic                    bm_done,
  input  logic [63:0]             bm_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4E50_4502;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] EXECUTE = 3'd1;
  localparam logic [2:0] TABLE_WAIT = 3'd2;
  localparam logic [2:0] BITMAP_GRANT = 3'd3;
  localparam logic [2:0] BITMAP_WAIT = 3'd4;

  // word addresses of the global registers
  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CAPABILITY = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_ERRORS = 4'd3;
  localparam logic [3:0] ADDR_TABLE_COMMAND = 4'd4;
  localparam logic [3:0] ADDR_TABLE_LO_LOW = 4'd5;
  localparam logic [3:0] ADDR_TABLE_LO_HIGH = 4'd6;
  localparam logic [3:0] ADDR_TABLE_HI_LOW = 4'd7;
  localparam logic [3:0] ADDR_TABLE_HI_HIGH = 4'd8;
  localparam logic [3:0] ADDR_TABLE_FLAGS = 4'd9;
  localparam logic [3:0] ADDR_BITMAP_COMMAND = 4'd12;
  localparam logic [3:0] ADDR_BITMAP_LOW = 4'd13;
  localparam logic [3:0] ADDR_BITMAP_HIGH = 4'd14;

  localparam logic [1:0] COLUMN_SHAPE = 2'd0;
  localparam logic [1:0] COLUMN_LEVELS = 2'd1;
  localparam logic [1:0] COLUMN_BITMAP = 2'd2;

  logic [2:0]        state;
  logic              drop;
  logic [13:0]       access_addr;
  logic              access_write;
  logic [31:0]       access_wdata;
  logic              start;
  logic              finish;
  logic              global_hit;
  logic              column_hit;
  logic [3:0]        global_index;
  logic [2:0]        column_index;
  logic [1:0]        column_register;
  logic              write_cycle;
  logic [31:0]       read_value;
  logic [31:0]       column_value;
  logic [5:0]        error_clear;

  logic [5:0]        errors;
  logic [4:0]        table_entry;
  logic              table_write;
  logic [31:0]       table_lo_low;
  logic [31:0]       table_lo_high;
  logic [31:0]       table_hi_low;
  logic [31:0]       table_hi_high;
  logic [9:0]        table_flags;
  logic [7:0]        bitmap_word;
  logic              bitmap_write;
  logic [31:0]       bitmap_low;
  logic [31:0]       bitmap_high;

  // per-column registers as written: shape {COMBINE_OR, MEMBERSHIP, OP4..OP2, OP1, MAX_REP, MAX_DEF},
  // bitmap {BITMAP_SIZE, BITMAP_BASE}
  logic [7:0][13:0]  shape;
  logic [7:0][31:0]  levels;
  logic [7:0][28:0]  bitmap;

  // access start
  assign start = state == IDLE && request != acknowledge && fabric_up;
  assign pending = state != IDLE || request != acknowledge;

  always_ff @(posedge clk) begin
    if (start) begin
      access_addr <= request_addr;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // address decode
  assign global_hit = access_addr[13:4] == 10'd0;
  assign column_hit = access_addr[13:5] == 9'd2;
  assign global_index = access_addr[3:0];
  assign column_index = access_addr[4:2];
  assign column_register = access_addr[1:0];
  assign write_cycle = state == EXECUTE && access_write;

  // sequencing
  always_comb begin
    finish = 1'b0;
    case (state)
      EXECUTE: finish = !(access_write && global_hit
                          && (global_index == ADDR_TABLE_COMMAND || global_index == ADDR_BITMAP_COMMAND));
      TABLE_WAIT: finish = pt_done;
      BITMAP_GRANT: finish = bm_grant && bm_done;
      BITMAP_WAIT: finish = bm_done;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      pt_req <= 1'b0;
      bm_req <= 1'b0;
      drop <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
          drop <= 1'b0;
        end
        EXECUTE: begin
          if (finish) begin
            state <= IDLE;
          end else if (global_index == ADDR_TABLE_COMMAND) begin
            state <= TABLE_WAIT;
            pt_req <= 1'b1;
          end else begin
            state <= BITMAP_GRANT;
            bm_req <= 1'b1;
          end
        end
        TABLE_WAIT: begin
          if (pt_done) begin
            state <= IDLE;
            pt_req <= 1'b0;
          end
        end
        BITMAP_GRANT: begin
          if (bm_grant) begin
            state <= bm_done ? IDLE : BITMAP_WAIT;
            bm_req <= 1'b0;
          end
        end
        BITMAP_WAIT: begin
          if (bm_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      // an access the fabric gave up while its reset was seen is finished without an answer
      if (state != IDLE && !fabric_up) begin
        drop <= 1'b1;
      end
    end
  end

  // acknowledge toggle
  // it is cleared only in the last cycle of the own stretch, after the fabric has seen the core reset,
  // and while the fabric is seen in reset
  always_ff @(posedge clk) begin
    if (reset_ending || !fabric_up) begin
      acknowledge <= 1'b0;
    end else if (!reset && finish && !drop) begin
      acknowledge <= ~acknowledge;
    end
  end

  // read data
  always_comb begin
    case (column_register)
      COLUMN_SHAPE: column_value = {14'd0, shape[column_index][13:12], 3'd0, shape[column_index][11:7], 1'b0,
                                    shape[column_index][6:0]};
      COLUMN_LEVELS: column_value = levels[column_index];
      COLUMN_BITMAP: column_value = {1'b0, bitmap[column_index][28:14], 2'd0, bitmap[column_index][13:0]};
      default: column_value = 32'd0;
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    if (column_hit) begin
      read_value = column_value;
    end else if (global_hit) begin
      case (global_index)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CAPABILITY: read_value = 32'(TERMS);
        ADDR_STATUS: read_value = {31'd0, ~busy};
        ADDR_ERRORS: read_value = {26'd0, errors};
        ADDR_TABLE_COMMAND: read_value = {23'd0, table_write, 3'd0, table_entry};
        ADDR_TABLE_LO_LOW: read_value = table_lo_low;
        ADDR_TABLE_LO_HIGH: read_value = table_lo_high;
        ADDR_TABLE_HI_LOW: read_value = table_hi_low;
        ADDR_TABLE_HI_HIGH: read_value = table_hi_high;
        ADDR_TABLE_FLAGS: read_value = {22'd0, table_flags};
        ADDR_BITMAP_COMMAND: read_value = {23'd0, bitmap_write, bitmap_word};
        ADDR_BITMAP_LOW: read_value = bitmap_low;
        ADDR_BITMAP_HIGH: read_value = bitmap_high;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && !access_write) begin
      response_rdata <= read_value;
    end
  end

  // sticky errors
  // a pulse and a clear in the same cycle leave the bit set
  assign error_clear = write_cycle && global_hit && global_index == ADDR_ERRORS ? access_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      errors <= 6'd0;
    end else begin
      errors <= (errors & ~error_clear)
                | {err_count_limit, err_page_overflow, err_column_change, err_level_range, err_overrun, err_underrun};
    end
  end

  // table staging and command
  always_ff @(posedge clk) begin
    if (reset) begin
      table_entry <= 5'd0;
      table_write <= 1'b0;
      table_lo_low <= 32'd0;
      table_lo_high <= 32'd0;
      table_hi_low <= 32'd0;
      table_hi_high <= 32'd0;
      table_flags <= 10'd0;
    end else if (write_cycle && global_hit) begin
      case (global_index)
        ADDR_TABLE_COMMAND: begin
          table_entry <= access_wdata[4:0];
          table_write <= access_wdata[8];
        end
        ADDR_TABLE_LO_LOW: table_lo_low <= access_wdata;
        ADDR_TABLE_LO_HIGH: table_lo_high <= access_wdata;
        ADDR_TABLE_HI_LOW: table_hi_low <= access_wdata;
        ADDR_TABLE_HI_HIGH: table_hi_high <= access_wdata;
        ADDR_TABLE_FLAGS: table_flags <= access_wdata[9:0];
        default: begin
        end
      endcase
    end else if (state == TABLE_WAIT && pt_done && !table_write) begin
      table_lo_low <= pt_rdata.lo[31:0];
      table_lo_high <= pt_rdata.lo[63:32];
      table_hi_low <= pt_rdata.hi[31:0];
      table_hi_high <= pt_rdata.hi[63:32];
      table_flags <= pt_rdata[137:128];
    end
  end

  assign pt_write = table_write;
  assign pt_index = table_entry;
  assign pt_wdata = {table_flags, table_hi_high, table_hi_low, table_lo_high, table_lo_low};

  // bitmap staging and command
  always_ff @(posedge clk) begin
    if (reset) begin
      bitmap_word <= 8'd0;
      bitmap_write <= 1'b0;
      bitmap_low <= 32'd0;
      bitmap_high <= 32'd0;
    end else if (write_cycle && global_hit) begin
      case (global_index)
        ADDR_BITMAP_COMMAND: begin
          bitmap_word <= access_wdata[7:0];
          bitmap_write <= access_wdata[8];
        end
        ADDR_BITMAP_LOW: bitmap_low <= access_wdata;
        ADDR_BITMAP_HIGH: bitmap_high <= access_wdata;
        default: begin
        end
      endcase
    end else if ((state == BITMAP_GRANT || state == BITMAP_WAIT) && finish && !bitmap_write) begin
      bitmap_low <= bm_rdata[31:0];
      bitmap_high <= bm_rdata[63:32];
    end
  end

  assign bm_write = bitmap_write;
  assign bm_addr = bitmap_word;
  assign bm_wdata = {bitmap_high, bitmap_low};

  // column registers
  always_ff @(posedge clk) begin
    if (reset) begin
      shape <= '0;
      levels <= '0;
      bitmap <= '0;
    end else if (write_cycle && column_hit) begin
      case (column_register)
        COLUMN_SHAPE: shape[column_index] <= {access_wdata[17:16], access_wdata[12:8], access_wdata[6:0]};
        COLUMN_LEVELS: levels[column_index] <= access_wdata;
        COLUMN_BITMAP: bitmap[column_index] <= {access_wdata[30:16], access_wdata[13:0]};
        default: begin
        end
      endcase
    end
  end

  // decoded column view
  for (genvar c = 0; c < 8; c++) begin : g_column
    assign column_cfg[c].max_def = shape[c][3:0];
    assign column_cfg[c].depth = shape[c][6] ? 3'd4 : shape[c][6:4];
    assign column_cfg[c].op_count = shape[c][8];
    assign column_cfg[c].op_all = {shape[c][11:9], shape[c][7]};
    assign column_cfg[c].present = levels[c][15:0];
    assign column_cfg[c].element = levels[c][31:16];
    assign column_cfg[c].membership = shape[c][12];
    assign column_cfg[c].combine_or = shape[c][13];
    assign column_cfg[c].bitmap_base = bitmap[c][13:0];
    assign column_cfg[c].bitmap_size = bitmap[c][28] ? 15'h4000 : bitmap[c][28:14];
  end

endmodule
