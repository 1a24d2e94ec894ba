module npe_value_window (
  input  logic              clk,
  input  logic              reset,
  input  logic              ready_enable,
  input  logic              val_valid,
  input  logic [511:0]      val_data,
  input  logic [3:0]        val_count,
  input  logic              val_last,
  output logic              val_ready_q,
  input  logic              consume,
  input  logic [4:0]        consume_count,
  input  logic              room_after,
  input  logic              page_done,
  output logic [4:0]        occupancy,
  output logic              ended,
  output logic              draining,
  output logic [3:0]        head,
  output logic [15:0][63:0] entries,
  output logic              err_overrun,
  output logic              busy
);

  import npe_pkg::*;

  logic             accept;
  logic [3:0]       accept_count;
  logic             input_valid;
  logic [7:0][63:0] input_data;
  logic [3:0]       input_count;
  logic             input_last;
  logic             spare_valid;
  logic [7:0][63:0] spare_data;
  logic [3:0]       spare_count;
  logic             spare_last;
  logic             room;
  logic             move;
  logic             take;
  logic             write_entries;
  logic             front_free;
  logic [3:0]       tail;
  logic [4:0]       leftover;
  logic [4:0]       occupancy_next;
  logic             ended_next;
  logic             draining_next;
  logic             input_valid_next;
  logic             spare_valid_next;
  logic             overrun_seen;
  logic             drop_values;
  logic             page_dropped;

  // input register and spare, counts above eight act as eight
  assign accept = val_valid && val_ready_q;
  assign accept_count = val_count[3] ? 4'd8 : val_count;

  // the front beat moves in once at most eight values stay after this cycle's consumption,
  // and only while its page is open; while draining, beats of a finished page are dropped.
  // val_ready cannot wait for this late decision, so the spare takes a beat that arrives
  // while the front one waits.
  assign room = occupancy <= 5'd8 || room_after;
  assign move = input_valid && (draining || (room && !ended));
  assign take = move && !draining && !page_done;
  assign write_entries = move && !draining;
  assign front_free = !input_valid || move;
  assign input_valid_next = !front_free || spare_valid || accept;
  assign spare_valid_next = !front_free && (spare_valid || accept);

  // The beat registers load whenever val_ready_q is set, beat or not, to keep val_valid off about a thousand
  // enables. Their contents are only read while input_valid or spare_valid is set, and val_ready_q is only set while
  // the spare is empty.
  always_ff @(posedge clk) begin
    if (front_free && spare_valid) begin
      input_data <= spare_data;
      input_count <= spare_count;
      input_last <= spare_last;
    end else if (front_free && val_ready_q) begin
      input_data <= val_data;
      input_count <= accept_count;
      input_last <= val_last;
    end
    if (val_ready_q) begin
      spare_data <= val_data;
      spare_count <= accept_count;
      spare_last <= val_last;
    end
  end

  // occupancy and page state
  assign leftover = occupancy - consume_count;

  always_comb begin
    if (page_done) begin
      occupancy_next = '0;
      ended_next = 1'b0;
      draining_next = !ended && !(move && input_last);
    end else begin
      occupancy_next = occupancy - (consume ? consume_count : 5'd0) + (take ? {1'b0, input_count} : 5'd0);
      ended_next = ended || (take && input_last);
      draining_next = draining && !(move && input_last);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      spare_valid <= 1'b0;
      val_ready_q <= 1'b0;
      occupancy <= '0;
      ended <= 1'b0;
      draining <= 1'b0;
      head <= '0;
      tail <= '0;
    end else begin
      input_valid <= input_valid_next;
      spare_valid <= spare_valid_next;
      val_ready_q <= ready_enable && !spare_valid_next;
      occupancy <= occupancy_next;
      ended <= ended_next;
      draining <= draining_next;
      if (page_done) begin
        head <= tail;
      end else begin
        if (consume) begin
          head <= head + consume_count[3:0];
        end
        if (take) begin
          tail <= tail + input_count;
        end
      end
    end
  end

  // write rotation from the tail; the entries it reaches are free once this cycle's
  // consumption is read out at the same edge
  always_ff @(posedge clk) begin
    logic [3:0] position;
    for (int e = 0; e < 16; e++) begin
      position = 4'(e) - tail;
      if (write_entries && position < input_count) begin
        entries[e] <= input_data[position[2:0]];
      end
    end
  end

  // overrun, one pulse for the page
  assign page_dropped = leftover != 5'd0 || (move && !ended && input_count != 4'd0);
  assign drop_values = draining && move && input_count != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      overrun_seen <= 1'b0;
      err_overrun <= 1'b0;
    end else begin
      if (page_done) begin
        err_overrun <= page_dropped;
        overrun_seen <= page_dropped;
      end else begin
        err_overrun <= drop_values && !overrun_seen;
        overrun_seen <= overrun_seen || drop_values;
      end
    end
  end

  assign busy = input_valid || occupancy != 5'd0 || ended || draining;

endmodule
