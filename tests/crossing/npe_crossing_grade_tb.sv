`timescale 1ns/1ps

module npe_crossing_grade_tb;

  import npe_model_pkg::*;

  localparam int FABRIC_PERIOD_PS = 2500;
  localparam int DRIVE_PS = 100;
  localparam int PHASE_STEPS = 16;
  localparam int SPAN_CYCLES = 8;
  localparam int NARROWEST_PS = 4;
  localparam int WAIT_LIMIT = 400;
  localparam int POLL_LIMIT = 16;
  localparam int ERROR_LIMIT = 20;
  // Pulses are shorter than a core period, near one fabric period, and longer than the 7.5 ns in which the fabric
  // drops a toggle. Their remainders modulo 0.833 ns (0.5, 0.634 and 0.206 ns) keep the phase ranges wide.
  localparam int WIDTH_COUNT = 3;
  localparam int WIDTHS_PS [WIDTH_COUNT] = '{500, 2300, 15200};
  localparam bit [15:0] ADDR_TARGET = ADDR_LEVELS + 16'h60;
  localparam bit [15:0] ADDR_WITNESS = ADDR_LEVELS + 16'h20;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int CUT = 2;
  localparam int HUNG = 3;

  function automatic real ns(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // clocks and resets
  int core_period_ps = 833;
  int hclk_stretch_ps = 0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    forever begin
      #(ns(core_period_ps / 2));
      clk = 1'b1;
      #(ns(core_period_ps - core_period_ps / 2));
      clk = 1'b0;
    end
  end

  // the low half takes the stretch that moves the next rising edge to the requested phase
  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #(ns(FABRIC_PERIOD_PS / 2));
      hclk = 1'b0;
      #(ns(FABRIC_PERIOD_PS - FABRIC_PERIOD_PS / 2 + hclk_stretch_ps));
      hclk_stretch_ps = 0;
    end
  end

  // design ports; the streams stay idle
  logic         lvl_ready;
  logic         val_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic [3:0]   res_count;
  logic [2:0]   res_column;
  logic         res_last;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  tulle_npe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .lvl_valid     (1'b0),
    .lvl_ready     (lvl_ready),
    .lvl_data      (64'd0),
    .lvl_column    (3'd0),
    .lvl_count     (3'd0),
    .lvl_last      (1'b0),
    .lvl_end       (1'b0),
    .val_valid     (1'b0),
    .val_ready     (val_ready),
    .val_data      (512'd0),
    .val_count     (4'd0),
    .val_last      (1'b0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .res_count     (res_count),
    .res_column    (res_column),
    .res_last      (res_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // errors
  int failures = 0;
  int part_failures [2] = '{0, 0};
  int part = 0;
  string trial_name = "start";

  task automatic report_and_finish();
    summary();
    $display("CROSSING GRADE FAIL");
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    part_failures[part]++;
    $display("CROSSING GRADE ERROR at %0.3f ns in %s: %s", $realtime, trial_name, message);
  endfunction

  always @(failures)
    if (failures >= ERROR_LIMIT)
      report_and_finish();

  // request synchronizer late
  int late_edges = 0;
  logic [15:0] request_history;

  always @(posedge clk or negedge dut.u_control.core_rst_n) begin
    if (!dut.u_control.core_rst_n)
      request_history <= '0;
    else
      request_history <= {request_history[14:0], dut.u_control.request};
  end

  // no access started twice
  // every start must take a launch that no earlier start took
  int launches = 0;
  int starts = 0;
  int last_started = 0;
  longint launch_ps = 0;
  longint acknowledge_ps = 0;

  always @(posedge hclk)
    if (dut.u_control.u_subordinate.launch) begin
      launches++;
      launch_ps = now_ps();
    end

  always @(posedge dut.clk_core)
    if (dut.u_control.u_config_regs.start && !dut.u_control.core_reset) begin
      starts++;
      if (last_started == launches)
        fail($sformatf("the core starts an access again, with no launch since launch %0d", launches));
      last_started = launches;
    end

  always @(dut.u_control.acknowledge)
    acknowledge_ps = now_ps();

  // stale toggles at the end of each clear
  // Samples are numbered by clk edge. At the edge where the core's stretch or the fabric's absence ends, the
  // second stage is still cleared, so the sample two edges back is the last one that only the clear keeps out.
  longint clk_edges = 0;
  longint last_high_sample = -1;
  logic core_reset_before = 1'b1;
  logic fabric_up_before = 1'b0;
  int width_index = 0;
  int core_margin [2][WIDTH_COUNT];
  int core_stale [2][WIDTH_COUNT];
  int core_guard_hits [2][WIDTH_COUNT];
  int fabric_margin [2][WIDTH_COUNT];
  int fabric_guard_hits [2][WIDTH_COUNT];
  int trials [2][2][WIDTH_COUNT];

  // outcomes
  int pending_before = 0;
  int pending_error = 0;
  int pending_answered = 0;
  int pending_cut = 0;
  longint first_okay_least_ps = 1_000_000;
  longint first_okay_most_ps = 0;
  int polls_most = 0;
  longint fabric_first_least_ps = 1_000_000;
  longint fabric_first_most_ps = 0;

  initial
    foreach (core_margin[p, w]) begin
      core_margin[p][w] = 1000;
      core_stale[p][w] = 0;
      core_guard_hits[p][w] = 0;
      fabric_margin[p][w] = 1000;
      fabric_guard_hits[p][w] = 0;
    end

  always @(negedge dut.u_control.core_rst_n)
    last_high_sample = -1;

  always @(posedge clk) begin
    longint guard_sample;
    int margin;
    clk_edges++;
    guard_sample = clk_edges - 2;
    if (dut.u_control.u_request_sync.stage1 === 1'b1)
      last_high_sample = clk_edges - 1;
    if (!dut.u_control.core_reset && core_reset_before && last_high_sample >= 0) begin
      margin = int'(guard_sample - last_high_sample);
      core_stale[part][width_index]++;
      if (margin < core_margin[part][width_index])
        core_margin[part][width_index] = margin;
      if (margin == 0)
        core_guard_hits[part][width_index]++;
    end
    if (dut.u_control.fabric_up_core && !fabric_up_before && !dut.u_control.core_reset && last_high_sample >= 0) begin
      margin = int'(guard_sample - last_high_sample);
      if (margin < fabric_margin[part][width_index])
        fabric_margin[part][width_index] = margin;
      if (margin == 0)
        fabric_guard_hits[part][width_index]++;
    end
    core_reset_before = dut.u_control.core_reset;
    fabric_up_before = dut.u_control.fabric_up_core;
  end

  longint last_clk_rise_ps = 0;

  always @(posedge clk)
    last_clk_rise_ps = now_ps();

  // AHB-Lite manager
  // a fabric reset resets the manager too, so the bus goes idle at once and the transfer in flight is given up
  int fabric_resets = 0;

  task automatic idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  always @(negedge hresetn) begin
    fabric_resets++;
    idle_bus();
  end

  // OKAY and ready while hresetn is low
  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      #0.001 if (!hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hreadyout %b and hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));

  task automatic address_phase(bit write, bit [15:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  // from the address phase, driven at the call, to the end of the data phase
  task automatic transfer_now(bit write, bit [15:0] address, bit [31:0] write_data, output bit [31:0] read_data,
                              output int outcome, output longint end_ps);
    int epoch;
    int waited;
    epoch = fabric_resets;
    read_data = '0;
    end_ps = 0;
    address_phase(write, address);
    do begin
      @(posedge hclk);
      if (fabric_resets != epoch) begin
        outcome = CUT;
        return;
      end
    end while (!ahb_hreadyout);
    #(ns(DRIVE_PS));
    if (fabric_resets != epoch) begin
      outcome = CUT;
      return;
    end
    idle_bus();
    ahb_hwdata = write_data;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (fabric_resets != epoch) begin
        outcome = CUT;
        return;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("hreadyout %b and hresp %b in a data phase", ahb_hreadyout, ahb_hresp));
      if (ahb_hreadyout) begin
        outcome = ahb_hresp ? ERROR : OKAY;
        read_data = ahb_hrdata;
        end_ps = now_ps();
        return;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("transfer to %03h never ends", address));
        outcome = HUNG;
        return;
      end
    end
  endtask

  task automatic transfer(bit write, bit [15:0] address, bit [31:0] write_data, output bit [31:0] read_data,
                          output int outcome);
    longint end_ps;
    @(posedge hclk);
    #(ns(DRIVE_PS));
    transfer_now(write, address, write_data, read_data, outcome, end_ps);
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data, string when);
    bit [31:0] unused;
    int outcome;
    transfer(1'b1, address, data, unused, outcome);
    if (outcome != OKAY)
      fail($sformatf("write of %08h to %03h %s ended with outcome %0d", data, address, when, outcome));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, string when);
    bit [31:0] data;
    int outcome;
    transfer(1'b0, address, 32'h0, data, outcome);
    if (outcome != OKAY)
      fail($sformatf("read of %03h %s ended with outcome %0d", address, when, outcome));
    else if (data !== expected)
      fail($sformatf("%03h reads %08h %s, expected %08h", address, data, when, expected));
  endtask

  // clock phase
  // The phase is the time from a clk rise to the next hclk rise. The task returns at an hclk rise of that phase.
  task automatic set_phase(int phase_ps, output longint edge_ps);
    longint since_clk;
    int natural;
    @(posedge hclk);
    since_clk = now_ps() - last_clk_rise_ps;
    natural = int'((since_clk + FABRIC_PERIOD_PS) % core_period_ps);
    hclk_stretch_ps = ((phase_ps - natural) % core_period_ps + core_period_ps) % core_period_ps;
    @(posedge hclk);
    edge_ps = now_ps();
    if (edge_ps - last_clk_rise_ps != phase_ps)
      fail($sformatf("hclk rose %0d ps after clk, expected %0d ps", edge_ps - last_clk_rise_ps, phase_ps));
  endtask

  // Reset moments, as offsets from the hclk rise of the set phase. The design sees only the order of the reset
  // edges among the rising clock edges, so the leading edge is placed in the middle of every interval between the
  // times at which it or the trailing edge meets a clk or hclk rise. Intervals under 4 ps are left out, because the
  // same order is run at the neighbouring phases, where the interval is wide.
  function automatic void pulse_offsets(int phase_ps, int width_ps, ref int offsets[$]);
    int points[$];
    int span_ps;
    int first_clk_ps;
    span_ps = SPAN_CYCLES * FABRIC_PERIOD_PS;
    first_clk_ps = (core_period_ps - phase_ps) % core_period_ps;
    points.push_back(DRIVE_PS);
    points.push_back(span_ps);
    for (int edge_ps = first_clk_ps; edge_ps < span_ps + width_ps; edge_ps += core_period_ps) begin
      points.push_back(edge_ps);
      points.push_back(edge_ps - width_ps);
    end
    for (int edge_ps = 0; edge_ps < span_ps + width_ps; edge_ps += FABRIC_PERIOD_PS) begin
      points.push_back(edge_ps);
      points.push_back(edge_ps - width_ps);
    end
    points.sort();
    offsets.delete();
    for (int i = 0; i + 1 < points.size(); i++)
      if (points[i] >= DRIVE_PS && points[i + 1] <= span_ps && points[i + 1] - points[i] >= NARROWEST_PS)
        offsets.push_back((points[i] + points[i + 1]) / 2);
  endfunction

  // one trial
  // The pending access is driven at the phased hclk rise and the reset pulse starts offset_ps after that rise.
  // With polarity 0 the pending access turns the request toggle from 0 to 1, with polarity 1 from 1 to 0.
  int trial_count = 0;

  task automatic trial(bit fabric, bit pending_write, int phase_ps, int width_ps, int offset_ps, bit polarity);
    bit [31:0] original;
    bit [31:0] pending_value;
    bit [31:0] witness;
    bit [31:0] next_value;
    bit [31:0] data;
    bit [31:0] pending_data;
    bit [31:0] first_data;
    int pending_outcome;
    int first_outcome;
    int outcome;
    longint pending_end_ps;
    longint first_end_ps;
    longint end_ps;
    longint edge_ps;
    longint fall_ps;
    longint rise_ps;
    longint pending_launch_ps;
    longint answer_ps;
    bit pending_done;
    bit [31:0] poll_value;
    int polls;

    trial_count++;
    trial_name = $sformatf("trial %0d (%s, %s reset, pending %s, phase %0d ps, pulse %0d ps at +%0d ps, toggle to %0d)",
                           trial_count, part == 0 ? "ports" : "late", fabric ? "fabric" : "core",
                           pending_write ? "write" : "read", phase_ps, width_ps, offset_ps, !polarity);
    trials[part][fabric][width_index]++;
    original = 32'hA500_0000 ^ 32'(trial_count);
    pending_value = original ^ 32'h0F0F_0F0F;
    witness = 32'h3C00_0000 ^ 32'(trial_count);
    next_value = 32'h5A00_0000 ^ 32'(trial_count);

    // preparation
    write_register(ADDR_TARGET, original, "in preparation");
    write_register(ADDR_WITNESS, witness, "in preparation");
    if (dut.u_control.u_subordinate.request != polarity)
      expect_register(ADDR_ID, ID_VALUE, "to turn the toggle");

    // pending access and reset pulse
    set_phase(phase_ps, edge_ps);
    #(ns(DRIVE_PS));
    pending_done = 1'b0;
    pending_launch_ps = 0;
    fork
      begin
        transfer_now(pending_write, ADDR_TARGET, pending_value, pending_data, pending_outcome, pending_end_ps);
        pending_done = 1'b1;
      end
    join_none
    #(ns(offset_ps - DRIVE_PS));
    fall_ps = now_ps();
    answer_ps = acknowledge_ps;
    if (launch_ps > edge_ps)
      pending_launch_ps = launch_ps;
    if (fabric)
      hresetn = 1'b0;
    else
      rst_n = 1'b0;
    #(ns(width_ps));
    rise_ps = now_ps();
    hresetn = 1'b1;
    rst_n = 1'b1;

    // first access after the reset ends
    if (fabric) begin
      transfer_now(!pending_write, ADDR_TARGET, next_value, first_data, first_outcome, first_end_ps);
      wait (pending_done);
    end else begin
      if (!pending_done) begin
        wait (pending_done);
        @(posedge hclk);
        #(ns(DRIVE_PS));
      end
      polls = 0;
      do begin
        poll_value = next_value ^ 32'(polls << 20);
        transfer_now(1'b1, ADDR_WITNESS, poll_value, data, outcome, end_ps);
        polls++;
        if (outcome == OKAY && end_ps <= rise_ps + 13 * core_period_ps)
          fail($sformatf("write ended OKAY %0d ps after rst_n rose, while the core is still in reset",
                         end_ps - rise_ps));
        if (outcome != OKAY && outcome != ERROR)
          fail($sformatf("write after the core reset ended with outcome %0d", outcome));
        if (outcome != OKAY) begin
          @(posedge hclk);
          #(ns(DRIVE_PS));
        end
      end while (outcome == ERROR && polls < POLL_LIMIT);
      if (outcome != OKAY)
        fail($sformatf("no write ended OKAY in %0d tries after the core reset", polls));
      if (end_ps - rise_ps < first_okay_least_ps)
        first_okay_least_ps = end_ps - rise_ps;
      if (end_ps - rise_ps > first_okay_most_ps)
        first_okay_most_ps = end_ps - rise_ps;
      if (polls > polls_most)
        polls_most = polls;
    end

    // the pending access
    if (pending_outcome == HUNG) begin
      fail("the pending access never ends");
    end else if (pending_outcome != CUT && pending_end_ps < fall_ps) begin
      pending_before++;
      if (pending_outcome != OKAY)
        fail($sformatf("the pending access ended before the reset with outcome %0d", pending_outcome));
      else if (!pending_write && pending_data !== original)
        fail($sformatf("the pending read returned %08h, expected %08h", pending_data, original));
    end else if (fabric) begin
      pending_cut++;
      if (pending_outcome != CUT)
        fail($sformatf("the pending access ended with outcome %0d through the fabric reset", pending_outcome));
    end else if (pending_outcome == OKAY) begin
      pending_answered++;
      if (pending_launch_ps == 0 || answer_ps <= pending_launch_ps)
        fail("the pending access ended OKAY after rst_n fell, but the core had not answered it before");
      else if (!pending_write && pending_data !== original)
        fail($sformatf("the pending read returned %08h, expected %08h", pending_data, original));
    end else if (pending_outcome != ERROR) begin
      fail($sformatf("the pending access ended with outcome %0d through the core reset", pending_outcome));
    end else begin
      pending_error++;
    end

    // registers after the reset
    if (fabric) begin
      if (first_outcome != OKAY)
        fail($sformatf("the transfer in the first cycle after hresetn rose ended with outcome %0d", first_outcome));
      else if (first_end_ps - rise_ps <= 5 * FABRIC_PERIOD_PS)
        fail($sformatf("the transfer in the first cycle after hresetn rose ended %0d ps after the rise, %s",
                       first_end_ps - rise_ps, "before the fabric side left reset"));
      if (first_end_ps - rise_ps < fabric_first_least_ps)
        fabric_first_least_ps = first_end_ps - rise_ps;
      if (first_end_ps - rise_ps > fabric_first_most_ps)
        fabric_first_most_ps = first_end_ps - rise_ps;
      if (pending_write) begin
        if (first_outcome == OKAY && pending_outcome == OKAY && first_data !== pending_value)
          fail($sformatf("target reads %08h after a finished write, expected %08h", first_data, pending_value));
        else if (first_outcome == OKAY && first_data !== original && first_data !== pending_value)
          fail($sformatf("target reads %08h after the fabric reset, expected %08h or %08h", first_data, original,
                         pending_value));
        write_register(ADDR_TARGET, next_value, "after the fabric reset");
      end
      expect_register(ADDR_TARGET, next_value, "after the fabric reset");
      repeat (20)
        @(posedge hclk);
      expect_register(ADDR_TARGET, next_value, "some cycles after the fabric reset");
      expect_register(ADDR_WITNESS, witness, "after the fabric reset");
    end else begin
      expect_register(ADDR_TARGET, 32'h0, "after the core reset");
      expect_register(ADDR_WITNESS, poll_value, "after the core reset");
      repeat (20)
        @(posedge hclk);
      expect_register(ADDR_TARGET, 32'h0, "some cycles after the core reset");
    end
  endtask

  // sweep
  // Phases are 52 ps apart from 26 ps. For one pulse width the order of the edges changes only at phase 0 and at
  // two phases set by the width modulo the core period, at least 167 ps apart for these widths, so every order is
  // run at three phases or more, with both toggle polarities.
  task automatic sweep(int widths);
    int phase_ps;
    int offsets[$];
    for (int step = 0; step < PHASE_STEPS; step++) begin
      phase_ps = (2 * step + 1) * core_period_ps / (2 * PHASE_STEPS);
      for (int w = 0; w < widths; w++) begin
        width_index = w;
        pulse_offsets(phase_ps, WIDTHS_PS[w], offsets);
        foreach (offsets[i])
          for (int fabric = 0; fabric < 2; fabric++)
            for (int pending_write = 0; pending_write < 2; pending_write++)
              trial(fabric, pending_write, phase_ps, WIDTHS_PS[w], offsets[i], step % 2);
      end
    end
  endtask

  function automatic string margin_text(int margin);
    return margin == 1000 ? "-" : $sformatf("%0d", margin);
  endfunction

  function automatic void summary();
    $display("crossing-grade: clk %0d ps, hclk %0d ps, %0d phases, %0d trials, %0d launches, %0d starts, %s",
             core_period_ps, FABRIC_PERIOD_PS, PHASE_STEPS, trial_count, launches, starts,
             $sformatf("%0d errors in the ports part and %0d in the late part", part_failures[0], part_failures[1]));
    $display("crossing-grade pending access: %0d ended before the pulse, %0d cut by hresetn, %0d ERROR and %s",
             pending_before, pending_cut, pending_error,
             $sformatf("%0d OKAY after rst_n fell, all answered by the core before it fell", pending_answered));
    $display("crossing-grade first access: OKAY %0d to %0d ps after rst_n rises, at most %0d tries; %s",
             first_okay_least_ps, first_okay_most_ps, polls_most,
             $sformatf("OKAY %0d to %0d ps after hresetn rises", fabric_first_least_ps, fabric_first_most_ps));
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < WIDTH_COUNT; w++)
        if (trials[p][0][w] + trials[p][1][w] > 0)
          $display("crossing-grade %s, %0d ps pulses: %0d core and %0d fabric trials, %0d with a stale toggle; %s",
                   p == 0 ? "ports" : $sformatf("late %0d", late_edges), WIDTHS_PS[w], trials[p][0][w],
                   trials[p][1][w], core_stale[p][w],
                   $sformatf("fewest edges from it to the guard %s (core) and %s (fabric), guard reached %0d times",
                             margin_text(core_margin[p][w]), margin_text(fabric_margin[p][w]),
                             core_guard_hits[p][w] + fabric_guard_hits[p][w]));
  endfunction

  // late toggle
  // The fabric drops a toggle at the third hclk rise after rst_n falls, at most 7.5 ns after it, and the core's
  // k-th sample comes more than w + (k - 1) T after the fall for a pulse of width w. The last sample that can hold
  // the toggle is therefore number ceil((7.5 ns - w) / T), 9 for 0.5 ns at 0.833 ns, while the clear holds back
  // samples up to number 13. A delay of 13 less that number brings a stale toggle to sample 13, where only the
  // clear keeps it out, and one edge more starts the access again.
  initial begin
    int late_override;
    late_edges = 13 - int'($ceil(real'(3 * FABRIC_PERIOD_PS - WIDTHS_PS[0]) / real'(core_period_ps)));
    if ($value$plusargs("late_edges=%d", late_override))
      late_edges = late_override;

    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(20.0);
    @(posedge hclk);
    #(ns(DRIVE_PS));
    hresetn = 1'b1;
    #0.4;
    rst_n = 1'b1;
    repeat (40)
      @(posedge clk);
    expect_register(ADDR_ID, ID_VALUE, "after reset");

    part = 0;
    sweep(WIDTH_COUNT);

    part = 1;
    @(posedge hclk);
    force dut.u_control.u_request_sync.stage1 = request_history[late_edges];
    sweep(1);

    summary();
    if (core_guard_hits[1][0] == 0)
      fail("no late trial brought a stale toggle to the last guarded sample, so the clear was not exercised");
    if (failures == 0)
      $display("CROSSING GRADE PASS");
    else
      $display("CROSSING GRADE FAIL");
    $finish;
  end

  initial begin
    #(200_000_000.0);
    fail("watchdog");
    report_and_finish();
  end

endmodule
