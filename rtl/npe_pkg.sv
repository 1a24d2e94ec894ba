package npe_pkg;

  // result FIFO depth
  localparam int RESULT_WORDS = 256;

  // per-column configuration, as the units see it
  typedef struct packed {
    logic [3:0]      max_def;
    logic [2:0]      depth;
    logic            op_count;
    logic [3:0]      op_all;
    logic [3:0][3:0] present;
    logic [3:0][3:0] element;
    logic            membership;
    logic            combine_or;
    logic [13:0]     bitmap_base;
    logic [14:0]     bitmap_size;
  } column_cfg_t;

  // page context, taken at page start
  typedef struct packed {
    logic [2:0]  column;
    logic        chunk_end;
    column_cfg_t cfg;
  } page_ctx_t;

  // one predicate-table entry, as stored
  typedef struct packed {
    logic [2:0]  reserved;
    logic [1:0]  order;
    logic        hi_incl;
    logic        hi_en;
    logic        lo_incl;
    logic        lo_en;
    logic        enable;
    logic [63:0] hi;
    logic [63:0] lo;
  } term_entry_t;

  // one term, bounds in unsigned compare order
  typedef struct packed {
    logic        enable;
    logic [1:0]  order;
    logic        lo_en;
    logic        lo_incl;
    logic        hi_en;
    logic        hi_incl;
    logic [63:0] lo_key;
    logic [63:0] hi_key;
  } term_t;

  localparam logic [1:0] ORDER_SIGNED = 2'd1;
  localparam logic [1:0] ORDER_FLOAT = 2'd2;

  // control part of an issued beat
  typedef struct packed {
    logic            valid;
    logic            page;
    logic            first;
    logic            last;
    logic            flush;
    logic [7:0]      slot_valid;
    logic [7:0]      slot_present;
    logic [7:0][3:0] rep;
    logic [7:0][3:0] def;
  } beat_ctl_t;

  // bitmap access riding a free issue cycle
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] data;
  } bitmap_access_t;

  // row results of one beat, in slot order
  typedef struct packed {
    logic             valid;
    logic             page;
    logic             last;
    logic [2:0]       column;
    logic [7:0]       row_valid;
    logic [7:0][15:0] row_result;
  } row_beat_t;

  localparam logic [15:0] RESULT_NULL = 16'hFFFF;
  localparam logic [15:0] COUNT_MAX = 16'hFFFE;

  // order-preserving key of a 64-bit value for an unsigned compare
  function automatic logic [63:0] order_key(input logic [63:0] value, input logic [1:0] order);
    logic [63:0] key;
    case (order)
      ORDER_SIGNED: key = {~value[63], value[62:0]};
      ORDER_FLOAT: key = value[63] ? ~value : {1'b1, value[62:0]};
      default: key = value;
    endcase
    return key;
  endfunction

endpackage
