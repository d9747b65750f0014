// Control path testbench

module tb_control;
  import mmse_pkg::*;

  localparam int PASS = 384 / LANES;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // stimulus and unit wiring
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic config_received = 1'b0;
  config_t config_word;

  logic [127:0] s_data;
  logic [8:0] s_user;
  logic s_valid = 1'b0;
  logic s_last;
  logic s_ready;
  logic [127:0] m_data;
  logic m_valid;
  logic m_last;
  logic [8:0] m_user;
  logic m_ready = 1'b1;

  logic [7:0] group_count;
  logic [3:0] z_shift;
  logic [3:0] x_shift;
  logic [1:0] uv_shift;
  logic core_ready;
  logic kept_event;
  logic overflow_event;
  logic [7:0] kept_group;
  logic framing_event;

  logic accept_enable;
  logic ring_write;
  logic [127:0] ring_write_data;
  logic [5:0] ring_write_pointer;
  logic ring_space;
  logic ring_rewind;
  logic [5:0] ring_rewind_pointer;
  logic holding_valid;
  logic [7:0] holding_group;
  logic [127:0] holding_update;
  logic [127:0] holding_downdate;
  logic [5:0] holding_ring_base;
  logic holding_take;
  logic group_complete;
  logic group_abort;
  logic ring_read;
  logic [5:0] ring_read_address;
  logic [127:0] ring_read_data;

  logic admit;
  logic [7:0] admit_group;
  logic admit_ready;
  logic array_idle;
  logic [3:0] array_read;
  logic [3:0][7:0] array_read_group;
  logic [3:0] array_write_request;
  logic [3:0][7:0] array_write_group;
  logic [127:0] array_write_data0;
  logic [95:0] array_write_data1;
  logic [63:0] array_write_data2;
  logic [31:0] array_write_data3;
  logic [3:0] array_write_grant;
  logic [127:0] factor_data0;
  logic [95:0] factor_data1;
  logic [63:0] factor_data2;
  logic [31:0] factor_data3;
  logic verdict_valid;
  logic [7:0] verdict_group;
  logic verdict_kept;
  logic verdict_overflow;
  logic verdict_commit;
  logic verdict_cancel;
  logic stored;
  logic [7:0] stored_group;
  logic init_recip_request;
  logic [14:0] init_recip_operand;
  logic init_recip_done;
  logic [15:0] init_recip_result;

  logic sweep_start;
  logic [14:0] sweep_diag;
  logic [15:0] sweep_recip;
  logic sweep_busy;
  logic sweep_done;
  logic forward_load_request;
  logic [7:0] forward_load_group;
  logic forward_load_grant;
  logic forward_load_valid;
  logic back_load_request;
  logic [7:0] back_load_group;
  logic back_load_grant;
  logic back_load_valid;

  logic forward_start;
  logic [7:0] forward_start_group;
  logic [5:0] forward_start_source_base;
  logic forward_start_result_bank;
  logic forward_start_ready;
  logic forward_done;
  logic forward_begin;
  logic forward_write;
  logic [5:0] forward_write_address;
  logic [127:0] forward_write_data;
  logic forward_read;
  logic [5:0] forward_read_address;
  logic [127:0] forward_read_data;

  logic back_start;
  logic [7:0] back_start_group;
  logic [5:0] back_start_source_base;
  logic back_start_result_bank;
  logic back_start_ready;
  logic back_done;
  logic back_begin;
  logic back_write;
  logic [5:0] back_write_address;
  logic [127:0] back_write_data;

  logic output_start;
  logic [7:0] output_start_group;
  logic output_start_kept;
  logic output_start_bank;
  logic output_start_ready;
  logic output_done;
  logic output_read;
  logic [5:0] output_read_address;
  logic [127:0] output_read_data;

  mmse_stream_in u_stream_in (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_data),
    .s_axis_tuser        (s_user),
    .s_axis_tvalid       (s_valid),
    .s_axis_tlast        (s_last),
    .s_axis_tready       (s_ready),
    .accept_enable       (accept_enable),
    .group_count         (group_count),
    .ring_write          (ring_write),
    .ring_write_data     (ring_write_data),
    .ring_write_pointer  (ring_write_pointer),
    .ring_space          (ring_space),
    .ring_rewind         (ring_rewind),
    .ring_rewind_pointer (ring_rewind_pointer),
    .holding_valid       (holding_valid),
    .holding_group       (holding_group),
    .holding_update      (holding_update),
    .holding_downdate    (holding_downdate),
    .holding_ring_base   (holding_ring_base),
    .holding_take        (holding_take),
    .group_complete      (group_complete),
    .group_abort         (group_abort),
    .framing_event       (framing_event)
  );

  mmse_input_ring u_input_ring (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .write          (ring_write),
    .write_data     (ring_write_data),
    .write_pointer  (ring_write_pointer),
    .space          (ring_space),
    .rewind         (ring_rewind),
    .rewind_pointer (ring_rewind_pointer),
    .read           (ring_read),
    .read_address   (ring_read_address),
    .read_data      (ring_read_data)
  );

  array_model u_array (
    .clk                (clk),
    .reset              (reset),
    .admit              (admit),
    .admit_group        (admit_group),
    .admit_update       (holding_update),
    .admit_ready        (admit_ready),
    .idle               (array_idle),
    .read_enable        (array_read),
    .read_group         (array_read_group),
    .write_request      (array_write_request),
    .write_group        (array_write_group),
    .write_data0        (array_write_data0),
    .write_data1        (array_write_data1),
    .write_data2        (array_write_data2),
    .write_data3        (array_write_data3),
    .write_grant        (array_write_grant),
    .verdict_valid      (verdict_valid),
    .verdict_group      (verdict_group),
    .verdict_kept       (verdict_kept),
    .verdict_overflow   (verdict_overflow),
    .verdict_commit     (verdict_commit),
    .verdict_cancel     (verdict_cancel),
    .stored             (stored),
    .stored_group       (stored_group),
    .init_recip_request (init_recip_request),
    .init_recip_operand (init_recip_operand),
    .init_recip_done    (init_recip_done),
    .init_recip_result  (init_recip_result)
  );

  mmse_factor_store u_factor_store (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .array_read           (array_read),
    .array_read_group     (array_read_group),
    .array_write_request  (array_write_request),
    .array_write_group    (array_write_group),
    .array_write_data0    (array_write_data0),
    .array_write_data1    (array_write_data1),
    .array_write_data2    (array_write_data2),
    .array_write_data3    (array_write_data3),
    .array_write_grant    (array_write_grant),
    .forward_load_request (forward_load_request),
    .forward_load_group   (forward_load_group),
    .forward_load_grant   (forward_load_grant),
    .forward_load_valid   (forward_load_valid),
    .back_load_request    (back_load_request),
    .back_load_group      (back_load_group),
    .back_load_grant      (back_load_grant),
    .back_load_valid      (back_load_valid),
    .read_data0           (factor_data0),
    .read_data1           (factor_data1),
    .read_data2           (factor_data2),
    .read_data3           (factor_data3),
    .sweep_start          (sweep_start),
    .sweep_diag           (sweep_diag),
    .sweep_recip          (sweep_recip),
    .sweep_busy           (sweep_busy),
    .sweep_done           (sweep_done)
  );

  subst_model #(.FORWARD(1'b1)) u_forward (
    .clk                  (clk),
    .reset                (reset),
    .start                (forward_start),
    .start_group          (forward_start_group),
    .start_source_base    (forward_start_source_base),
    .start_result_bank    (forward_start_result_bank),
    .start_ready          (forward_start_ready),
    .load_request         (forward_load_request),
    .load_group           (forward_load_group),
    .load_grant           (forward_load_grant),
    .load_valid           (forward_load_valid),
    .source_read          (ring_read),
    .source_read_address  (ring_read_address),
    .source_read_data     (ring_read_data),
    .result_write         (forward_write),
    .result_write_address (forward_write_address),
    .result_write_data    (forward_write_data),
    .done                 (forward_done),
    .pass_begin           (forward_begin)
  );

  mmse_pingpong u_forward_results (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (forward_write),
    .write_address (forward_write_address),
    .write_data    (forward_write_data),
    .read          (forward_read),
    .read_address  (forward_read_address),
    .read_data     (forward_read_data)
  );

  subst_model #(.FORWARD(1'b0)) u_back (
    .clk                  (clk),
    .reset                (reset),
    .start                (back_start),
    .start_group          (back_start_group),
    .start_source_base    (back_start_source_base),
    .start_result_bank    (back_start_result_bank),
    .start_ready          (back_start_ready),
    .load_request         (back_load_request),
    .load_group           (back_load_group),
    .load_grant           (back_load_grant),
    .load_valid           (back_load_valid),
    .source_read          (forward_read),
    .source_read_address  (forward_read_address),
    .source_read_data     (forward_read_data),
    .result_write         (back_write),
    .result_write_address (back_write_address),
    .result_write_data    (back_write_data),
    .done                 (back_done),
    .pass_begin           (back_begin)
  );

  mmse_pingpong u_output_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .write         (back_write),
    .write_address (back_write_address),
    .write_data    (back_write_data),
    .read          (output_read),
    .read_address  (output_read_address),
    .read_data     (output_read_data)
  );

  mmse_stream_out u_stream_out (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .start               (output_start),
    .start_group         (output_start_group),
    .start_kept          (output_start_kept),
    .start_bank          (output_start_bank),
    .start_ready         (output_start_ready),
    .done                (output_done),
    .buffer_read         (output_read),
    .buffer_read_address (output_read_address),
    .buffer_read_data    (output_read_data),
    .m_axis_tdata        (m_data),
    .m_axis_tvalid       (m_valid),
    .m_axis_tlast        (m_last),
    .m_axis_tuser        (m_user),
    .m_axis_tready       (m_ready)
  );

  mmse_sequencer u_sequencer (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .config_received           (config_received),
    .config_word               (config_word),
    .core_ready                (core_ready),
    .kept_event                (kept_event),
    .overflow_event            (overflow_event),
    .kept_group                (kept_group),
    .group_count               (group_count),
    .z_shift                   (z_shift),
    .x_shift                   (x_shift),
    .uv_shift                  (uv_shift),
    .accept_enable             (accept_enable),
    .holding_valid             (holding_valid),
    .holding_group             (holding_group),
    .holding_ring_base         (holding_ring_base),
    .holding_take              (holding_take),
    .group_complete            (group_complete),
    .group_abort               (group_abort),
    .admit                     (admit),
    .admit_group               (admit_group),
    .admit_ready               (admit_ready),
    .array_idle                (array_idle),
    .verdict_valid             (verdict_valid),
    .verdict_group             (verdict_group),
    .verdict_kept              (verdict_kept),
    .verdict_overflow          (verdict_overflow),
    .verdict_commit            (verdict_commit),
    .verdict_cancel            (verdict_cancel),
    .stored                    (stored),
    .init_recip_request        (init_recip_request),
    .init_recip_operand        (init_recip_operand),
    .init_recip_done           (init_recip_done),
    .init_recip_result         (init_recip_result),
    .sweep_start               (sweep_start),
    .sweep_diag                (sweep_diag),
    .sweep_recip               (sweep_recip),
    .sweep_done                (sweep_done),
    .back_load_valid           (back_load_valid),
    .forward_start             (forward_start),
    .forward_start_group       (forward_start_group),
    .forward_start_source_base (forward_start_source_base),
    .forward_start_result_bank (forward_start_result_bank),
    .forward_start_ready       (forward_start_ready),
    .forward_done              (forward_done),
    .back_start                (back_start),
    .back_start_group          (back_start_group),
    .back_start_source_base    (back_start_source_base),
    .back_start_result_bank    (back_start_result_bank),
    .back_start_ready          (back_start_ready),
    .back_done                 (back_done),
    .back_source_read          (forward_read),
    .back_source_bank          (forward_read_address[5]),
    .output_start              (output_start),
    .output_start_group        (output_start_group),
    .output_start_kept         (output_start_kept),
    .output_start_bank         (output_start_bank),
    .output_start_ready        (output_start_ready),
    .output_done               (output_done)
  );

  // input beats
  typedef struct {
    logic [127:0] data;
    logic [8:0]   user;
    logic         last;
  } beat_t;

  beat_t send_queue[$];
  beat_t expect_queue[$];
  int gap_percent = 0;
  int stall_percent = 0;

  always @(posedge clk) begin
    if (reset) begin
      s_valid <= 1'b0;
    end else begin
      if (s_valid & s_ready) begin
        void'(send_queue.pop_front());
      end
      if (~s_valid | s_ready) begin
        if (send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
          s_valid <= 1'b1;
          s_data <= send_queue[0].data;
          s_user <= send_queue[0].user;
          s_last <= send_queue[0].last;
        end else begin
          s_valid <= 1'b0;
        end
      end
    end
  end

  // output beats
  int received = 0;

  always @(posedge clk) begin
    if (m_valid & m_ready) begin
      received++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected output beat, group %0d", m_user[7:0]));
      end else begin
        if (m_data !== expect_queue[0].data || m_user !== expect_queue[0].user || m_last !== expect_queue[0].last) begin
          fail($sformatf("output beat: group %0d kept %0d last %0d, expected group %0d kept %0d last %0d",
                         m_user[7:0], m_user[8], m_last, expect_queue[0].user[7:0], expect_queue[0].user[8], expect_queue[0].last));
        end
        void'(expect_queue.pop_front());
      end
    end
    m_ready <= $urandom_range(99) >= stall_percent;
  end

  // group builders
  int kept_expected = 0;
  int overflow_expected = 0;

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic beat_t make_beat(input logic [127:0] data, input logic marked, input logic [7:0] number, input logic last);
    beat_t beat;
    beat.data = data;
    beat.user = {marked, number};
    beat.last = last;
    return beat;
  endfunction

  // Bit 0 of u asks the array model to keep the factor, bit 1 to report an overflow.
  function automatic void good_group(input int number, input bit kept, input bit overflow);
    logic [127:0] update;
    update = random_word();
    update[1:0] = {overflow, kept};
    send_queue.push_back(make_beat(update, 1'b1, 8'(number), 1'b0));
    send_queue.push_back(make_beat(random_word(), 1'b0, 8'(number), 1'b0));
    for (int vector = 0; vector < VECTORS; vector++) begin
      beat_t beat;
      beat = make_beat(random_word(), 1'b0, 8'(number), vector == VECTORS - 1);
      send_queue.push_back(beat);
      beat.user = {kept | overflow, 8'(number)};
      expect_queue.push_back(beat);
    end
    if (kept | overflow) begin
      kept_expected++;
    end
    if (overflow) begin
      overflow_expected++;
    end
  endfunction

  // Send a group whose beat at position goes wrong: 0 early tlast, 1 no tlast,
  // 2 other group number, 3 cut short before it, 4 sent as is.
  function automatic void bad_group(input int number, input int position, input int kind);
    for (int index = 0; index < BEATS; index++) begin
      beat_t beat;
      if (index == position && kind == 3) begin
        break;
      end
      beat = make_beat(random_word(), index == 0, 8'(number), index == BEATS - 1);
      if (index == position) begin
        case (kind)
          0: beat.last = 1'b1;
          1: beat.last = 1'b0;
          2: beat.user[7:0] = 8'(number + 1);
          default: beat.user[8] = index == 0;
        endcase
      end
      send_queue.push_back(beat);
      if (index == position && kind == 0) begin
        break;
      end
    end
  endfunction

  // factor store expectations
  typedef logic [319:0] factor_t;
  factor_t factor_expected [GROUPS];
  factor_t forward_expect[$];
  factor_t back_expect[$];
  logic [7:0] forward_expect_group[$];
  logic [7:0] back_expect_group[$];
  int in_flight [GROUPS];
  int kept_seen = 0;
  int overflow_seen = 0;
  int framing_seen = 0;
  int forward_begins[$];
  int blocked_cycles = 0;
  int cancels = 0;
  int verdict_waits = 0;
  int ring_full_cycles = 0;
  logic [3:0] read_check;
  logic [3:0][7:0] read_check_group;

  function automatic factor_t store_word();
    return {factor_data3, factor_data2, factor_data1, factor_data0};
  endfunction

  always @(posedge clk) begin
    read_check <= array_read;
    read_check_group <= array_read_group;
    if (reset) begin
      forward_expect.delete();
      back_expect.delete();
      forward_expect_group.delete();
      back_expect_group.delete();
      forward_begins.delete();
      for (int group = 0; group < GROUPS; group++) begin
        in_flight[group] = 0;
      end
    end else begin
      if (sweep_start) begin
        logic [15:0] diagonal;
        diagonal = {1'b0, sweep_diag};
        for (int group = 0; group < GROUPS; group++) begin
          if (in_flight[group] != 0) begin
            fail($sformatf("sweep with group %0d in flight", group));
          end
          factor_expected[group] = {sweep_recip, diagonal, sweep_recip, 32'd0, diagonal,
                                    sweep_recip, 64'd0, diagonal, sweep_recip, 96'd0, diagonal};
        end
      end
      if (sweep_done) begin
        for (int group = 0; group < GROUPS; group++) begin
          factor_t word;
          word = {u_factor_store.u_col3.u_ram.memory[group],
                  u_factor_store.u_col2.u_ram.memory[group],
                  u_factor_store.u_col1.u_ram.memory[group][95:0],
                  u_factor_store.u_col0.u_ram.memory[group]};
          if (word !== factor_expected[group] || u_factor_store.u_col1.u_ram.memory[group][127:96] !== 32'd0) begin
            fail($sformatf("sweep left group %0d wrong", group));
          end
        end
      end
      for (int column = 0; column < 4; column++) begin
        if (array_write_request[column] & array_write_grant[column]) begin
          case (column)
            0: factor_expected[array_write_group[0]][127:0] = array_write_data0;
            1: factor_expected[array_write_group[1]][223:128] = array_write_data1;
            2: factor_expected[array_write_group[2]][287:224] = array_write_data2;
            default: factor_expected[array_write_group[3]][319:288] = array_write_data3;
          endcase
        end
        if (read_check[column]) begin
          factor_t word;
          word = store_word();
          case (column)
            0: if (word[127:0] !== factor_expected[read_check_group[0]][127:0]) fail("array read, column 0");
            1: if (word[223:128] !== factor_expected[read_check_group[1]][223:128]) fail("array read, column 1");
            2: if (word[287:224] !== factor_expected[read_check_group[2]][287:224]) fail("array read, column 2");
            default: if (word[319:288] !== factor_expected[read_check_group[3]][319:288]) fail("array read, column 3");
          endcase
        end
      end
      if (admit) begin
        if (in_flight[admit_group] != 0) begin
          fail($sformatf("group %0d admitted with an earlier instance in flight", admit_group));
        end
        in_flight[admit_group]++;
      end
      if (verdict_cancel) begin
        in_flight[verdict_group]--;
      end
      if (stored) begin
        forward_expect.push_back(factor_expected[stored_group]);
        forward_expect_group.push_back(stored_group);
      end
      if (forward_load_valid) begin
        if (forward_expect.size() == 0) begin
          fail("forward load without a stored group");
        end else begin
          if (store_word() !== forward_expect[0]) begin
            fail($sformatf("forward load of group %0d saw another factor", forward_expect_group[0]));
          end
          back_expect.push_back(forward_expect.pop_front());
          back_expect_group.push_back(forward_expect_group.pop_front());
        end
      end
      if (back_load_valid) begin
        if (back_expect.size() == 0) begin
          fail("back load without a forward pass");
        end else begin
          if (store_word() !== back_expect[0]) begin
            fail($sformatf("back load of group %0d saw another factor", back_expect_group[0]));
          end
          in_flight[back_expect_group[0]]--;
          void'(back_expect.pop_front());
          void'(back_expect_group.pop_front());
        end
      end
      if (forward_begin) begin
        forward_begins.push_back(cycle);
      end
      if (s_ready & ~core_ready) begin
        fail("input ready before the core is ready");
      end
      blocked_cycles += int'(holding_valid & u_sequencer.blocked);
      cancels += int'(verdict_cancel);
      verdict_waits += int'(verdict_valid & ~verdict_commit & ~verdict_cancel);
      ring_full_cycles += int'(u_stream_in.in_group & (u_stream_in.beat_index > 5'd1) & ~ring_space);
      kept_seen += int'(kept_event);
      overflow_seen += int'(overflow_event);
      framing_seen += int'(framing_event);
    end
  end

  // configuration transfer as the core link delivers it
  // Drive from the falling edge, away from the edge the gated clocks use.
  task automatic configure(input int count, input int z, input int x, input int uv, input int diagonal, input bit init);
    @(negedge clk);
    config_word = '{init: init, init_diag: 15'(diagonal), uv_shift: 2'(uv), x_shift: 4'(x), z_shift: 4'(z), group_count: 8'(count)};
    config_received = 1'b1;
    @(negedge clk);
    config_received = 1'b0;
  endtask

  task automatic wait_idle(input string name, input int limit);
    int start;
    start = cycle;
    while (send_queue.size() != 0 || expect_queue.size() != 0 || s_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: timed out with %0d beats to send and %0d to receive", name, send_queue.size(), expect_queue.size()));
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_ready(input int limit);
    int start;
    start = cycle;
    while (!core_ready || !accept_enable) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("core not ready in time");
        return;
      end
    end
  endtask

  initial begin
    int number;
    int framing_before;

    // reset, then wait for the first configuration
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (100) @(posedge clk);
    if (core_ready || s_ready) begin
      fail("core ready without a configuration");
    end

    $display("first configuration and sweep");
    configure(137, 8, 8, 0, 300, 1'b0);
    wait_ready(400);
    if (group_count != 8'd137 || u_sequencer.sweep_recip != 16'd27962) begin
      fail($sformatf("shadow after the first configuration: count %0d reciprocal %0d", group_count, u_sequencer.sweep_recip));
    end

    $display("back-to-back groups, LANES = %0d", LANES);
    for (int group = 0; group < 40; group++) begin
      good_group(group, group % 7 == 3, group % 11 == 5);
    end
    wait_idle("streaming", 40 * PASS + 4000);
    begin
      int steady;
      steady = 0;
      for (int index = 6; index < forward_begins.size(); index++) begin
        if (forward_begins[index] - forward_begins[index - 1] != PASS) begin
          fail($sformatf("forward pass %0d began %0d cycles after the previous one", index, forward_begins[index] - forward_begins[index - 1]));
        end else begin
          steady++;
        end
      end
      $display("  %0d passes, %0d of them back to back at %0d cycles", forward_begins.size(), steady, PASS);
    end
    if (framing_seen != 0) begin
      fail("framing event on clean input");
    end

    $display("framing errors with gaps and output stalls");
    gap_percent = 30;
    stall_percent = 40;
    framing_before = framing_seen;
    good_group(1, 0, 0);
    bad_group(2, 10, 0);
    good_group(3, 0, 0);
    bad_group(4, 25, 1);
    send_queue.push_back(make_beat(random_word(), 1'b0, 8'd4, 1'b0));
    good_group(5, 1, 0);
    bad_group(6, 12, 3);
    good_group(7, 0, 0);
    bad_group(8, 7, 2);
    good_group(9, 0, 0);
    bad_group(140, 0, 4);
    good_group(10, 0, 0);
    bad_group(11, 1, 2);
    good_group(12, 0, 0);
    bad_group(13, 0, 0);
    good_group(14, 0, 0);
    send_queue.push_back(make_beat(random_word(), 1'b0, 8'd0, 1'b1));
    send_queue.push_back(make_beat(random_word(), 1'b0, 8'd0, 1'b0));
    good_group(15, 0, 1);
    bad_group(16, 2, 3);
    good_group(17, 0, 0);
    wait_idle("framing", 40000);
    $display("  %0d framing events", framing_seen - framing_before);
    if (framing_seen - framing_before < 9) begin
      fail("too few framing events");
    end

    $display("slow groups, verdicts waiting for the last beat");
    gap_percent = 93;
    good_group(20, 0, 0);
    bad_group(21, 24, 2);
    good_group(22, 1, 0);
    bad_group(23, 20, 3);
    good_group(24, 0, 0);
    wait_idle("slow", 40000);

    $display("same-group interlock with GROUP_COUNT = 2");
    gap_percent = 0;
    stall_percent = 0;
    configure(137, 8, 8, 0, 300, 1'b0);
    configure(3, 5, 9, 1, 300, 1'b0);
    repeat (3) @(posedge clk);
    configure(2, 5, 9, 1, 300, 1'b0);
    repeat (10) @(posedge clk);
    wait_ready(2000);
    if (group_count != 8'd2 || z_shift != 4'd5 || x_shift != 4'd9 || uv_shift != 2'd1) begin
      fail("shadow not updated");
    end
    for (int group = 0; group < 10; group++) begin
      good_group(group % 2, group == 4, 0);
    end
    good_group(1, 0, 0);
    good_group(1, 0, 0);
    framing_before = framing_seen;
    bad_group(2, 0, 4);
    good_group(0, 0, 0);
    wait_idle("interlock", 40000);
    if (framing_seen == framing_before) begin
      fail("group number 2 accepted with GROUP_COUNT = 2");
    end

    $display("initialisation command in mid-stream");
    configure(137, 8, 8, 0, 300, 1'b0);
    for (int group = 0; group < 24; group++) begin
      good_group(group * 5 % 137, 0, 0);
    end
    stall_percent = 20;
    repeat (1500) @(posedge clk);
    configure(137, 8, 8, 0, 0, 1'b1);
    wait_idle("initialisation", 60000);
    if (u_sequencer.sweep_diag != 15'd1 || u_sequencer.sweep_recip != 16'h7FFF) begin
      fail("initial diagonal of 0 not taken as 1");
    end
    gap_percent = 10;
    for (int group = 0; group < 6; group++) begin
      good_group(group, 0, 0);
    end
    wait_idle("after initialisation", 20000);

    $display("core reset in mid-stream");
    gap_percent = 0;
    stall_percent = 0;
    for (int group = 0; group < 10; group++) begin
      good_group(group, 0, 0);
    end
    repeat (900) @(negedge clk);
    reset = 1'b1;
    repeat (3) @(negedge clk);
    send_queue.delete();
    expect_queue.delete();
    reset = 1'b0;
    repeat (20) @(posedge clk);
    if (s_ready || m_valid) begin
      fail("port active before configuration after reset");
    end
    configure(137, 8, 8, 0, 256, 1'b0);
    wait_ready(600);
    for (int group = 0; group < 8; group++) begin
      number = 136 - group;
      good_group(number, group == 2, 0);
    end
    wait_idle("after reset", 20000);

    // final state
    if (u_input_ring.occupied != 64'd0 || holding_valid) begin
      fail("ring or holding register not empty at the end");
    end
    if (kept_seen != kept_expected || overflow_seen != overflow_expected) begin
      fail($sformatf("kept events %0d of %0d, overflow events %0d of %0d", kept_seen, kept_expected, overflow_seen, overflow_expected));
    end
    $display("%0d output beats checked, %0d cancelled groups, %0d cycles of verdicts waiting", received, cancels, verdict_waits);
    $display("%0d cycles of admission blocked by the interlock, %0d cycles of input held by a full ring", blocked_cycles, ring_full_cycles);
    if (cancels == 0 || verdict_waits == 0 || blocked_cycles == 0) begin
      fail("a control case was not exercised");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
