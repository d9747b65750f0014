// Substitution unit testbench

module subst_tb;
  import mmse_pkg::*;

  localparam int MAX_RUNS = 64;
  localparam int MAX_GROUPS = 137;
  localparam int PASS_CYCLES = 384 / LANES;
  localparam int RUN_TIMEOUT = 40000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // Test data from generate.py
  logic [23:0]  runs [MAX_RUNS];
  logic [319:0] factors [MAX_GROUPS];
  logic [127:0] vectors [MAX_GROUPS * VECTORS];
  logic [127:0] expected_forward [MAX_GROUPS * VECTORS];
  logic [127:0] expected_back [MAX_GROUPS * VECTORS];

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
    .done_group           (forward_done_group)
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
    .done_group           (back_done_group)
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

  assign back_taken = back_issued - (back_start_ready ? 0 : 1);
  assign forward_start = running && !forward_hold && forward_issued < run_end && forward_start_ready &&
                         (forward_issued - run_first < 2 || back_taken > forward_issued - 2);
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
    if (forward_write && !reset) begin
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
      if (forward_finished > run_first && !stall_run && cycle - forward_last_done != PASS_CYCLES) begin
        $display("ERROR forward: group %0d done %0d cycles after the previous one", forward_done_group,
                 cycle - forward_last_done);
        forward_interval_errors++;
      end
      if (forward_finished > run_first && !stall_run) begin
        intervals++;
      end
      forward_last_done <= cycle;
      forward_finished <= forward_finished + 1;
    end
    if (back_write && !reset) begin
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
      if (back_finished > run_first && !stall_run && cycle - back_last_done != PASS_CYCLES) begin
        $display("ERROR back: group %0d done %0d cycles after the previous one", back_done_group,
                 cycle - back_last_done);
        back_interval_errors++;
      end
      if (back_finished > run_first && !stall_run) begin
        intervals++;
      end
      back_last_done <= cycle;
      back_finished <= back_finished + 1;
    end
  end

  // Runs: every shift value of both units, with back-to-back passes
  initial begin
    int run;
    int started;
    $readmemh("runs.hex", runs);
    $readmemh("factors.hex", factors);
    $readmemh("vectors.hex", vectors);
    $readmemh("forward.hex", expected_forward);
    $readmemh("back.hex", expected_back);
    $display("subst_tb: LANES = %0d, pass of %0d cycles", LANES, PASS_CYCLES);
    running = 1'b0;
    stall_run = 1'b0;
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
      stall_run = run % 3 == 2;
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
      $display("run %0d: z_shift %0d, x_shift %0d, %0d groups%s, %0d cycles, %0d errors so far", run,
               runs[run][3:0], runs[run][11:8], runs[run][23:16], stall_run ? " with stalls" : "",
               cycle - started, errors);
      repeat (8) @(posedge clk);
      run++;
    end

    $display("checked %0d result vectors, %0d back-to-back intervals", checked, intervals);
    if (errors != 0 || forward_interval_errors != 0 || back_interval_errors != 0 || intervals == 0) begin
      $fatal(1, "FAIL: %0d data errors, %0d forward and %0d back interval errors", errors, forward_interval_errors,
             back_interval_errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
