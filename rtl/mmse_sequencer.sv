// Group sequencer

module mmse_sequencer
  import mmse_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        config_received,
  input  config_t     config_word,
  output logic        config_waiting,
  output logic        word_pending,
  output logic        core_ready,
  output logic        kept_event,
  output logic        overflow_event,
  output logic [7:0]  kept_group,
  output logic [7:0]  group_count,
  output logic [3:0]  z_shift,
  output logic [3:0]  x_shift,
  output logic [1:0]  uv_shift,

  output logic        accept_enable,
  input  logic        holding_valid,
  input  logic [7:0]  holding_group,
  input  logic [5:0]  holding_ring_base,
  output logic        holding_take,
  input  logic        group_complete,
  input  logic        group_abort,

  output logic        admit,
  output logic [7:0]  admit_group,
  input  logic        admit_ready,
  input  logic        array_idle,
  input  logic        verdict_valid,
  input  logic [7:0]  verdict_group,
  input  logic        verdict_kept,
  input  logic        verdict_overflow,
  output logic        verdict_commit,
  output logic        verdict_cancel,
  input  logic        stored,
  output logic        init_recip_request,
  output logic [14:0] init_recip_operand,
  input  logic        init_recip_done,
  input  logic [15:0] init_recip_result,

  output logic        sweep_start,
  output logic [14:0] sweep_diag,
  output logic [15:0] sweep_recip,
  input  logic        sweep_done,
  input  logic        back_load_valid,

  output logic        forward_start,
  output logic [7:0]  forward_start_group,
  output logic [5:0]  forward_start_source_base,
  output logic        forward_start_result_bank,
  input  logic        forward_start_ready,
  input  logic        forward_done,

  output logic        back_start,
  output logic [7:0]  back_start_group,
  output logic [5:0]  back_start_source_base,
  output logic        back_start_result_bank,
  input  logic        back_start_ready,
  input  logic        back_done,
  input  logic        back_source_read,
  input  logic        back_source_bank,

  output logic        output_start,
  output logic [7:0]  output_start_group,
  output logic        output_start_kept,
  output logic        output_start_bank,
  input  logic        output_start_ready,
  input  logic        output_done
);

  typedef enum logic [2:0] {
    WAIT_CONFIG,
    RECIPROCAL,
    SWEEP,
    RUN,
    DRAIN
  } phase_t;

  // configuration shadow and initialisation
  phase_t phase;
  phase_t phase_next;
  logic pending_valid;
  logic pending_init;
  // The command bit goes to pending_init, so the stored copy of it is never read.
  /* verilator lint_off UNUSEDSIGNAL */
  config_t pending_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0] init_diag;
  logic [14:0] pending_diag;
  logic changed;
  logic drained;
  logic apply;
  logic discard;
  logic running;

  // latest word from the fabric
  logic pending_clk;

  mmse_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (config_received),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= config_word;
  end

  // Take an initial diagonal of 0 as 1.
  assign pending_diag = {pending_word.init_diag[14:1], pending_word.init_diag[0] | (pending_word.init_diag == 15'd0)};

  assign changed = (pending_word.group_count != group_count)
                 | (pending_word.z_shift != z_shift)
                 | (pending_word.x_shift != x_shift)
                 | (pending_word.uv_shift != uv_shift)
                 | (pending_diag != init_diag);

  assign running = (phase == RUN) & ~pending_valid;
  assign config_waiting = pending_valid | (phase == WAIT_CONFIG);

  // Hold the next word in the handshake until this one is applied, so that
  // each word is applied with its own command and values, in order
  assign word_pending = pending_valid;
  assign accept_enable = running;

  always_comb begin
    phase_next = phase;
    apply = 1'b0;
    discard = 1'b0;
    case (phase)
      WAIT_CONFIG: begin
        if (pending_valid) begin
          apply = 1'b1;
          phase_next = RECIPROCAL;
        end
      end
      RECIPROCAL: begin
        if (init_recip_done) begin
          phase_next = SWEEP;
        end
      end
      SWEEP: begin
        if (sweep_done) begin
          phase_next = RUN;
        end
      end
      RUN: begin
        if (pending_valid & (changed | pending_init)) begin
          phase_next = DRAIN;
        end else if (pending_valid) begin
          discard = 1'b1;
        end
      end
      DRAIN: begin
        if (drained) begin
          apply = 1'b1;
          phase_next = pending_init ? RECIPROCAL : RUN;
        end
      end
      default: begin
        phase_next = WAIT_CONFIG;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= WAIT_CONFIG;
      core_ready <= 1'b0;
      pending_valid <= 1'b0;
      pending_init <= 1'b0;
      init_recip_request <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      phase <= phase_next;
      core_ready <= core_ready | ((phase == SWEEP) & sweep_done);
      pending_valid <= config_received | (pending_valid & ~apply & ~discard);
      pending_init <= (config_received & config_word.init) | (pending_init & ~apply);
      init_recip_request <= (phase_next == RECIPROCAL) & (phase != RECIPROCAL);
      sweep_start <= (phase == RECIPROCAL) & init_recip_done;
    end
  end

  // shadow registers
  logic shadow_clk;

  mmse_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (apply | reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      group_count <= GROUP_COUNT_RESET;
      z_shift <= Z_SHIFT_RESET;
      x_shift <= X_SHIFT_RESET;
      uv_shift <= UV_SHIFT_RESET;
      init_diag <= INIT_DIAG_RESET;
    end else begin
      group_count <= pending_word.group_count;
      z_shift <= pending_word.z_shift;
      x_shift <= pending_word.x_shift;
      uv_shift <= pending_word.uv_shift;
      init_diag <= pending_diag;
    end
  end

  // reciprocal of the initial diagonal
  logic recip_clk;

  mmse_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      ((phase == RECIPROCAL) & init_recip_done),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    sweep_recip <= init_recip_result;
  end

  assign init_recip_operand = init_diag;
  assign sweep_diag = init_diag;

  // admission and verdicts
  logic blocked;
  logic open_admitted;
  logic holding_complete;
  logic outcome_known;
  logic outcome;

  // groups waiting for their verdict
  logic head;
  logic [1:0] count;
  logic tail;
  logic youngest;
  logic [1:0] entry_valid;
  logic [1:0] known;
  logic [1:0] aborted;
  logic [1:0][7:0] entry_group;
  logic [1:0][5:0] entry_base;
  logic answer;
  logic committed_full;

  assign tail = head ^ count[0];
  assign youngest = ~tail;
  assign entry_valid[0] = count[1] | (count[0] & ~head);
  assign entry_valid[1] = count[1] | (count[0] & head);

  // Admit only while running, so that every group admitted after the core
  // takes a word runs on that word's settings
  assign admit = holding_valid & admit_ready & running & ~blocked & ~count[1];

  assign admit_group = holding_group;
  assign holding_take = admit;

  assign outcome_known = holding_complete | group_complete;
  assign outcome = (group_complete | group_abort) & open_admitted;

  assign answer = verdict_valid & (count != 2'd0) & known[head];
  assign verdict_commit = answer & ~aborted[head] & ~committed_full;
  assign verdict_cancel = answer & aborted[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      count <= 2'd0;
      known <= 2'b00;
      aborted <= 2'b00;
      open_admitted <= 1'b0;
      holding_complete <= 1'b0;
    end else begin
      head <= head ^ (verdict_commit | verdict_cancel);
      count <= count + 2'(admit) - 2'(verdict_commit | verdict_cancel);
      for (int entry = 0; entry < 2; entry++) begin
        if (admit & (tail == 1'(entry))) begin
          known[entry] <= outcome_known;
          aborted[entry] <= 1'b0;
        end else if (outcome & (youngest == 1'(entry))) begin
          known[entry] <= 1'b1;
          aborted[entry] <= group_abort;
        end
      end
      if (admit) begin
        open_admitted <= ~outcome_known;
        holding_complete <= 1'b0;
      end else begin
        open_admitted <= open_admitted & ~group_complete & ~group_abort;
        holding_complete <= holding_complete | (group_complete & ~open_admitted);
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_verdict_entry
    logic entry_clk;

    mmse_clock_gate u_gate (
      .clk         (clk),
      .enable      (admit & (tail == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0] group_register;
    logic [5:0] base_register;

    always_ff @(posedge entry_clk) begin
      group_register <= holding_group;
      base_register <= holding_ring_base;
    end

    assign entry_group[entry] = group_register;
    assign entry_base[entry] = base_register;
  end

  // status events
  logic event_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      kept_event <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      kept_event <= verdict_commit & verdict_kept;
      overflow_event <= verdict_commit & verdict_kept & verdict_overflow;
    end
  end

  mmse_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (verdict_commit & verdict_kept),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    kept_group <= verdict_group;
  end

  // committed groups, waiting for write-back and then for forward substitution
  logic [1:0] committed_head;
  logic [2:0] committed_count;
  logic [2:0] unstored_count;
  logic [1:0] committed_tail;
  logic [3:0] committed_valid;
  logic [3:0][7:0] committed_group;
  logic [3:0][5:0] committed_base;
  logic [3:0] committed_kept;
  logic forward_bank;
  logic [1:0] forward_busy;

  assign committed_tail = committed_head + committed_count[1:0];
  assign committed_full = committed_count[2];

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      committed_valid[entry] = {1'b0, 2'(entry) - committed_head} < committed_count;
    end
  end

  assign forward_start = (committed_count > unstored_count) & forward_start_ready & ~forward_busy[forward_bank];
  assign forward_start_group = committed_group[committed_head];
  assign forward_start_source_base = committed_base[committed_head];
  assign forward_start_result_bank = forward_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      committed_head <= 2'd0;
      committed_count <= 3'd0;
      unstored_count <= 3'd0;
    end else begin
      committed_head <= committed_head + 2'(forward_start);
      committed_count <= committed_count + 3'(verdict_commit) - 3'(forward_start);
      unstored_count <= unstored_count + 3'(verdict_commit) - 3'(stored);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_committed_entry
    logic entry_clk;

    mmse_clock_gate u_gate (
      .clk         (clk),
      .enable      (verdict_commit & (committed_tail == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0] group_register;
    logic [5:0] base_register;
    logic kept_register;

    always_ff @(posedge entry_clk) begin
      group_register <= entry_group[head];
      base_register <= entry_base[head];
      kept_register <= verdict_kept;
    end

    assign committed_group[entry] = group_register;
    assign committed_base[entry] = base_register;
    assign committed_kept[entry] = kept_register;
  end

  // forward results banks
  logic forward_done_bank;
  logic back_bank;
  logic [1:0] forward_finished;
  logic [1:0] back_issued;
  logic [1:0][7:0] forward_group;
  logic [1:0] forward_kept;
  logic [1:0][4:0] bank_reads;
  logic output_bank;
  logic [1:0] output_busy;

  assign back_start = forward_busy[back_bank] & forward_finished[back_bank] & ~back_issued[back_bank]
                    & back_start_ready & ~output_busy[output_bank];
  assign back_start_group = forward_group[back_bank];
  assign back_start_source_base = {back_bank, 5'd0};
  assign back_start_result_bank = output_bank;

  // Free a bank once back substitution has read all its vectors, not at the
  // end of the pass, so that the next forward pass can be issued in time to
  // run back to back.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_bank <= 1'b0;
      forward_done_bank <= 1'b0;
      back_bank <= 1'b0;
      forward_busy <= 2'b00;
      forward_finished <= 2'b00;
      back_issued <= 2'b00;
      bank_reads <= '0;
    end else begin
      forward_bank <= forward_bank ^ forward_start;
      forward_done_bank <= forward_done_bank ^ forward_done;
      back_bank <= back_bank ^ back_start;
      for (int bank = 0; bank < 2; bank++) begin
        if (forward_start & (forward_bank == 1'(bank))) begin
          forward_busy[bank] <= 1'b1;
          forward_finished[bank] <= 1'b0;
          back_issued[bank] <= 1'b0;
        end else begin
          if (back_source_read & (back_source_bank == 1'(bank)) & (bank_reads[bank] == 5'(VECTORS - 1))) begin
            forward_busy[bank] <= 1'b0;
          end
          if (forward_done & (forward_done_bank == 1'(bank))) begin
            forward_finished[bank] <= 1'b1;
          end
          if (back_start & (back_bank == 1'(bank))) begin
            back_issued[bank] <= 1'b1;
          end
        end
        if (back_source_read & (back_source_bank == 1'(bank))) begin
          bank_reads[bank] <= (bank_reads[bank] == 5'(VECTORS - 1)) ? 5'd0 : bank_reads[bank] + 5'd1;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_forward_bank
    logic bank_clk;

    mmse_clock_gate u_gate (
      .clk         (clk),
      .enable      (forward_start & (forward_bank == 1'(bank))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [7:0] group_register;
    logic kept_register;

    always_ff @(posedge bank_clk) begin
      group_register <= committed_group[committed_head];
      kept_register <= committed_kept[committed_head];
    end

    assign forward_group[bank] = group_register;
    assign forward_kept[bank] = kept_register;
  end

  // output banks
  logic load_bank;
  logic back_done_bank;
  logic send_bank;
  logic release_bank;
  logic [1:0] back_loaded;
  logic [1:0] back_finished;
  logic [1:0] sending;
  logic [1:0][7:0] output_group;
  logic [1:0] output_kept;

  assign output_start = output_busy[send_bank] & back_finished[send_bank] & ~sending[send_bank] & output_start_ready;
  assign output_start_group = output_group[send_bank];
  assign output_start_kept = output_kept[send_bank];
  assign output_start_bank = send_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_bank <= 1'b0;
      load_bank <= 1'b0;
      back_done_bank <= 1'b0;
      send_bank <= 1'b0;
      release_bank <= 1'b0;
      output_busy <= 2'b00;
      back_loaded <= 2'b00;
      back_finished <= 2'b00;
      sending <= 2'b00;
    end else begin
      output_bank <= output_bank ^ back_start;
      load_bank <= load_bank ^ back_load_valid;
      back_done_bank <= back_done_bank ^ back_done;
      send_bank <= send_bank ^ output_start;
      release_bank <= release_bank ^ output_done;
      for (int bank = 0; bank < 2; bank++) begin
        if (back_start & (output_bank == 1'(bank))) begin
          output_busy[bank] <= 1'b1;
          back_loaded[bank] <= 1'b0;
          back_finished[bank] <= 1'b0;
          sending[bank] <= 1'b0;
        end else begin
          if (output_done & (release_bank == 1'(bank))) begin
            output_busy[bank] <= 1'b0;
          end
          if (back_load_valid & (load_bank == 1'(bank))) begin
            back_loaded[bank] <= 1'b1;
          end
          if (back_done & (back_done_bank == 1'(bank))) begin
            back_finished[bank] <= 1'b1;
          end
          if (output_start & (send_bank == 1'(bank))) begin
            sending[bank] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_output_bank
    logic bank_clk;

    mmse_clock_gate u_gate (
      .clk         (clk),
      .enable      (back_start & (output_bank == 1'(bank))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [7:0] group_register;
    logic kept_register;

    always_ff @(posedge bank_clk) begin
      group_register <= forward_group[back_bank];
      kept_register <= forward_kept[back_bank];
    end

    assign output_group[bank] = group_register;
    assign output_kept[bank] = kept_register;
  end

  // same-group interlock
  // Block a group while an earlier instance of it may still write its factor
  // back or has not yet been loaded by back substitution. The flag lags the
  // queues by one cycle, which is safe because a new group reaches the
  // holding register at least three cycles after the previous admission.
  logic [9:0] match;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      match[entry] = entry_valid[entry] & (entry_group[entry] == holding_group);
    end
    for (int entry = 0; entry < 4; entry++) begin
      match[2 + entry] = committed_valid[entry] & (committed_group[entry] == holding_group);
    end
    for (int bank = 0; bank < 2; bank++) begin
      match[6 + bank] = forward_busy[bank] & ~back_issued[bank] & (forward_group[bank] == holding_group);
      match[8 + bank] = output_busy[bank] & ~back_loaded[bank] & (output_group[bank] == holding_group);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      blocked <= 1'b0;
    end else begin
      blocked <= |match;
    end
  end

  // drain
  assign drained = array_idle
                 & (count == 2'd0)
                 & (committed_count == 3'd0)
                 & ~|forward_busy
                 & ~|(output_busy & ~back_finished);

endmodule
