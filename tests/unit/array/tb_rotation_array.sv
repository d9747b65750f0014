// Rotation array testbench

module tb_rotation_array;

  localparam int GROUPS = 137;
  localparam int MAX_CASES = 1024;
  localparam int INIT_CASES = 20;
  localparam int LATENCY_LIMIT = 215;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // Vectors
  logic [607:0] cases [MAX_CASES];
  logic [319:0] initial_store [GROUPS];
  logic [31:0]  init_vectors [INIT_CASES];
  int           case_count;

  // Device under test
  logic            admit = 1'b0;
  logic [7:0]      admit_group = '0;
  logic [127:0]    admit_update = '0;
  logic [127:0]    admit_downdate = '0;
  logic [1:0]      uv_shift = '0;
  logic            admit_ready;
  logic            idle;
  logic [3:0]      read_enable;
  logic [3:0][7:0] read_group;
  logic [127:0]    read_data0;
  logic [95:0]     read_data1;
  logic [63:0]     read_data2;
  logic [31:0]     read_data3;
  logic [3:0]      write_request;
  logic [3:0][7:0] write_group;
  logic [127:0]    write_data0;
  logic [95:0]     write_data1;
  logic [63:0]     write_data2;
  logic [31:0]     write_data3;
  logic [3:0]      write_grant;
  logic            verdict_valid;
  logic [7:0]      verdict_group;
  logic            verdict_kept;
  logic            verdict_overflow;
  logic            verdict_commit = 1'b0;
  logic            verdict_cancel = 1'b0;
  logic            stored;
  logic [7:0]      stored_group;
  logic            stored_kept;
  logic            init_recip_request = 1'b0;
  logic [14:0]     init_recip_operand = '0;
  logic            init_recip_done;
  logic [15:0]     init_recip_result;

  mmse_rotation_array dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .admit              (admit),
    .admit_group        (admit_group),
    .admit_update       (admit_update),
    .admit_downdate     (admit_downdate),
    .uv_shift           (uv_shift),
    .admit_ready        (admit_ready),
    .idle               (idle),
    .read_enable        (read_enable),
    .read_group         (read_group),
    .read_data0         (read_data0),
    .read_data1         (read_data1),
    .read_data2         (read_data2),
    .read_data3         (read_data3),
    .write_request      (write_request),
    .write_group        (write_group),
    .write_data0        (write_data0),
    .write_data1        (write_data1),
    .write_data2        (write_data2),
    .write_data3        (write_data3),
    .write_grant        (write_grant),
    .verdict_valid      (verdict_valid),
    .verdict_group      (verdict_group),
    .verdict_kept       (verdict_kept),
    .verdict_overflow   (verdict_overflow),
    .verdict_commit     (verdict_commit),
    .verdict_cancel     (verdict_cancel),
    .stored             (stored),
    .stored_group       (stored_group),
    .stored_kept        (stored_kept),
    .init_recip_request (init_recip_request),
    .init_recip_operand (init_recip_operand),
    .init_recip_done    (init_recip_done),
    .init_recip_result  (init_recip_result)
  );

  // The testbench drives and samples on the falling edge, away from the design's edge
  int errors = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a mismatch and stop after a few
  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Factor store model: read data holds for exactly the cycle after the read, random
  // data otherwise, and writes wait for a random grant that reads take precedence over
  logic [127:0]    store0 [GROUPS];
  logic [95:0]     store1 [GROUPS];
  logic [63:0]     store2 [GROUPS];
  logic [31:0]     store3 [GROUPS];
  logic [3:0]      grant_chance = '0;
  logic [3:0]      read_seen = '0;
  logic [3:0][7:0] read_seen_group;

  assign write_grant = write_request & grant_chance & ~read_enable;

  always @(negedge clk) begin
    read_data0 <= read_seen[0] ? store0[read_seen_group[0]] : {$urandom, $urandom, $urandom, $urandom};
    read_data1 <= read_seen[1] ? store1[read_seen_group[1]] : {$urandom, $urandom, $urandom};
    read_data2 <= read_seen[2] ? store2[read_seen_group[2]] : {$urandom, $urandom};
    read_data3 <= read_seen[3] ? store3[read_seen_group[3]] : $urandom;
    read_seen <= read_enable;
    read_seen_group <= read_group;
  end

  // Admission, in case order, as soon as the array is ready
  int admitted = 0;
  int admit_cycle [MAX_CASES];
  int last_admit = -1000;
  int min_spacing = 1000;
  logic running = 1'b0;

  always @(negedge clk) begin
    admit <= 1'b0;
    if (running && admit_ready && !admit && admitted < case_count) begin
      admit <= 1'b1;
      admit_group <= cases[admitted][583:576];
      admit_update <= cases[admitted][127:0];
      admit_downdate <= cases[admitted][255:128];
      uv_shift <= cases[admitted][585:584];
      admit_cycle[admitted] = cycle + 1;
      if (admitted > 0 && cycle + 1 - last_admit < min_spacing) begin
        min_spacing = cycle + 1 - last_admit;
      end
      last_admit = cycle + 1;
      admitted++;
    end
  end

  // Verdicts, answered after each case's own delay
  int verdicts = 0;
  int wait_cycles = 0;
  int min_latency = 1000;
  int max_latency = 0;
  int writing_case = -1;
  int kept_group = -1;
  logic answered = 1'b0;

  always @(negedge clk) begin
    verdict_commit <= 1'b0;
    verdict_cancel <= 1'b0;
    if (verdict_valid && !answered && !verdict_commit && !verdict_cancel) begin
      if (wait_cycles == 0) begin
        logic [607:0] entry;
        int latency;
        entry = cases[verdicts];
        latency = cycle - admit_cycle[verdicts];
        if (latency < min_latency) min_latency = latency;
        if (latency > max_latency) max_latency = latency;
        if (verdict_group != entry[583:576]) begin
          fail($sformatf("case %0d verdict for group %0d, expected %0d", verdicts, verdict_group, entry[583:576]));
        end
        if (verdict_kept != entry[587] || verdict_overflow != entry[588]) begin
          fail($sformatf("case %0d group %0d verdict kept %0b overflow %0b, expected %0b %0b",
                         verdicts, verdict_group, verdict_kept, verdict_overflow, entry[587], entry[588]));
        end
      end
      if (wait_cycles == int'(cases[verdicts][599:592])) begin
        if (cases[verdicts][586]) begin
          verdict_cancel <= 1'b1;
        end else begin
          verdict_commit <= 1'b1;
          if (!cases[verdicts][587]) begin
            writing_case = verdicts;
          end else begin
            kept_group = int'(cases[verdicts][583:576]);
          end
        end
        answered <= 1'b1;
        wait_cycles = 0;
        verdicts++;
      end else begin
        wait_cycles++;
      end
    end
    if (!verdict_valid) begin
      answered <= 1'b0;
    end
  end

  // Written words and stored reports
  int stored_count = 0;
  int writes = 0;
  logic [3:0] written = '0;

  always @(negedge clk) begin
    grant_chance = 4'($urandom);
    for (int k = 0; k < 4; k++) begin
      if (write_request[k] && grant_chance[k] && !read_enable[k]) begin
        logic [607:0] entry;
        logic [127:0] data;
        logic [127:0] expected;
        logic [7:0]   group;
        if (writing_case < 0 || written[k]) begin
          fail($sformatf("unexpected write of column %0d group %0d", k, write_group[k]));
        end else begin
          entry = cases[writing_case];
          group = entry[583:576];
          case (k)
            0: begin data = write_data0; expected = entry[383:256]; store0[write_group[0]] <= write_data0; end
            1: begin data = {32'd0, write_data1}; expected = {32'd0, entry[479:384]}; store1[write_group[1]] <= write_data1; end
            2: begin data = {64'd0, write_data2}; expected = {64'd0, entry[543:480]}; store2[write_group[2]] <= write_data2; end
            default: begin data = {96'd0, write_data3}; expected = {96'd0, entry[575:544]}; store3[write_group[3]] <= write_data3; end
          endcase
          if (write_group[k] != group || data != expected) begin
            fail($sformatf("case %0d column %0d group %0d wrote %h, expected group %0d %h",
                           writing_case, k, write_group[k], data, group, expected));
          end
          written[k] = 1'b1;
          writes++;
        end
      end
    end
    if (stored) begin
      if (stored_kept) begin
        if (int'(stored_group) != kept_group) begin
          fail($sformatf("stored kept group %0d, expected %0d", stored_group, kept_group));
        end
        kept_group = -1;
        stored_count++;
      end else if (written != 4'hf || stored_group != cases[writing_case][583:576]) begin
        fail($sformatf("stored group %0d after columns %b", stored_group, written));
      end else begin
        stored_count++;
        written = '0;
        writing_case = -1;
      end
    end
  end

  // Count columns whose results waited for the previous group's write-back, and
  // time column 0 of the first group
  int held_transfers = 0;
  int column0_latency = 0;

  always @(negedge clk) begin
    if (dut.column_done[0] && column0_latency == 0) begin
      column0_latency = cycle - admit_cycle[0];
    end
    for (int k = 0; k < 4; k++) begin
      if (dut.column_done[k] && dut.result_valid[k]) begin
        held_transfers++;
      end
    end
  end

  // Reciprocal of the initial diagonal
  task automatic check_init_reciprocals();
    for (int index = 0; index < INIT_CASES; index++) begin
      @(negedge clk);
      init_recip_request <= 1'b1;
      init_recip_operand <= init_vectors[index][14:0];
      @(negedge clk);
      init_recip_request <= 1'b0;
      while (!init_recip_done) begin
        @(negedge clk);
      end
      if (init_recip_result != init_vectors[index][31:16]) begin
        fail($sformatf("init reciprocal of %0d is %0d, expected %0d",
                       init_vectors[index][14:0], init_recip_result, init_vectors[index][31:16]));
      end
    end
  endtask

  initial begin
    int kept_count;
    $readmemh("cases.hex", cases);
    $readmemh("store.hex", initial_store);
    $readmemh("init_recip.hex", init_vectors);
    case_count = 0;
    kept_count = 0;
    while (case_count < MAX_CASES && cases[case_count][607]) begin
      kept_count += int'(cases[case_count][587]);
      case_count++;
    end
    for (int group = 0; group < GROUPS; group++) begin
      store0[group] = initial_store[group][127:0];
      store1[group] = initial_store[group][223:128];
      store2[group] = initial_store[group][287:224];
      store3[group] = initial_store[group][319:288];
    end
    $display("loaded %0d cases, %0d expected kept", case_count, kept_count);

    repeat (4) @(negedge clk);
    reset <= 1'b0;
    repeat (2) @(negedge clk);

    $display("checking initial reciprocals");
    check_init_reciprocals();

    $display("running groups");
    running <= 1'b1;
    while (verdicts < case_count || !idle) begin
      @(negedge clk);
      if (cycle > TIMEOUT) begin
        $fatal(1, "time-out after %0d verdicts", verdicts);
      end
      if (verdicts % 100 == 0 && verdict_commit) begin
        $display("  %0d verdicts at cycle %0d", verdicts, cycle);
      end
    end
    repeat (4) @(negedge clk);

    $display("checking initial reciprocals after the groups");
    check_init_reciprocals();

    $display("verdicts %0d, writes %0d, stored %0d", verdicts, writes, stored_count);
    $display("latency %0d to %0d cycles, column 0 closes after %0d cycles, minimum spacing %0d cycles",
             min_latency, max_latency, column0_latency, min_spacing);
    if (max_latency > LATENCY_LIMIT || min_latency != max_latency) begin
      fail("latency not fixed or over the limit");
    end
    $display("result transfers held back %0d times", held_transfers);
    if (errors != 0) begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
