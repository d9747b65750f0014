// Substitution unit testbench

module subst_tb;
  import mmse_pkg::*;

  localparam int MAX_RUNS = 64;
  localparam int MAX_GROUPS = 137;
  localparam int PASS_CYCLES = 384 / LANES;
  localparam int RUN_TIMEOUT = 40000;
  localparam int PIPELINED = 0;
  localparam int ISOLATED = 1;
  localparam int RESET_RUN = 2;
  localparam int GAP_CYCLES = 16;
  localparam int PULSE_MARGIN = 4;
  localparam int QUIET_CYCLES = 40;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // Test data from generate.py
  logic [31:0]  runs [MAX_RUNS];
  logic [319:0] factors [MAX_GROUPS];
  logic [127:0] vectors [MAX_GROUPS * VECTORS];
  logic [127:0] expected_forward [MAX_GROUPS * VECTORS];
  logic [127:0] expected_back [MAX_GROUPS * VECTORS];
  logic [3:0]   expected_saturated [MAX_GROUPS];

  // Unit connections
  logic [3:0]   z_shift;
  logic [3:0]   x_shift;
  logic         forward_start;
  logic [7:0]   forward_start_group;
  logic [5:0]   forward_start_base;
  logic         forward_start_ready;
  logic         forward_load_request;
  logic [7:0]   forward_load_group;
  logic         forward_load_grant;
  logic         forward_load_valid;
  logic         forward_source_read;
  logic [5:0]   forward_source_address;
  logic [127:0] ring_data;
  logic         forward_write;
  logic [5:0]   forward_write_address;
  logic [127:0] forward_write_data;
  logic         forward_done;
  logic [7:0]   forward_done_group;
  logic         back_start;
  logic [7:0]   back_start_group;
  logic         back_start_ready;
  logic         back_load_request;
  logic [7:0]   back_load_group;
  logic         back_load_grant;
  logic         back_load_valid;
  logic         back_source_read;
  logic [5:0]   back_source_address;
  logic [127:0] back_source_data;
  logic         back_write;
  logic [5:0]   back_write_address;
  logic [127:0] back_write_data;
  logic         back_done;
  logic [7:0]   back_done_group;
  logic         forward_saturated;
  logic         back_saturated;
  logic [319:0] factor_word;

  mmse_forward_subst u_forward (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .shift                (z_shift),
    .start                (forward_start),
    .start_group          (forward_start_group),
    .start_source_base    (forward_start_base),
    .start_result_bank    (forward_start_group[0]),
    .start_ready          (forward_start_ready),
    .load_request         (forward_load_request),
    .load_group           (forward_load_group),
    .load_grant           (forward_load_grant),
    .load_valid           (forward_load_valid),
    .factor0              (factor_word[127:0]),
    .factor1              (factor_word[223:128]),
    .factor2              (factor_word[287:224]),
    .factor3              (factor_word[319:288]),
    .source_read          (forward_source_read),
    .source_read_address  (forward_source_address),
    .source_read_data     (ring_data),
    .result_write         (forward_write),
    .result_write_address (forward_write_address),
    .result_write_data    (forward_write_data),
    .done                 (forward_done),
    .done_group           (forward_done_group),
    .saturated            (forward_saturated)
  );

  mmse_pingpong u_forward_results (
    .clk           (clk),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .write         (forward_write),
    .write_address (forward_write_address),
    .write_data    (forward_write_data),
    .read          (back_source_read),
    .read_address  (back_source_address),
    .read_data     (back_source_data)
  );

  mmse_back_subst u_back (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .shift                (x_shift),
    .start                (back_start),
    .start_group          (back_start_group),
    .start_source_base    ({back_start_group[0], 5'd0}),
    .start_result_bank    (back_start_group[0]),
    .start_ready          (back_start_ready),
    .load_request         (back_load_request),
    .load_group           (back_load_group),
    .load_grant           (back_load_grant),
    .load_valid           (back_load_valid),
    .factor0              (factor_word[127:0]),
    .factor1              (factor_word[223:128]),
    .factor2              (factor_word[287:224]),
    .factor3              (factor_word[319:288]),
    .source_read          (back_source_read),
    .source_read_address  (back_source_address),
    .source_read_data     (back_source_data),
    .result_write         (back_write),
    .result_write_address (back_write_address),
    .result_write_data    (back_write_data),
    .done                 (back_done),
    .done_group           (back_done_group),
    .saturated            (back_saturated)
  );

  // Input ring: data the cycle after a read, noise otherwise
  logic [127:0] ring [64];

  always @(posedge clk) begin
    if (forward_source_read) begin
      ring_data <= ring[forward_source_address];
    end else begin
      ring_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Factor store: forward load first, occasional busy cycles in stall runs
  logic stall_run;
  logic store_busy;

  always @(posedge clk) begin
    store_busy <= stall_run && ($urandom % 3 == 0);
  end

  assign forward_load_grant = forward_load_request & ~store_busy;
  assign back_load_grant = back_load_request & ~store_busy & ~forward_load_request;

  always @(posedge clk) begin
    forward_load_valid <= forward_load_grant;
    back_load_valid <= back_load_grant;
    if (forward_load_grant) begin
      factor_word <= factors[forward_load_group];
    end else if (back_load_grant) begin
      factor_word <= factors[back_load_group];
    end else begin
      factor_word <= {10{$urandom}};
    end
  end

  // Pass issue, as a sequencer would: a forward pass may begin once the back pass
  // that reads the same bank has been taken into the lanes
  int run_first;
  int run_end;
  int forward_issued;
  int back_issued;
  int forward_finished;
  int back_finished;
  int back_taken;
  logic forward_hold;
  logic back_hold;
  logic running;
  logic isolated_run;
  logic results_off;
  int since_back_done;

  // In isolated runs a group starts only when the one before it has left back substitution some cycles ago
  assign back_taken = back_issued - (back_start_ready ? 0 : 1);
  assign forward_start = running && !forward_hold && forward_issued < run_end && forward_start_ready &&
                         (forward_issued - run_first < 2 || back_taken > forward_issued - 2) &&
                         (!isolated_run || (back_finished == forward_issued && since_back_done >= GAP_CYCLES));
  assign forward_start_group = 8'(forward_issued);
  assign forward_start_base = 6'((forward_issued * VECTORS) % 64);
  assign back_start = running && !back_hold && back_issued < forward_finished && back_start_ready;
  assign back_start_group = 8'(back_issued);

  always @(posedge clk) begin
    forward_hold <= stall_run && ($urandom % 8 != 0);
    back_hold <= stall_run && ($urandom % 8 != 0);
    if (forward_start) begin
      for (int n = 0; n < VECTORS; n++) begin
        ring[(forward_issued * VECTORS + n) % 64] = vectors[forward_issued * VECTORS + n];
      end
      forward_issued <= forward_issued + 1;
    end
    if (back_start) begin
      back_issued <= back_issued + 1;
    end
    since_back_done <= back_done ? 0 : since_back_done + 1;
  end

  // Result checks: each bank serves its passes in order, 24 writes each
  int cycle;
  int errors;
  int checked;
  int forward_count [2];
  int back_count [2];
  int forward_bank_pass [2];
  int back_bank_pass [2];
  logic [23:0] forward_seen [2];
  logic [23:0] back_seen [2];
  int forward_last_done;
  int back_last_done;
  int forward_interval_errors;
  int back_interval_errors;
  int intervals;

  // Check one result write: 0 good, 1 bad address, 2 wrong data
  function automatic int verdict(input logic [5:0] address, input logic [127:0] data, input int group,
                                 input logic [127:0] expected, input logic [23:0] seen);
    if (int'(address[4:0]) >= VECTORS || address[5] != group[0] || seen[address[4:0]]) begin
      return 1;
    end
    return (data === expected) ? 0 : 2;
  endfunction

  task automatic report(input string unit, input int code, input int group, input logic [5:0] address,
                        input logic [127:0] data, input logic [127:0] expected);
    if (code == 1) begin
      $display("ERROR %s: bad write address %0d for group %0d", unit, address, group);
    end else if (code == 2) begin
      $display("ERROR %s: group %0d vector %0d got %032x expected %032x", unit, group, address[4:0], data, expected);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    // Skip outputs in reset, the units clear them at its first edge
    if (forward_write && !reset && !results_off) begin
      int bank;
      int group;
      int code;
      logic [127:0] expected;
      bank = int'(forward_write_address[5]);
      group = forward_bank_pass[bank];
      expected = expected_forward[group * VECTORS + int'(forward_write_address[4:0])];
      code = verdict(forward_write_address, forward_write_data, group, expected, forward_seen[bank]);
      if (code != 0 && errors < 10) begin
        report("forward", code, group, forward_write_address, forward_write_data, expected);
      end
      errors = errors + int'(code != 0);
      checked = checked + int'(code == 0);
      forward_seen[bank][forward_write_address[4:0]] = 1'b1;
      forward_count[bank] = forward_count[bank] + 1;
      if (forward_count[bank] == VECTORS) begin
        if (!forward_done || forward_done_group != 8'(group)) begin
          $display("ERROR forward: done missing with the last write of group %0d", group);
          errors++;
        end
        forward_count[bank] = 0;
        forward_seen[bank] = '0;
        forward_bank_pass[bank] = group + 2;
      end
    end
    if (forward_done && !reset) begin
      if (forward_finished > run_first && !stall_run && !isolated_run && cycle - forward_last_done != PASS_CYCLES) begin
        $display("ERROR forward: group %0d done %0d cycles after the previous one", forward_done_group,
                 cycle - forward_last_done);
        forward_interval_errors++;
      end
      if (forward_finished > run_first && !stall_run && !isolated_run) begin
        intervals++;
      end
      forward_last_done <= cycle;
      forward_finished <= forward_finished + 1;
    end
    if (back_write && !reset && !results_off) begin
      int bank;
      int group;
      int code;
      logic [127:0] expected;
      bank = int'(back_write_address[5]);
      group = back_bank_pass[bank];
      expected = expected_back[group * VECTORS + int'(back_write_address[4:0])];
      code = verdict(back_write_address, back_write_data, group, expected, back_seen[bank]);
      if (code != 0 && errors < 10) begin
        report("back", code, group, back_write_address, back_write_data, expected);
      end
      errors = errors + int'(code != 0);
      checked = checked + int'(code == 0);
      back_seen[bank][back_write_address[4:0]] = 1'b1;
      back_count[bank] = back_count[bank] + 1;
      if (back_count[bank] == VECTORS) begin
        if (!back_done || back_done_group != 8'(group)) begin
          $display("ERROR back: done missing with the last write of group %0d", group);
          errors++;
        end
        back_count[bank] = 0;
        back_seen[bank] = '0;
        back_bank_pass[bank] = group + 2;
      end
    end
    if (back_done && !reset) begin
      if (back_finished > run_first && !stall_run && !isolated_run && cycle - back_last_done != PASS_CYCLES) begin
        $display("ERROR back: group %0d done %0d cycles after the previous one", back_done_group,
                 cycle - back_last_done);
        back_interval_errors++;
      end
      if (back_finished > run_first && !stall_run && !isolated_run) begin
        intervals++;
      end
      back_last_done <= cycle;
      back_finished <= back_finished + 1;
    end
  end

  // Saturation pulses: each pulse must fall in the window of a pass whose group clips in that unit, from the
  // pass's start to a few cycles after its done, and every such group must pulse in its window. In isolated
  // runs one window is open at a time, so the flag is checked group by group.
  int forward_open [MAX_GROUPS];
  int forward_close [MAX_GROUPS];
  int back_open [MAX_GROUPS];
  int back_close [MAX_GROUPS];
  bit forward_pulsed [MAX_GROUPS];
  bit back_pulsed [MAX_GROUPS];
  int saturation_errors;
  int pulses;
  int flagged_groups;
  bit watching;

  function automatic string unit_name(input int unit);
    if (unit == 0) begin
      return "forward";
    end
    return "back";
  endfunction

  function automatic bit in_window(input int group, input int open [MAX_GROUPS], input int close [MAX_GROUPS],
                                   input int now);
    return open[group] >= 0 && now >= open[group] && (close[group] < 0 || now <= close[group]);
  endfunction

  always @(posedge clk) begin
    if (watching && !reset) begin
      if (forward_start) begin
        forward_open[forward_issued] = cycle;
      end
      if (back_start) begin
        back_open[back_issued] = cycle;
      end
      if (forward_done) begin
        forward_close[int'(forward_done_group)] = cycle + PULSE_MARGIN;
      end
      if (back_done) begin
        back_close[int'(back_done_group)] = cycle + PULSE_MARGIN;
      end
      for (int unit = 0; unit < 2; unit++) begin
        logic pulse;
        bit supported;
        bit any;
        pulse = unit == 0 ? forward_saturated : back_saturated;
        supported = 1'b0;
        any = 1'b0;
        if (pulse) begin
          pulses++;
          for (int group = run_first; group < run_end; group++) begin
            if (unit == 0 ? in_window(group, forward_open, forward_close, cycle)
                          : in_window(group, back_open, back_close, cycle)) begin
              any = 1'b1;
              supported = supported | expected_saturated[group][unit];
              if (unit == 0) begin
                forward_pulsed[group] = 1'b1;
              end else begin
                back_pulsed[group] = 1'b1;
              end
            end
          end
          if (!supported) begin
            if (saturation_errors < 10) begin
              $display("ERROR %s: saturated pulse in cycle %0d, %s", unit_name(unit), cycle,
                       any ? "no group in its window clips" : "outside every pass");
            end
            saturation_errors++;
          end
        end
      end
      for (int group = run_first; group < run_end; group++) begin
        for (int unit = 0; unit < 2; unit++) begin
          int close;
          bit pulsed;
          close = unit == 0 ? forward_close[group] : back_close[group];
          pulsed = unit == 0 ? forward_pulsed[group] : back_pulsed[group];
          if (close == cycle) begin
            flagged_groups = flagged_groups + int'(expected_saturated[group][unit]);
            if (expected_saturated[group][unit] && !pulsed) begin
              if (saturation_errors < 10) begin
                $display("ERROR %s: group %0d clips but saturated stayed low in its pass", unit_name(unit), group);
              end
              saturation_errors++;
            end
          end
        end
      end
    end
  end

  // Reset: saturated must be low from the first edge that samples reset, and stay low while nothing runs
  logic reset_sampled;
  int quiet_left;

  always @(posedge clk) begin
    reset_sampled <= reset;
  end

  always @(negedge clk) begin
    if (reset_sampled && (forward_saturated || back_saturated)) begin
      $display("ERROR saturated high in reset in cycle %0d (forward %0d, back %0d)", cycle, forward_saturated,
               back_saturated);
      saturation_errors++;
    end else if (quiet_left > 0 && (forward_saturated || back_saturated)) begin
      $display("ERROR saturated high after reset in cycle %0d (forward %0d, back %0d)", cycle, forward_saturated,
               back_saturated);
      saturation_errors++;
    end
    if (quiet_left > 0 && !reset_sampled) begin
      quiet_left--;
    end
  end

  // Reset in mid-pass: one group at a time, reset a few cycles after a saturated pulse of the forward unit
  // (first two groups) or of the back unit (the others), then a quiet spell with nothing running. It leaves
  // the result bookkeeping behind, so the reset run comes last.

  task automatic reset_run(input int first, input int groups);
    int started;
    for (int index = 0; index < groups; index++) begin
      bit forward_unit;
      int delay;
      forward_unit = index < 2;
      delay = 5 * (index % 2);
      @(negedge clk);
      watching = 1'b0;
      results_off = 1'b1;
      isolated_run = 1'b1;
      stall_run = 1'b0;
      forward_issued = first + index;
      back_issued = first + index;
      forward_finished = first + index;
      back_finished = first + index;
      run_first = first + index;
      run_end = first + index + 1;
      running = 1'b1;
      started = cycle;
      do begin
        @(negedge clk);
        if (cycle - started > RUN_TIMEOUT) begin
          $fatal(1, "reset run: no saturated pulse from the %s unit in group %0d", unit_name(index < 2 ? 0 : 1),
                 first + index);
        end
      end while (!(forward_unit ? forward_saturated : back_saturated));
      repeat (delay) @(negedge clk);
      reset = 1'b1;
      running = 1'b0;
      repeat (3) @(negedge clk);
      reset = 1'b0;
      quiet_left = QUIET_CYCLES;
      $display("reset run: reset %0d cycles after a pulse of the %s unit in group %0d", delay,
               unit_name(index < 2 ? 0 : 1), first + index);
      repeat (QUIET_CYCLES + 4) @(negedge clk);
      for (int bank = 0; bank < 2; bank++) begin
        forward_count[bank] = 0;
        back_count[bank] = 0;
        forward_seen[bank] = '0;
        back_seen[bank] = '0;
      end
    end
    @(negedge clk);
    isolated_run = 1'b0;
    results_off = 1'b0;
  endtask

  // Runs: every shift value of both units, with back-to-back passes
  initial begin
    int run;
    int started;
    string mode;
    $readmemh("runs.hex", runs);
    $readmemh("factors.hex", factors);
    $readmemh("vectors.hex", vectors);
    $readmemh("forward.hex", expected_forward);
    $readmemh("back.hex", expected_back);
    $readmemh("saturated.hex", expected_saturated);
    $display("subst_tb: LANES = %0d, pass of %0d cycles", LANES, PASS_CYCLES);
    running = 1'b0;
    stall_run = 1'b0;
    isolated_run = 1'b0;
    results_off = 1'b0;
    watching = 1'b0;
    saturation_errors = 0;
    pulses = 0;
    flagged_groups = 0;
    quiet_left = 0;
    since_back_done = GAP_CYCLES;
    for (int group = 0; group < MAX_GROUPS; group++) begin
      forward_open[group] = -1;
      forward_close[group] = -1;
      back_open[group] = -1;
      back_close[group] = -1;
      forward_pulsed[group] = 1'b0;
      back_pulsed[group] = 1'b0;
    end
    cycle = 0;
    errors = 0;
    checked = 0;
    intervals = 0;
    forward_interval_errors = 0;
    back_interval_errors = 0;
    forward_issued = 0;
    back_issued = 0;
    forward_finished = 0;
    back_finished = 0;
    run_first = 0;
    run_end = 0;
    for (int bank = 0; bank < 2; bank++) begin
      forward_count[bank] = 0;
      back_count[bank] = 0;
      forward_bank_pass[bank] = bank;
      back_bank_pass[bank] = bank;
      forward_seen[bank] = '0;
      back_seen[bank] = '0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

    run = 0;
    while (runs[run][23:16] != 8'd0) begin
      @(negedge clk);
      z_shift = runs[run][3:0];
      x_shift = runs[run][11:8];
      if (int'(runs[run][31:24]) == RESET_RUN) begin
        reset_run(run_end, int'(runs[run][23:16]));
        run_end = run_end + int'(runs[run][23:16]);
        run++;
        continue;
      end
      isolated_run = int'(runs[run][31:24]) == ISOLATED;
      stall_run = !isolated_run && run % 3 == 2;
      watching = 1'b1;
      repeat (2) @(posedge clk);
      run_first = run_end;
      run_end = run_end + int'(runs[run][23:16]);
      @(negedge clk);
      running = 1'b1;
      started = cycle;
      while (back_finished < run_end) begin
        @(posedge clk);
        if (cycle - started > RUN_TIMEOUT) begin
          $fatal(1, "run %0d timed out: forward %0d/%0d, back %0d/%0d", run, forward_finished, run_end,
                 back_finished, run_end);
        end
      end
      @(negedge clk);
      running = 1'b0;
      mode = "";
      if (stall_run) begin
        mode = " with stalls";
      end else if (isolated_run) begin
        mode = " one at a time";
      end
      $display("run %0d: z_shift %0d, x_shift %0d, %0d groups%s, %0d cycles, %0d errors so far", run,
               runs[run][3:0], runs[run][11:8], runs[run][23:16], mode, cycle - started, errors + saturation_errors);
      repeat (8) @(posedge clk);
      run++;
    end

    $display("checked %0d result vectors, %0d back-to-back intervals", checked, intervals);
    $display("checked %0d saturated pulses and %0d clipping passes", pulses, flagged_groups);
    if (errors != 0 || forward_interval_errors != 0 || back_interval_errors != 0 || intervals == 0) begin
      $fatal(1, "FAIL: %0d data errors, %0d forward and %0d back interval errors", errors, forward_interval_errors,
             back_interval_errors);
    end
    if (saturation_errors != 0 || pulses == 0 || flagged_groups == 0) begin
      $fatal(1, "FAIL: %0d saturation errors, %0d pulses seen", saturation_errors, pulses);
    end
    $display("PASS");
    $finish;
  end

endmodule
