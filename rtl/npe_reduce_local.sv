module npe_reduce_local (
  input  logic                     clk,
  input  logic                     reset,
  input  npe_pkg::beat_ctl_t       beat_in,
  input  logic [7:0]               match_in,
  input  npe_pkg::page_ctx_t [1:0] page_ctx,
  output logic                     ahead_valid,
  output logic [2:0]               ahead_column,
  output logic                     beat_valid,
  output logic                     beat_page,
  output logic                     beat_last,
  output logic [2:0]               beat_column,
  output logic [2:0]               depth,
  output logic                     op_count,
  output logic [4:1]               op_all,
  output logic [4:1]               closes,
  output logic [4:1]               partial,
  output logic [3:0]               partial_count,
  output logic [4:1]               fresh_null,
  output logic [4:1]               fresh_frozen,
  output logic [4:1]               fresh_value,
  output logic [3:0]               fresh_count,
  output logic [7:0]               carried_row,
  output logic                     row_was_open,
  output logic [7:0]               row_valid,
  output logic [7:0]               row_null,
  output logic [7:0][3:0]          row_value,
  output logic                     busy
);

  import npe_pkg::*;

  // Gap g lies just before slot g, and gap 8 follows slot 7. A list opened at slot s and closed at slot j owns
  // gaps s+1 to j, so a child that closes at slot j counts in gap j and the leaf of slot j in gap j+1.

  typedef struct packed {
    logic       page;
    logic       last;
    logic [2:0] column;
    logic [2:0] depth;
    logic       op_count;
    logic [4:1] op_all;
    logic       row_was_open;
  } beat_info_t;

  typedef struct packed {
    logic [7:0] local_close;
    logic [7:0] close_null;
    logic [7:0] close_frozen;
    logic [7:0] close_value;
    logic       partial;
    logic       fresh_null;
    logic       fresh_frozen;
    logic       fresh_value;
  } depth_view_t;

  function automatic logic [8:0] owned_gaps(input logic [7:0] boundary, input int close);
    logic [8:0] gaps;
    for (int g = 0; g <= 8; g++) begin
      gaps[g] = (g <= close);
      for (int k = 0; k < 8; k++) begin
        if (k >= g && k < close && boundary[k])
          gaps[g] = 1'b0;
      end
    end
    return gaps;
  endfunction

  function automatic logic [8:0] carried_gaps(input logic [7:0] boundary);
    logic [8:0] gaps;
    for (int g = 0; g <= 8; g++) begin
      gaps[g] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (k < g && boundary[k])
          gaps[g] = 1'b0;
      end
    end
    return gaps;
  endfunction

  function automatic logic [7:0] opener(input logic [7:0] boundary, input int close);
    logic [7:0] slots;
    for (int s = 0; s < 8; s++) begin
      slots[s] = boundary[s] && s < close;
      for (int k = 0; k < 8; k++) begin
        if (k > s && k < close && boundary[k])
          slots[s] = 1'b0;
      end
    end
    return slots;
  endfunction

  function automatic logic combine(input logic [8:0] gaps, input logic [8:0] hit_true, input logic [8:0] hit_false,
                                   input logic all);
    return all ? ~|(gaps & hit_false) : |(gaps & hit_true);
  endfunction

  function automatic logic [3:0] ones(input logic [8:0] bits);
    logic [3:0] total;
    total = '0;
    for (int g = 0; g <= 8; g++)
      total = total + {3'd0, bits[g]};
    return total;
  endfunction

  function automatic depth_view_t view_depth(input logic [7:0] boundary, input logic [7:0] open_null,
                                             input logic [7:0] open_frozen, input logic [8:0] hit_true,
                                             input logic [8:0] hit_false, input logic all);
    depth_view_t view;
    logic [7:0] first;
    logic [8:0] gaps;
    logic frozen;
    for (int j = 0; j < 8; j++) begin
      first = opener(boundary, j);
      gaps = owned_gaps(boundary, j);
      frozen = |(first & open_frozen);
      view.local_close[j] = boundary[j] && |first;
      view.close_null[j] = |(first & open_null);
      view.close_frozen[j] = frozen;
      view.close_value[j] = frozen ? all : combine(gaps, hit_true, hit_false, all);
    end
    first = opener(boundary, 8);
    gaps = owned_gaps(boundary, 8);
    frozen = |(first & open_frozen);
    view.fresh_null = |(first & open_null);
    view.fresh_frozen = frozen;
    view.fresh_value = frozen ? all : combine(gaps, hit_true, hit_false, all);
    view.partial = combine(carried_gaps(boundary), hit_true, hit_false, all);
    return view;
  endfunction

  // closed lists of one depth as true and false hits of the depth above
  function automatic logic [17:0] child_hits(input depth_view_t view);
    logic [8:0] hit_true;
    logic [8:0] hit_false;
    logic [7:0] value;
    value = ~view.close_null & view.close_value;
    hit_true = {1'b0, view.local_close & value};
    hit_false = {1'b0, view.local_close & ~value};
    return {hit_true, hit_false};
  endfunction

  // arriving beat
  // The page context is read only here, so its slot may be reused once the page's last beat has arrived.
  page_ctx_t arriving;
  logic nested;
  logic open_now;
  logic [7:0] row_open;
  logic [7:0] slot_live;
  logic [7:0][3:0] rep_taken;
  logic [4:1][7:0] boundary;
  logic [4:1][7:0] open_null;
  logic [4:1][7:0] open_frozen;

  assign arriving = page_ctx[beat_in.page];
  assign nested = arriving.cfg.depth != 3'd0;
  assign open_now = row_open[arriving.column];
  assign slot_live = beat_in.slot_valid & {8{beat_in.valid & ~beat_in.flush}};

  // a column's row opens with its first level and closes with the flush beat
  always_ff @(posedge clk) begin
    if (reset)
      row_open <= '0;
    else if (beat_in.valid && nested) begin
      if (beat_in.flush)
        row_open[arriving.column] <= 1'b0;
      else if (|slot_live)
        row_open[arriving.column] <= 1'b1;
    end
  end

  always_comb begin
    logic seen;
    logic blocked;
    logic short_present;
    logic short_element;

    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      rep_taken[i] = beat_in.rep[i];
      if (slot_live[i] && !seen && !open_now)
        rep_taken[i] = 4'd0;
      seen = seen | slot_live[i];
    end

    for (int d = 1; d <= 4; d++) begin
      for (int i = 0; i < 8; i++)
        boundary[d][i] = slot_live[i] && d <= int'(arriving.cfg.depth) && int'(rep_taken[i]) < d;
      if (beat_in.valid && beat_in.flush && d <= int'(arriving.cfg.depth))
        boundary[d][0] = 1'b1;
    end

    for (int i = 0; i < 8; i++) begin
      blocked = 1'b0;
      for (int d = 1; d <= 4; d++) begin
        short_present = beat_in.def[i] < arriving.cfg.present[d-1];
        short_element = beat_in.def[i] < arriving.cfg.element[d-1];
        open_null[d][i] = short_present | blocked;
        open_frozen[d][i] = short_present | short_element | blocked;
        if (int'(rep_taken[i]) < d)
          blocked = blocked | short_present | short_element;
      end
    end
  end

  // stage 1 registers
  logic prepare_valid;
  beat_info_t prepare_info;
  logic [4:1][7:0] prepare_boundary;
  logic [4:1][7:0] prepare_open_null;
  logic [4:1][7:0] prepare_open_frozen;
  logic [7:0] prepare_live;
  logic [7:0] prepare_present;
  logic [7:0] prepare_leaf;

  always_ff @(posedge clk) begin
    if (reset)
      prepare_valid <= 1'b0;
    else
      prepare_valid <= beat_in.valid;
  end

  always_ff @(posedge clk) begin
    prepare_info.page <= beat_in.page;
    prepare_info.last <= beat_in.last;
    prepare_info.column <= arriving.column;
    prepare_info.depth <= arriving.cfg.depth;
    prepare_info.op_count <= arriving.cfg.op_count;
    prepare_info.op_all <= arriving.cfg.op_all;
    prepare_info.row_was_open <= open_now && nested;
    prepare_boundary <= boundary;
    prepare_open_null <= open_null;
    prepare_open_frozen <= open_frozen;
    prepare_live <= slot_live;
    prepare_present <= beat_in.slot_present;
    prepare_leaf <= slot_live & beat_in.slot_present & match_in;
  end

  // depths 4 and 3
  logic [8:0] leaf_true;
  logic [8:0] leaf_false;
  depth_view_t view4;
  depth_view_t view3;
  logic [8:0] hit3_true;
  logic [8:0] hit3_false;
  logic [8:0] hit2_true;
  logic [8:0] hit2_false;

  assign leaf_true = {prepare_leaf, 1'b0};
  assign leaf_false = {prepare_live & ~prepare_leaf, 1'b0};

  always_comb begin
    view4 = view_depth(prepare_boundary[4], prepare_open_null[4], prepare_open_frozen[4], leaf_true, leaf_false,
                       prepare_info.op_all[4]);
    if (prepare_info.depth == 3'd3)
      {hit3_true, hit3_false} = {leaf_true, leaf_false};
    else
      {hit3_true, hit3_false} = child_hits(view4);
    view3 = view_depth(prepare_boundary[3], prepare_open_null[3], prepare_open_frozen[3], hit3_true, hit3_false,
                       prepare_info.op_all[3]);
    if (prepare_info.depth == 3'd2)
      {hit2_true, hit2_false} = {leaf_true, leaf_false};
    else
      {hit2_true, hit2_false} = child_hits(view3);
  end

  // stage 2 registers
  logic upper_valid;
  beat_info_t upper_info;
  logic [2:1][7:0] upper_boundary;
  logic [2:1][7:0] upper_open_null;
  logic [2:1][7:0] upper_open_frozen;
  logic [7:0] upper_live;
  logic [7:0] upper_present;
  logic [7:0] upper_leaf;
  logic [8:0] upper_hit_true;
  logic [8:0] upper_hit_false;
  logic [4:3] upper_closes;
  logic [4:3] upper_partial;
  logic [4:3] upper_fresh_null;
  logic [4:3] upper_fresh_frozen;
  logic [4:3] upper_fresh_value;

  always_ff @(posedge clk) begin
    if (reset)
      upper_valid <= 1'b0;
    else
      upper_valid <= prepare_valid;
  end

  always_ff @(posedge clk) begin
    upper_info <= prepare_info;
    upper_boundary <= prepare_boundary[2:1];
    upper_open_null <= prepare_open_null[2:1];
    upper_open_frozen <= prepare_open_frozen[2:1];
    upper_live <= prepare_live;
    upper_present <= prepare_present;
    upper_leaf <= prepare_leaf;
    upper_hit_true <= hit2_true;
    upper_hit_false <= hit2_false;
    upper_closes <= {|prepare_boundary[4], |prepare_boundary[3]};
    upper_partial <= {view4.partial, view3.partial};
    upper_fresh_null <= {view4.fresh_null, view3.fresh_null};
    upper_fresh_frozen <= {view4.fresh_frozen, view3.fresh_frozen};
    upper_fresh_value <= {view4.fresh_value, view3.fresh_value};
  end

  // depths 2 and 1, counts and rows
  depth_view_t view2;
  depth_view_t view1;
  logic [8:0] upper_leaf_true;
  logic [8:0] upper_leaf_false;
  logic [8:0] hit1_true;
  logic [8:0] hit1_false;
  logic [7:0] first_row;
  logic [7:0] next_row_valid;
  logic [7:0] next_row_null;
  logic [7:0][3:0] next_row_value;
  logic [3:0] next_partial_count;
  logic [3:0] next_fresh_count;

  assign upper_leaf_true = {upper_leaf, 1'b0};
  assign upper_leaf_false = {upper_live & ~upper_leaf, 1'b0};

  always_comb begin
    view2 = view_depth(upper_boundary[2], upper_open_null[2], upper_open_frozen[2], upper_hit_true, upper_hit_false,
                       upper_info.op_all[2]);
    if (upper_info.depth == 3'd1)
      {hit1_true, hit1_false} = {upper_leaf_true, upper_leaf_false};
    else
      {hit1_true, hit1_false} = child_hits(view2);
    view1 = view_depth(upper_boundary[1], upper_open_null[1], upper_open_frozen[1], hit1_true, hit1_false,
                       upper_info.op_all[1]);

    for (int i = 0; i < 8; i++) begin
      first_row[i] = upper_boundary[1][i] && !(|(upper_boundary[1] & ((8'd1 << i) - 8'd1)));
      if (upper_info.depth == 3'd0) begin
        next_row_valid[i] = upper_live[i];
        next_row_null[i] = !upper_present[i];
        next_row_value[i] = {3'd0, upper_leaf[i]};
      end else begin
        next_row_valid[i] = view1.local_close[i];
        next_row_null[i] = view1.close_null[i];
        if (!upper_info.op_count)
          next_row_value[i] = {3'd0, view1.close_value[i]};
        else if (view1.close_frozen[i])
          next_row_value[i] = 4'd0;
        else
          next_row_value[i] = ones(owned_gaps(upper_boundary[1], i) & hit1_true);
      end
    end

    next_partial_count = ones(carried_gaps(upper_boundary[1]) & hit1_true);
    next_fresh_count = view1.fresh_frozen ? 4'd0 : ones(owned_gaps(upper_boundary[1], 8) & hit1_true);
  end

  // summary registers for the carry stage
  beat_info_t summary_info;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= upper_valid;
  end

  always_ff @(posedge clk) begin
    summary_info <= upper_info;
    closes <= {upper_closes, |upper_boundary[2], |upper_boundary[1]};
    partial <= {upper_partial, view2.partial, view1.partial};
    partial_count <= next_partial_count;
    fresh_null <= {upper_fresh_null, view2.fresh_null, view1.fresh_null};
    fresh_frozen <= {upper_fresh_frozen, view2.fresh_frozen, view1.fresh_frozen};
    fresh_value <= {upper_fresh_value, view2.fresh_value, view1.fresh_value};
    fresh_count <= next_fresh_count;
    carried_row <= first_row & {8{upper_info.row_was_open}};
    row_valid <= next_row_valid;
    row_null <= next_row_null;
    row_value <= next_row_value;
  end

  assign beat_page = summary_info.page;
  assign beat_last = summary_info.last;
  assign beat_column = summary_info.column;
  assign depth = summary_info.depth;
  assign op_count = summary_info.op_count;
  assign op_all = summary_info.op_all;
  assign row_was_open = summary_info.row_was_open;

  // column of the beat that reaches the carry stage next
  assign ahead_valid = upper_valid;
  assign ahead_column = upper_info.column;

  assign busy = prepare_valid | upper_valid | beat_valid;

endmodule
