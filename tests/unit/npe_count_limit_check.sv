module npe_count_limit_check
  import npe_pkg::*;
(
  input logic         clk,
  input logic         reset,
  input row_beat_t    rows,
  input logic         push,
  input logic [255:0] push_data,
  input logic [4:0]   push_count,
  input logic         set
);

  // Edges are numbered on the core clock. A row result is taken at the edge that loads it into the carry stage's
  // output register. Only a set at or after that edge counts for it, because the beat that closes the row must set
  // the flag again. The set is the input of ERRORS[5], so a set taken at edge n reads 1 from edge n on.
  longint edge_number = 0;
  bit     set_before = 1'b0;
  longint taken[$];
  longint first_set[$];
  int     results = 0;
  int     failures = 0;
  longint margin;
  longint margin_min = 0;
  longint margin_max = 0;

  always @(posedge clk) begin
    edge_number++;

    // results in flight are dropped with the pipeline
    if (reset) begin
      taken.delete();
      first_set.delete();
      set_before = 1'b0;
    end else begin
      if (set) begin
        foreach (first_set[i])
          if (first_set[i] < 0)
            first_set[i] = edge_number;
      end

      // words written into the result FIFO
      if (push) begin
        for (int k = 0; k < 16; k++) begin
          if (k < int'(push_count) && push_data[16*k +: 16] == COUNT_MAX) begin
            if (taken.size() == 0) begin
              $display("COUNT LIMIT CHECK ERROR: a result of 0xFFFE from no row entered the result FIFO at edge %0d",
                       edge_number);
              failures++;
              continue;
            end
            margin = edge_number - first_set[0];
            if (first_set[0] < 0) begin
              $display("COUNT LIMIT CHECK ERROR: result taken at edge %0d written at edge %0d with no set since",
                       taken[0], edge_number);
              failures++;
            end else begin
              $display("count limit check: result taken at edge %0d, set at edge %0d, written at edge %0d", taken[0],
                       first_set[0], edge_number);
              margin_min = results == 0 || margin < margin_min ? margin : margin_min;
              margin_max = results == 0 || margin > margin_max ? margin : margin_max;
              results++;
            end
            void'(taken.pop_front());
            void'(first_set.pop_front());
          end
        end
      end

      // row results at the limit leaving the reducer
      if (rows.valid) begin
        for (int i = 0; i < 8; i++) begin
          if (rows.row_valid[i] && rows.row_result[i] == COUNT_MAX) begin
            taken.push_back(edge_number - 1);
            first_set.push_back(set_before ? edge_number - 1 : set ? edge_number : -1);
          end
        end
      end
      set_before = set;
    end
  end

  final begin
    $display("count limit check: %0d results of 0xFFFE written, %0d to %0d edges after their sets", results,
             margin_min, margin_max);
    if (taken.size() != 0) begin
      $display("COUNT LIMIT CHECK ERROR: %0d results of 0xFFFE never entered the result FIFO", taken.size());
      failures++;
    end
    if (results == 0) begin
      $display("COUNT LIMIT CHECK ERROR: no result of 0xFFFE entered the result FIFO, so nothing was checked");
      failures++;
    end
    if (failures == 0)
      $display("COUNT LIMIT CHECK PASS");
    else
      $display("COUNT LIMIT CHECK FAIL: %0d errors", failures);
  end

endmodule

bind tulle_npe npe_count_limit_check u_count_limit_check (
  .clk        (clk_core),
  .reset      (core_reset),
  .rows       (rows),
  .push       (u_result_path.push),
  .push_data  (u_result_path.push_data),
  .push_count (u_result_path.push_count),
  .set        (u_control.u_config_regs.err_count_limit)
);
