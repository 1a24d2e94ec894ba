module npe_level_reader (
  input  logic                    clk,
  input  logic                    reset,
  input  npe_pkg::column_cfg_t [7:0] column_cfg,
  input  logic [1:0]              page_started,
  input  logic [1:0]              page_complete,
  input  logic [1:0][2:0]         page_column,
  input  logic [1:0]              page_end,
  input  logic [1:0][8:0]         page_last_word,
  input  logic [1:0][2:0]         page_last_count,
  output logic [1:0]              page_release,
  output logic                    read_valid,
  output logic                    read_page,
  output logic [8:0]              read_word,
  input  logic [63:0]             read_data,
  output logic                    load_req,
  output logic                    load_page,
  output logic [2:0]              load_column,
  input  logic                    load_done,
  input  logic                    retire_valid,
  input  logic                    retire_page,
  output npe_pkg::page_ctx_t [1:0] page_ctx,
  output logic                    head_valid,
  output logic                    head_loaded,
  output logic                    head_slot,
  output logic                    head_first,
  output logic                    head_last,
  output logic                    head_last_level,
  output logic                    head_flush,
  output logic                    head_range,
  output logic [7:0]              head_slot_valid,
  output logic [7:0]              head_present,
  output logic [7:0][3:0]         head_rep,
  output logic [7:0][3:0]         head_def,
  output logic [7:0][2:0]         head_prefix,
  output logic [3:0]              head_total,
  input  logic                    pop,
  output logic                    busy
);

  import npe_pkg::*;

  // beats reserved from read request to issue; covers the five-cycle loop and one spare
  localparam int DEPTH = 6;

  typedef struct packed {
    logic       slot;
    logic       first;
    logic       last;
    logic       last_level;
    logic       flush;
    logic [2:0] count;
  } tag_t;

  typedef struct packed {
    logic            slot;
    logic            first;
    logic            last;
    logic            last_level;
    logic            flush;
    logic            range;
    logic [7:0]      slot_valid;
    logic [7:0]      present;
    logic [7:0][3:0] rep;
    logic [7:0][3:0] def;
    logic [7:0][2:0] prefix;
    logic [3:0]      total;
  } entry_t;

  // page preparation
  logic        prepare_page;
  logic        prepare;
  logic [1:0]  slot_busy;
  logic [1:0]  prepared;
  logic [1:0]  loaded;
  logic [2:0]  prepare_column;

  logic [1:0][2:0]         ctx_column;
  logic [1:0]              ctx_end;
  column_cfg_t [1:0]       ctx_cfg;

  // read sequencing
  logic        read_active;
  logic        flush_pending;
  logic        flush_slot;
  logic        current_page;
  logic [8:0]  current_word;
  logic [8:0]  current_last_word;
  logic [2:0]  current_last_count;
  logic        current_end;
  logic [2:0]  used;
  logic        room;
  logic        start;
  logic        read_now;
  logic        flush_now;
  logic [8:0]  word_now;
  logic [8:0]  last_word_now;
  logic [2:0]  last_count_now;
  logic        end_now;
  logic        last_now;

  tag_t        tag_now;
  logic        tag_valid_a;
  logic        tag_valid_b;
  logic        tag_valid_c;
  tag_t        tag_a;
  tag_t        tag_b;
  tag_t        tag_c;

  // decode
  logic [3:0]  max_def_c;
  logic [2:0]  depth_c;
  entry_t      decoded;

  // queue
  entry_t [DEPTH-1:0] queue;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  queued;
  entry_t      head;

  // prepare the next page in order once its column is known and its slot has retired
  assign prepare_column = page_column[prepare_page];
  assign prepare = page_started[prepare_page] && !slot_busy[prepare_page] && !load_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare_page <= 1'b0;
      slot_busy <= '0;
      prepared <= '0;
      loaded <= '0;
      load_req <= 1'b0;
      load_page <= 1'b0;
      load_column <= '0;
    end else begin
      if (prepare) begin
        prepare_page <= !prepare_page;
        load_req <= 1'b1;
        load_page <= prepare_page;
        load_column <= prepare_column;
      end else if (load_done) begin
        load_req <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (prepare && prepare_page == s[0]) begin
          slot_busy[s] <= 1'b1;
          prepared[s] <= 1'b1;
          loaded[s] <= 1'b0;
        end else begin
          if (retire_valid && retire_page == s[0]) begin
            slot_busy[s] <= 1'b0;
          end
          if (start && current_page == s[0]) begin
            prepared[s] <= 1'b0;
          end
          if (load_done && load_req && load_page == s[0]) begin
            loaded[s] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (prepare && prepare_page == s[0]) begin
        ctx_column[s] <= prepare_column;
        ctx_cfg[s] <= column_cfg[prepare_column];
      end
      if (start && current_page == s[0]) begin
        ctx_end[s] <= page_end[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      page_ctx[s].column = ctx_column[s];
      page_ctx[s].chunk_end = ctx_end[s];
      page_ctx[s].cfg = ctx_cfg[s];
    end
  end

  // read requests, one word a cycle while queue room lasts
  assign room = used < 3'(DEPTH);
  assign start = !read_active && !flush_pending && page_complete[current_page] && prepared[current_page] && room;
  assign word_now = read_active ? current_word : 9'd0;
  assign last_word_now = read_active ? current_last_word : page_last_word[current_page];
  assign last_count_now = read_active ? current_last_count : page_last_count[current_page];
  assign end_now = read_active ? current_end : page_end[current_page];
  assign last_now = word_now == last_word_now;
  assign read_now = (read_active && room) || start;
  assign flush_now = flush_pending && room;

  assign read_valid = read_now;
  assign read_page = current_page;
  assign read_word = word_now;

  // the page is free for the ingress once its last word is requested
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      page_release[p] = read_now && last_now && current_page == p[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      flush_pending <= 1'b0;
      current_page <= 1'b0;
      current_word <= '0;
    end else begin
      if (read_now) begin
        read_active <= !last_now;
        current_word <= word_now + 9'd1;
        if (last_now) begin
          current_page <= !current_page;
          flush_pending <= end_now;
        end
      end else if (flush_now) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_last_word <= page_last_word[current_page];
      current_last_count <= page_last_count[current_page];
      current_end <= page_end[current_page];
    end
    if (read_now && last_now) begin
      flush_slot <= current_page;
    end
  end

  // beat tags along the read
  always_comb begin
    tag_now.slot = flush_now ? flush_slot : current_page;
    tag_now.first = !flush_now && word_now == 9'd0;
    tag_now.last = flush_now || (last_now && !end_now);
    tag_now.last_level = !flush_now && last_now;
    tag_now.flush = flush_now;
    tag_now.count = (!flush_now && last_now) ? last_count_now : 3'd7;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid_a <= 1'b0;
      tag_valid_b <= 1'b0;
      tag_valid_c <= 1'b0;
    end else begin
      tag_valid_a <= read_now || flush_now;
      tag_valid_b <= tag_valid_a;
      tag_valid_c <= tag_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    tag_a <= tag_now;
    tag_b <= tag_a;
    tag_c <= tag_b;
  end

  // clamp, null mask and prefix count
  assign max_def_c = ctx_cfg[tag_c.slot].max_def;
  assign depth_c = ctx_cfg[tag_c.slot].depth > 3'd4 ? 3'd4 : ctx_cfg[tag_c.slot].depth;

  always_comb begin
    logic [3:0] rep_raw;
    logic [3:0] def_raw;
    logic       rep_high;
    logic       def_high;
    logic [3:0] running;
    decoded.slot = tag_c.slot;
    decoded.first = tag_c.first;
    decoded.last = tag_c.last;
    decoded.last_level = tag_c.last_level;
    decoded.flush = tag_c.flush;
    decoded.range = 1'b0;
    running = '0;
    for (int k = 0; k < 8; k++) begin
      rep_raw = read_data[8*k+4 +: 4];
      def_raw = read_data[8*k +: 4];
      rep_high = rep_raw > {1'b0, depth_c};
      def_high = def_raw > max_def_c;
      decoded.slot_valid[k] = !tag_c.flush && k[2:0] <= tag_c.count;
      decoded.present[k] = decoded.slot_valid[k] && def_raw >= max_def_c;
      decoded.rep[k] = !decoded.slot_valid[k] ? 4'd0 : rep_high ? {1'b0, depth_c} : rep_raw;
      decoded.def[k] = !decoded.slot_valid[k] ? 4'd0 : def_high ? max_def_c : def_raw;
      decoded.range = decoded.range || (decoded.slot_valid[k] && (rep_high || def_high));
      decoded.prefix[k] = running[2:0];
      running = running + {3'd0, decoded.present[k]};
    end
    decoded.total = running;
  end

  // beat queue
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      used <= '0;
    end else begin
      if (tag_valid_c) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      queued <= queued + {2'd0, tag_valid_c} - {2'd0, pop};
      used <= used + {2'd0, read_now || flush_now} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (tag_valid_c && write_pointer == 3'(i)) begin
        queue[i] <= decoded;
      end
    end
  end

  // the pointer never passes DEPTH - 1, so an and-or select leaves no undefined arm
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 3'(i)) begin
        head = head | queue[i];
      end
    end
  end

  assign head_valid = queued != 3'd0;
  assign head_loaded = loaded[head.slot];
  assign head_slot = head.slot;
  assign head_first = head.first;
  assign head_last = head.last;
  assign head_last_level = head.last_level;
  assign head_flush = head.flush;
  assign head_range = head.range;
  assign head_slot_valid = head.slot_valid;
  assign head_present = head.present;
  assign head_rep = head.rep;
  assign head_def = head.def;
  assign head_prefix = head.prefix;
  assign head_total = head.total;

  assign busy = (|slot_busy) || read_active || flush_pending || used != 3'd0;

endmodule
